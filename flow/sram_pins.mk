# SRAM address and mask pins: slew at each pin and at its driver, one session for each corner
# The including Makefile gives BUILD, FLOW_RESULTS, VIEWS_DIR and PNR_RUN.

SRAM_PIN_LAYOUT ?= $(FLOW_RESULTS)/6_final.odb
SRAM_PIN_SPEF ?= $(FLOW_RESULTS)/6_final.spef
SRAM_PIN_DIR ?= $(BUILD)/checks/sram_pins
SRAM_PIN_CORNERS ?= slow typical fast

# one corner: $(1) corner, $(2) database, $(3) SPEF or nothing, $(4) report
sram_pin_report = SRAM_PIN_CORNER=$(1) LAYOUT_IN=$(2) SPEF_IN=$(3) CAF_SDC=constraints/hongze_caf.sdc \
	VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN) flow/report_sram_pins.tcl > $(4) 2>&1
sram_pin_lines = grep -E "  FAIL |^(sram pins|PASS|FAIL)" $(1)

.PHONY: check-sram-drivers test-check-sram-drivers

# A corner passes only with its own PASS line, so a session that stops early fails.
check-sram-drivers: $(SRAM_PIN_LAYOUT) $(SRAM_PIN_SPEF)
	mkdir -p $(SRAM_PIN_DIR)
	status=0; \
	for corner in $(SRAM_PIN_CORNERS); do \
		report=$(SRAM_PIN_DIR)/$$corner.txt; \
		$(call sram_pin_report,$$corner,$(SRAM_PIN_LAYOUT),$(SRAM_PIN_SPEF),$$report) || status=1; \
		$(call sram_pin_lines,$$report) || tail -5 $$report; \
		grep -q "^PASS sram pins $$corner:" $$report || status=1; \
	done; \
	exit $$status

# The check must fail on a copy of the layout whose inverter at one pin is a clkinv_1, and name that pin.
SRAM_PIN_BAD_PIN ?= u_fft_engine.u_bank2.u_macro/addr1[4]
SRAM_PIN_BAD_DRIVER ?= sram_pin_u_fft_engine_u_bank2_u_macro_addr1_4
SRAM_PIN_BAD_DIR = $(SRAM_PIN_DIR)/weak_driver

test-check-sram-drivers: $(SRAM_PIN_LAYOUT) $(SRAM_PIN_SPEF)
	mkdir -p $(SRAM_PIN_BAD_DIR)
	LAYOUT_IN=$(SRAM_PIN_LAYOUT) LAYOUT_OUT=$(SRAM_PIN_BAD_DIR)/layout.odb SWAP_INSTANCE=$(SRAM_PIN_BAD_DRIVER) \
		SWAP_MASTER=sky130_fd_sc_hd__clkinv_1 $(PNR_RUN) tests/sram_pins/swap_master.tcl \
		> $(SRAM_PIN_BAD_DIR)/swap_master.log 2>&1 || { tail -5 $(SRAM_PIN_BAD_DIR)/swap_master.log; exit 1; }
	grep "^$(SRAM_PIN_BAD_DRIVER): sky130_fd_sc_hd__clkinv_16 -> sky130_fd_sc_hd__clkinv_1$$" $(SRAM_PIN_BAD_DIR)/swap_master.log
	! $(call sram_pin_report,slow,$(SRAM_PIN_BAD_DIR)/layout.odb,$(SRAM_PIN_SPEF),$(SRAM_PIN_BAD_DIR)/slow.txt)
	$(call sram_pin_lines,$(SRAM_PIN_BAD_DIR)/slow.txt)
	grep -q "^$(subst [,\[,$(subst ],\],$(SRAM_PIN_BAD_PIN))) .* clkinv_1 .* FAIL pin slew over" $(SRAM_PIN_BAD_DIR)/slow.txt
	grep -q "^sram pins 168: 136 driven, 32 tied, 1 failing$$" $(SRAM_PIN_BAD_DIR)/slow.txt
	grep -q "^FAIL sram pins slow: 1 of 168 pins failing" $(SRAM_PIN_BAD_DIR)/slow.txt
