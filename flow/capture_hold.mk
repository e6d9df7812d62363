# Hold of the SRAM read-capture flops against the time the macros keep dout valid
# The including Makefile gives BUILD, FLOW_RESULTS, VIEWS_DIR and PNR_RUN.

CAPTURE_HOLD_LAYOUT ?= $(FLOW_RESULTS)/6_final.odb
CAPTURE_HOLD_SDC ?= constraints/hongze_caf.sdc
CAPTURE_HOLD_DIR ?= $(BUILD)/checks/capture_hold
CAPTURE_HOLD_CORNERS := slow typical fast
CAPTURE_WINDOW_NS = 0.20
CAPTURE_UNCERTAINTY_NS = 0.05
CAPTURE_HOLD_FLOPS = 320

# one corner: $(1) corner, $(2) constraints, $(3) folder for the parasitics, $(4) output file
capture_hold = CAPTURE_CORNER=$(1) LAYOUT_IN=$(CAPTURE_HOLD_LAYOUT) CAF_SDC=$(2) \
	VIEWS_DIR=$(VIEWS_DIR) CAPTURE_OUT=$(3) CAPTURE_WINDOW_NS=$(CAPTURE_WINDOW_NS) \
	CAPTURE_UNCERTAINTY_NS=$(CAPTURE_UNCERTAINTY_NS) CAPTURE_FLOPS=$(CAPTURE_HOLD_FLOPS) \
	$(PNR_RUN) flow/check_capture_hold.tcl > $(4) 2>&1

.PHONY: check-capture-hold test-check-capture-hold

check-capture-hold: $(CAPTURE_HOLD_LAYOUT)
	mkdir -p $(CAPTURE_HOLD_DIR)
	rm -f $(CAPTURE_HOLD_DIR)/summary.txt
	status=0; for corner in $(CAPTURE_HOLD_CORNERS); do \
		$(call capture_hold,$$corner,$(CAPTURE_HOLD_SDC),$(CAPTURE_HOLD_DIR),$(CAPTURE_HOLD_DIR)/$$corner.txt) \
			|| status=1; \
		grep "^port .* flops" $(CAPTURE_HOLD_DIR)/$$corner.txt | sed "s/^port/$$corner/"; \
		grep "^capture hold $$corner: \(worst\|PASS\|FAIL\)\|^capture hold FAIL" $(CAPTURE_HOLD_DIR)/$$corner.txt \
			>> $(CAPTURE_HOLD_DIR)/summary.txt \
			|| { echo "capture hold $$corner: no verdict" >> $(CAPTURE_HOLD_DIR)/summary.txt; status=1; }; \
	done; grep ": worst margin" $(CAPTURE_HOLD_DIR)/summary.txt | sort -g -k6,6 | head -1 \
		| sed "s/^capture hold \([a-z]*\): worst margin \(\S*\) ns at /capture hold, all corners: worst margin \2 ns (\1) at /" \
		>> $(CAPTURE_HOLD_DIR)/summary.txt; \
	cat $(CAPTURE_HOLD_DIR)/summary.txt; \
	test $$status -eq 0 && test $$(grep -c "^capture hold [a-z]*: PASS$$" $(CAPTURE_HOLD_DIR)/summary.txt) -eq $(words $(CAPTURE_HOLD_CORNERS))

# Bad input: one capture flop's clock wire made 0.30 ns late, as if on a later leaf, so its port must turn from ok to FAIL.
CAPTURE_HOLD_TEST_CORNER = fast
CAPTURE_HOLD_LATE_FLOP = u_capture_a1.port1_read_data[0]$$_DFF_P_
CAPTURE_HOLD_LATE_PORT = u_capture_a1.u_macro clk1
CAPTURE_HOLD_TEST_DIR = $(CAPTURE_HOLD_DIR)/test

test-check-capture-hold: $(CAPTURE_HOLD_LAYOUT)
	mkdir -p $(CAPTURE_HOLD_TEST_DIR)
	cp $(CAPTURE_HOLD_SDC) $(CAPTURE_HOLD_TEST_DIR)/late_clock.sdc
	echo 'set late_clock [get_pins {$(CAPTURE_HOLD_LATE_FLOP)/CLK}]' >> $(CAPTURE_HOLD_TEST_DIR)/late_clock.sdc
	echo 'set_assigned_delay -net -from [get_pins -of_objects [get_nets -of_objects $$late_clock] -filter "direction == output"] -to $$late_clock 0.30' \
		>> $(CAPTURE_HOLD_TEST_DIR)/late_clock.sdc
	$(call capture_hold,$(CAPTURE_HOLD_TEST_CORNER),$(CAPTURE_HOLD_SDC),$(CAPTURE_HOLD_TEST_DIR),$(CAPTURE_HOLD_TEST_DIR)/good.txt) || true
	grep -F "port $(CAPTURE_HOLD_LATE_PORT) " $(CAPTURE_HOLD_TEST_DIR)/good.txt | grep " ok at "
	! $(call capture_hold,$(CAPTURE_HOLD_TEST_CORNER),$(CAPTURE_HOLD_TEST_DIR)/late_clock.sdc,$(CAPTURE_HOLD_TEST_DIR),$(CAPTURE_HOLD_TEST_DIR)/late.txt)
	grep -F "port $(CAPTURE_HOLD_LATE_PORT) " $(CAPTURE_HOLD_TEST_DIR)/late.txt | grep -F ' FAIL at $(CAPTURE_HOLD_LATE_FLOP),'
	grep "^capture hold $(CAPTURE_HOLD_TEST_CORNER): FAIL" $(CAPTURE_HOLD_TEST_DIR)/late.txt
	! $(call capture_hold,,$(CAPTURE_HOLD_SDC),$(CAPTURE_HOLD_TEST_DIR),$(CAPTURE_HOLD_TEST_DIR)/no_corner.txt)
	grep "capture hold FAIL: CAPTURE_CORNER is not set" $(CAPTURE_HOLD_TEST_DIR)/no_corner.txt
