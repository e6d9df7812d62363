# Function checks of release 2.1, the derivative with clock-gated SRAM ports
# The including Makefile gives release 2.1's copy (flow/bu2_power.mk) and release 2.0's checks
# (tests/unit/bu2.mk), whose settings these follow with release 2.1's RTL. The power patch changes only
# the SRAM wrappers, the FFT engine and the top, so the misses are those of release 2.0.

# Model tests on release 2.1's copy
.PHONY: bu2p-model-tests

bu2p-model-tests: $(BU2P_DESIGN)
	cd $(BU2P_SRC) && PYTHONPATH=$(abspath scripts) python3 -m pytest -q -p no:cacheprovider model/test_model.py

# Reset-window bench and its mutant copies, told of two butterfly units
RESET_WINDOW_BU2P_PLUSARGS = +units=2
RESET_WINDOW_BU2P_SETTINGS = RESET_WINDOW_RTL=$(BU2P_SRC)/rtl RESET_WINDOW_DIR=$(RESET_WINDOW_DIR)/bu2p \
	RESET_WINDOW_PATCH_bridge_release=tests/cases/reset_window_bridge_release_eco3.patch \
	RESET_WINDOW_PATCH_bridge_no_error=tests/cases/reset_window_bridge_no_error_eco3.patch \
	RESET_WINDOW_PLUSARGS=$(RESET_WINDOW_BU2P_PLUSARGS)

.PHONY: reset-window-bu2p test-reset-window-bu2p

reset-window-bu2p test-reset-window-bu2p: $(BU2P_DESIGN)
	$(MAKE) $(@:-bu2p=) $(RESET_WINDOW_BU2P_SETTINGS)

# Overlap test with release 1.3's bridge, judged with release 2.0's list
RESET_OVERLAP_BU2P_DIR ?= $(RESET_WINDOW_DIR)/bu2p/overlap
RESET_OVERLAP_BU2P_MISSES ?= $(RESET_OVERLAP_BU2_MISSES)

.PHONY: reset-overlap-bu2p test-reset-overlap-bu2p

reset-overlap-bu2p test-reset-overlap-bu2p: RESET_WINDOW_PLUSARGS = $(RESET_WINDOW_BU2P_PLUSARGS)

reset-overlap-bu2p: $(BU2P_DESIGN)
	$(call reset_overlap_run,$(BU2P_SRC)/rtl,$(RESET_OVERLAP_BU2P_DIR)/run,$(RESET_OVERLAP_BU2P_MISSES))

# Bad inputs as for release 2.0. The run told of one unit is made by an inner make, which takes the copy
# as this target left it.
test-reset-overlap-bu2p: RESET_OVERLAP_BAD_DIR = $(RESET_OVERLAP_BU2P_DIR)/bad

test-reset-overlap-bu2p: $(BU2P_DESIGN)
	rm -rf $(RESET_OVERLAP_BAD_DIR)
	mkdir -p $(RESET_OVERLAP_BAD_DIR)
	cp $(RESET_OVERLAP_BU2P_MISSES) $(RESET_OVERLAP_BAD_DIR)/extra_miss.txt
	echo '$(RESET_OVERLAP_EXTRA_MISS)' >> $(RESET_OVERLAP_BAD_DIR)/extra_miss.txt
	! $(call reset_overlap_run,$(BU2P_SRC)/rtl,$(RESET_OVERLAP_BAD_DIR)/extra_miss,$(RESET_OVERLAP_BAD_DIR)/extra_miss.txt)
	grep -qF '$(RESET_OVERLAP_BAD_LINE_extra_miss)' $(RESET_OVERLAP_BAD_DIR)/extra_miss/verdict.txt
	@echo "bad input extra_miss: rejected"

	$(call reset_overlap_bad_verdict,release_list,$(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log,\
		$(RESET_OVERLAP_RELEASE_MISSES),0)

	grep -v '^SUMMARY\|^BENCH' $(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log > $(RESET_OVERLAP_BAD_DIR)/no_summary.log
	$(call reset_overlap_bad_verdict,no_summary,$(RESET_OVERLAP_BAD_DIR)/no_summary.log,$(RESET_OVERLAP_BU2P_MISSES),0)

	sed 's/: $(RESET_OVERLAP_TRIALS) trials,/: 92 trials,/' $(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log \
		> $(RESET_OVERLAP_BAD_DIR)/short_run.log
	$(call reset_overlap_bad_verdict,short_run,$(RESET_OVERLAP_BAD_DIR)/short_run.log,$(RESET_OVERLAP_BU2P_MISSES),0)

	$(call reset_overlap_bad_verdict,timed_out,$(RESET_OVERLAP_BAD_DIR)/extra_miss/bench.log,$(RESET_OVERLAP_BU2P_MISSES),124)

	! $(MAKE) --no-print-directory -o $(BU2P_DESIGN) reset-overlap-bu2p RESET_WINDOW_BU2P_PLUSARGS=+units=1 \
		RESET_OVERLAP_BU2P_DIR=$(RESET_OVERLAP_BAD_DIR)/one_unit
	grep -qF '$(RESET_OVERLAP_BAD_LINE_one_unit)' $(RESET_OVERLAP_BAD_DIR)/one_unit/run/verdict.txt
	@echo "bad input one_unit: rejected"

# Reset proofs of the sequencer and the bridge, which the power patch leaves as in release 2.0
RESET_PROOF_BU2P_SETTINGS = $(RESET_WINDOW_BU2P_SETTINGS) RESET_PROOF_SEQUENCER_PARAMETERS=BUTTERFLY_UNITS=2

.PHONY: reset-proofs-bu2p test-reset-proofs-bu2p

reset-proofs-bu2p test-reset-proofs-bu2p: $(BU2P_DESIGN)
	$(MAKE) $(@:-bu2p=) $(RESET_PROOF_BU2P_SETTINGS)

# I/O unit bench with two butterfly units and release 2.0's list, and its bad inputs
IO_BENCH_BU2P_DIR = $(BUILD)/io_bench/bu2p
IO_BENCH_BU2P_SETTINGS = IO_BENCH_ROOT=$(BU2P_SRC) IO_BENCH_DIR=$(IO_BENCH_BU2P_DIR) \
	IO_BENCH_MISSES=$(IO_BENCH_BU2_MISSES) IO_BENCH_UNITS=2

.PHONY: io-bench-bu2p test-io-bench-bu2p

io-bench-bu2p: $(BU2P_DESIGN)
	$(MAKE) io-bench $(IO_BENCH_BU2P_SETTINGS)

test-io-bench-bu2p: $(BU2P_DESIGN)
	$(MAKE) test-io-bench $(IO_BENCH_BU2P_SETTINGS)
	$(call io_bench_one_unit,$(BU2P_SRC),$(IO_BENCH_BU2P_DIR)/one_unit,$(IO_BENCH_BU2_MISSES))

# Unit bench of the SRAM wrappers of release 2.1, the only one that sees whether a macro port or a
# capture flop is clocked in a cycle without its select
SRAM_PORT_CLOCK_DIR = $(BUILD)/sram_port_clocks/bu2p
SRAM_PORT_CLOCK_SEED ?= 1
SRAM_PORT_CLOCK_TIMEOUT_S ?= 300
SRAM_PORT_CLOCK_RTL := caf_clock_gate.sv caf_sram_512x32.sv caf_sram_256x32.sv
SRAM_PORT_CLOCK_BENCH := $(sort $(wildcard tb/models/*.v)) tests/unit/sram_port_clock_tb.sv

# Bench on the wrappers in $(1), run in $(2), with the simulator's status
sram_port_clock_run = ( rm -rf $(2) && mkdir -p $(2) && \
	printf '%s\n' $(abspath $(SRAM_PORT_CLOCK_BENCH) $(addprefix $(1)/,$(SRAM_PORT_CLOCK_RTL))) > $(2)/sources.f && \
	cd $(2) && timeout $(SRAM_PORT_CLOCK_TIMEOUT_S) \
		$(call simulate_rtl,sources.f,sram_port_clock_tb,sim.log,$(SRAM_PORT_CLOCK_SEED)) )

.PHONY: sram-port-clocks-bu2p test-sram-port-clocks-bu2p

sram-port-clocks-bu2p: $(BU2P_DESIGN)
	$(call sram_port_clock_run,$(BU2P_SRC)/rtl,$(SRAM_PORT_CLOCK_DIR)/run); status=$$?; \
		$(call simulation_lines,$(SRAM_PORT_CLOCK_DIR)/run/sim.log); test $$status -eq 0
	grep -q "^PASS" $(SRAM_PORT_CLOCK_DIR)/run/sim.log

# Bad copies of one wrapper, each of which must fail on its named assertion: port 0's gate always
# enabled, one nibble gate of port 0's capture on the undelayed select, port 1's capture gates on
# port 0's delayed select, and port 1's capture gates with their test enable held high, which is
# survivor 12 of the sign-off draw (a change that the locked bench cannot see)
SRAM_PORT_CLOCK_BAD := port_gate_on nibble_gate_undelayed capture_gate_port0 capture_gate_test_on
SRAM_PORT_CLOCK_FILE_port_gate_on := caf_sram_512x32.sv
SRAM_PORT_CLOCK_EDIT_port_gate_on := /u_port0_clock_gate (/,/);/ s/(port0_enable)/(1'b1)/
SRAM_PORT_CLOCK_CHECK_port_gate_on := port0_clock_edges
SRAM_PORT_CLOCK_FILE_nibble_gate_undelayed := caf_sram_256x32.sv
SRAM_PORT_CLOCK_EDIT_nibble_gate_undelayed := /u_port0_capture_gate (/,/);/ s/(port0_read_last)/(nibble == 7 ? port0_enable : port0_read_last)/
SRAM_PORT_CLOCK_CHECK_nibble_gate_undelayed := port0_capture_edges
SRAM_PORT_CLOCK_FILE_capture_gate_port0 := caf_sram_512x32.sv
SRAM_PORT_CLOCK_EDIT_capture_gate_port0 := /u_port1_capture_gate (/,/);/ s/(port1_read_last)/(port0_read_last)/
SRAM_PORT_CLOCK_CHECK_capture_gate_port0 := port1_capture_edges
SRAM_PORT_CLOCK_FILE_capture_gate_test_on := caf_sram_256x32.sv
SRAM_PORT_CLOCK_EDIT_capture_gate_test_on := /u_port1_capture_gate (/,/);/ s/(test_enable)/(1'b1)/
SRAM_PORT_CLOCK_CHECK_capture_gate_test_on := port1_capture_edges

sram_port_clock_copy = $(SRAM_PORT_CLOCK_DIR)/$(1)/rtl/$(SRAM_PORT_CLOCK_FILE_$(1))

sram_port_clock_bad = rm -rf $(SRAM_PORT_CLOCK_DIR)/$(1) && mkdir -p $(SRAM_PORT_CLOCK_DIR)/$(1)/rtl && \
	cp $(addprefix $(BU2P_SRC)/rtl/,$(SRAM_PORT_CLOCK_RTL)) $(SRAM_PORT_CLOCK_DIR)/$(1)/rtl/ && \
	sed "$(SRAM_PORT_CLOCK_EDIT_$(1))" $(BU2P_SRC)/rtl/$(SRAM_PORT_CLOCK_FILE_$(1)) > $(call sram_port_clock_copy,$(1)) && \
	{ diff $(BU2P_SRC)/rtl/$(SRAM_PORT_CLOCK_FILE_$(1)) $(call sram_port_clock_copy,$(1)) \
		> $(SRAM_PORT_CLOCK_DIR)/$(1)/change.diff; cat $(SRAM_PORT_CLOCK_DIR)/$(1)/change.diff; } && \
	test $$(grep -c '^>' $(SRAM_PORT_CLOCK_DIR)/$(1)/change.diff) -eq 1 && \
	! $(call sram_port_clock_run,$(SRAM_PORT_CLOCK_DIR)/$(1)/rtl,$(SRAM_PORT_CLOCK_DIR)/$(1)/run) && \
	grep -m 3 " $(SRAM_PORT_CLOCK_CHECK_$(1)): cycle" $(SRAM_PORT_CLOCK_DIR)/$(1)/run/sim.log && \
	! grep -q "^PASS" $(SRAM_PORT_CLOCK_DIR)/$(1)/run/sim.log && \
	echo "bad input $(1): fails on $(SRAM_PORT_CLOCK_CHECK_$(1))"

test-sram-port-clocks-bu2p: $(BU2P_DESIGN)
	$(foreach name,$(SRAM_PORT_CLOCK_BAD),$(call sram_port_clock_bad,$(name)) &&) true
