# Release 2.1: power recovery on the derivative, a new implementation from synthesis to GDS on release
# 2.0's outline, pins and grid
# The including Makefile gives release 2.0's patches, outline and settings (flow/bu2.mk).
#
# The sources are release 2.0's copy with eco/bu2_power.patch after it, which changes files under rtl/
# only. make bu2p-TARGET runs TARGET with release 2.1's build folder, sources, flow configuration and
# release 2.0's floorplan script and outline (make bu2p-synth, bu2p-place, bu2p-final and so on).

BU2P_PATCHES := $(BU2_PATCHES) eco/bu2_power.patch
BU2P_BUILD := $(BUILD)/bu2p
BU2P_SRC := $(BU2P_BUILD)/src
BU2P_DESIGN := $(BU2P_BUILD)/design.json
BU2P_SOURCE_CONTENT := $(call content_stamp,bu2p_source,$(ECO_PATCH) $(ECO3_PATCH) $(BU2P_PATCHES) $(ECO_INPUTS) \
	scripts/eco_design.py scripts/check_patch_files.py)

.PHONY: bu2p-source test-bu2p-patch-files

bu2p-source: $(BU2P_DESIGN)

$(BU2P_DESIGN): $(BU2P_SOURCE_CONTENT)
	python3 scripts/check_patch_files.py --only rtl/ eco/bu2_power.patch
	rm -rf $(BU2P_SRC)
	mkdir -p $(BU2P_SRC)
	cp -r rtl tb model tests design.json $(BU2P_SRC)/
	patch -p1 --no-backup-if-mismatch --forward -d $(BU2P_SRC) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch --forward -d $(BU2P_SRC) < $(ECO3_PATCH)
	for patch in $(BU2P_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --forward -d $(BU2P_SRC) < $$patch || exit 1; done
	! find $(BU2P_SRC) -name '*.rej' -o -name '*.orig' | grep .
	grep -q "parameter int BUTTERFLY_UNITS = 2" $(BU2P_SRC)/rtl/hongze_caf.sv
	python3 scripts/eco_design.py $(BU2P_SRC) $@

# The patch check must reject the patch with a change of the testbench's first line added.
BU2P_BAD_PATCH = $(BU2P_BUILD)/checks/outside_rtl.patch

test-bu2p-patch-files:
	mkdir -p $(dir $(BU2P_BAD_PATCH))
	{ cat eco/bu2_power.patch; printf '%s\n' '--- a/tb/hongze_caf_tb.sv' '+++ b/tb/hongze_caf_tb.sv' '@@ -1 +1 @@' \
		"-$$(head -1 tb/hongze_caf_tb.sv)" "+$$(head -1 tb/hongze_caf_tb.sv) changed"; } > $(BU2P_BAD_PATCH)
	! python3 scripts/check_patch_files.py --only rtl/ $(BU2P_BAD_PATCH) > $(BU2P_BAD_PATCH:.patch=.out)
	cat $(BU2P_BAD_PATCH:.patch=.out)
	grep -q "changes tb/hongze_caf_tb.sv, outside rtl/" $(BU2P_BAD_PATCH:.patch=.out)

BU2P_MAKE = $(MAKE) --no-print-directory BU2_INNER=1 BUILD=$(BU2P_BUILD) BUTTERFLY_UNITS=2 \
	SYNTH_DIR=$(BU2P_BUILD)/synth RTL_DIR=$(BU2P_SRC)/rtl FLOW_BUILD=$(BU2P_BUILD)/flow \
	FLOW_CONFIG=flow/bu2_power/config.mk FLOW_EXTRA_SOURCES="flow/bu2/config.mk flow/bu2_power/config.mk $(BU2P_FLOW_HOOKS)" \
	FLOW_CTS_EXTRA_SOURCES="$(BU2P_CTS_HOOKS)" \
	FLOORPLAN_SCRIPT=scripts/floorplan_bu2.py FLOORPLAN_SOURCES="scripts/floorplan.py scripts/floorplan_bu2.py scripts/pdn_plan.py" \
	FLOORPLAN_DIE="$(BU2_DIE)" FLOORPLAN_ARGS="--core $(BU2_CORE)" \
	FLOORPLAN_SETTINGS="die $(BU2_DIE) core $(BU2_CORE)"
BU2P_FLOW_HOOKS := flow/pdn_macro_vias.tcl flow/bu2/sram_pin_diodes.tcl flow/bu2/global_route.tcl \
	flow/bu2_power/post_global_route.tcl flow/bu2_power/clock_delays.tcl
BU2P_CTS_HOOKS := flow/bu2_power/pre_cts.tcl flow/bu2_power/port_clocks.tcl flow/bu2_power/post_cts.tcl \
	flow/bu2_power/clock_delays.tcl

ifndef BU2_INNER
bu2p-%: $(BU2P_DESIGN)
	$(BU2P_MAKE) $*
endif

# Layout files of release 2.1, for the targets below that run in this Makefile
BU2P_RESULTS := $(BU2P_BUILD)/flow/work/results/sky130hd/hongze_caf/base
BU2P_PLACED_DEF := $(BU2P_RESULTS)/3_5_place_dp.def

# Continuous integration of release 2.1, the design under work: its patched copy with the function
# checks of tests/unit/bu2_power.mk and of its configuration, the flow through placement with the early
# sign-off, the proof of the placed netlist and the placed checks, and its reset proofs. The bench and
# the coverage and mutants run in two sign-off calls side by side, because each compiles for some 12
# minutes. The second takes eight threads: the command gives each compile four, and with fewer it
# compiles the coverage and mutant benches one after the other.
.PHONY: ci-bu2p ci-bu2p-function ci-bu2p-mutants ci-bu2p-flow ci-bu2p-proofs

ci-bu2p: ci-bu2p-function ci-bu2p-mutants ci-bu2p-flow ci-bu2p-proofs

# The sequencer's and the bridge's reset proofs take some 3.5 minutes on two threads, beside the rest.
ci-bu2p-proofs:
	$(MAKE) bu2p-source
	$(MAKE) reset-proofs-bu2p

ci-bu2p-function: cells
	$(MAKE) bu2p-source test-bu2p-patch-files
	$(MAKE) bu2p-model-tests reset-overlap-bu2p test-reset-overlap-bu2p
	$(MAKE) io-bench-bu2p test-io-bench-bu2p test-reset-proofs-bu2p
	$(MAKE) sram-port-clocks-bu2p test-sram-port-clocks-bu2p
	signoff run signoff/hongze_caf_bu2_power.toml --only lock,design,bench -j 4 \
		--out $(BUILD)/signoff/ci_bu2p_bench

ci-bu2p-mutants:
	$(MAKE) bu2p-source
	signoff run signoff/hongze_caf_bu2_power.toml --only coverage,mutants -j 8 \
		--out $(BUILD)/signoff/ci_bu2p_mutants

ci-bu2p-flow: cells
	$(MAKE) bu2p-source
	$(MAKE) bu2p-synth
	$(MAKE) bu2p-test-check-cells bu2p-check-cells
	$(MAKE) bu2p-place
	$(MAKE) bu2p-check-cells CHECK_FILES=$(BU2P_PLACED_DEF)
	$(MAKE) bu2p-check-placed bu2p-test-check-placed
	$(MAKE) bu2p-equiv-place test-equiv-place-bu2p
	signoff run signoff/hongze_caf_bu2_power.toml --early $(BU2P_PLACED_DEF) -j 8 \
		--out $(BUILD)/signoff/ci_bu2p_early
	$(MAKE) bu2p-check-floorplan bu2p-test-check-floorplan
	$(MAKE) bu2p-check-resets bu2p-test-check-resets RESET_CHECK_NETLIST=$(BU2P_BUILD)/equiv/$(TOP)_place.v
	$(MAKE) bu2p-xprop bu2p-test-xprop
	$(MAKE) bu2p-scan-shift bu2p-test-scan-shift
	$(MAKE) bu2p-check-capture-flops bu2p-test-check-capture-flops
	$(MAKE) bu2p-check-sram-drivers bu2p-test-check-sram-drivers SRAM_PIN_LAYOUT=$(BU2P_RESULTS)/3_place.odb \
		SRAM_PIN_SPEF= SRAM_PIN_CORNERS=slow
	$(MAKE) bu2p-check-supply-grid bu2p-test-check-supply-grid SUPPLY_GRID_DEF=$(BU2P_PLACED_DEF)

# Bad input of the placed-netlist proof: release 2.1's placed netlist against release 2.0's RTL, which
# lacks the port clock gates. It must end with exactly the status of a difference.
.PHONY: test-equiv-place-bu2p

test-equiv-place-bu2p: $(BU2P_DESIGN) $(BU2_DESIGN)
	mkdir -p $(BU2P_BUILD)/equiv
	$(call prove_layout,$(BU2P_BUILD)/equiv/$(TOP)_place.v,$(BU2P_BUILD)/synth/stages,$(BU2P_BUILD)/equiv/place_on_bu2,$(TOP),BUTTERFLY_UNITS=2,$(sort $(wildcard $(BU2_SRC)/rtl/*.sv))) \
		> $(BU2P_BUILD)/equiv/place_on_bu2.out 2>&1; \
		status=$$?; $(call proof_summary,$(BU2P_BUILD)/equiv/place_on_bu2.out); test $$status -eq $(EQUIV_DIFFERENT_STATUS)

# Sign-off layout of release 2.1: the flow to GDS and the layout picture
.PHONY: bu2p-layout signoff-own-bu2p

bu2p-layout: $(BU2P_DESIGN)
	$(BU2P_MAKE) final layout-picture

# Integrated clock gates of the final netlist by kind: the four unit gates, the six gates of the
# search controller's and the result FIFO's register groups, the 16 SRAM port gates and the 80
# capture gates. The bad input is a copy without its first capture gate.
CLOCK_GATE_NETLIST ?= $(BU2P_RESULTS)/6_final.v
CLOCK_GATE_DIR ?= $(BU2P_BUILD)/checks/clock_gates
count_clock_gates = python3 scripts/count_clock_gates.py $(1) --expect unit=4 register=6 port=16 capture=80

.PHONY: clock-gates-bu2p test-clock-gates-bu2p

clock-gates-bu2p:
	mkdir -p $(CLOCK_GATE_DIR)
	$(call count_clock_gates,$(CLOCK_GATE_NETLIST)) > $(CLOCK_GATE_DIR)/clock_gates.txt; \
		status=$$?; cat $(CLOCK_GATE_DIR)/clock_gates.txt; exit $$status

test-clock-gates-bu2p:
	mkdir -p $(CLOCK_GATE_DIR)
	awk '!done && $$1 ~ /^sky130_fd_sc_hd__sdlclkp_/ && $$2 ~ /_capture_gate\.u_cell$$/ { done = skip = 1 } \
		skip { if (/\);/) skip = 0; next } { print }' $(CLOCK_GATE_NETLIST) > $(CLOCK_GATE_DIR)/capture_gate_removed.v
	! cmp -s $(CLOCK_GATE_NETLIST) $(CLOCK_GATE_DIR)/capture_gate_removed.v
	$(call count_clock_gates,$(CLOCK_GATE_DIR)/capture_gate_removed.v) > $(CLOCK_GATE_DIR)/capture_gate_removed.txt; \
		test $$? -eq 1
	cat $(CLOCK_GATE_DIR)/capture_gate_removed.txt
	grep -q "^FAIL clock gates: 79 capture gates, expected 80" $(CLOCK_GATE_DIR)/capture_gate_removed.txt

# The project's own checks on release 2.1's final layout: release 2.0's list, the abstract and feed
# points held to release 2.0's, the clock-gate count and the SRAM wrappers' bench. The IR folder is
# given explicitly, because the inner make otherwise reads release 2.0's (flow/bu2_grid.mk).
BU2P_IR_DIR := $(BUILD)/signoff/hongze_caf_bu2_power/ir

signoff-own-bu2p: $(BU2P_DESIGN)
	@status=0; \
	$(call BU2_OWN,check-cells-bu2p,bu2p-check-cells CHECK_FILES='$$(CELL_CHECK_FILES)',FAIL) \
	$(call BU2_OWN,check-floorplan-bu2p,bu2p-check-floorplan,FAIL) \
	$(call BU2_OWN,check-resets-bu2p,bu2p-check-resets RESET_CHECK_NETLIST='$$(FLOW_RESULTS)/6_final.v',OFFENDER) \
	$(call BU2_OWN,xprop-bu2p,bu2p-xprop,unknown) \
	$(call BU2_OWN,scan-shift-bu2p,bu2p-scan-shift SCAN_LAYOUT='$$(FLOW_RESULTS)/6_final.odb' SCAN_DIR='$$(BUILD)/scan/final',FAIL) \
	$(call BU2_OWN,check-capture-flops-bu2p,bu2p-check-capture-flops CAPTURE_DEF='$$(FINAL_DEF)',FAIL) \
	$(call BU2_OWN,check-sram-drivers-bu2p,bu2p-check-sram-drivers,FAIL) \
	$(call BU2_OWN,check-capture-hold-bu2p,bu2p-check-capture-hold bu2p-test-check-capture-hold,FAIL) \
	$(call BU2_OWN,clock-trees-bu2p,bu2p-clock-trees bu2p-test-clock-trees,FAIL) \
	$(call BU2_OWN,power-sources-bu2p,bu2p-power-sources-bu2,FAIL) \
	$(call BU2_OWN,check-current-density-bu2p,bu2p-check-current-density CURRENT_IR_DIR=$(BU2P_IR_DIR) \
		CURRENT_SOURCES=signoff/power_sources_bu2.toml,^FAIL current density) \
	$(call BU2_OWN,check-supply-grid-bu2p,bu2p-check-supply-grid bu2p-test-check-supply-grid,FAIL) \
	$(call BU2_OWN,equiv-final-bu2p,bu2p-equiv-final-base,Verdict) \
	$(call BU2_OWN,io-bench-bu2p,io-bench-bu2p test-io-bench-bu2p,^io bench: FAIL) \
	$(call BU2_OWN,reset-proofs-bu2p,reset-proofs-bu2p test-reset-proofs-bu2p,no proof) \
	$(call BU2_OWN,sram-port-clocks-bu2p,sram-port-clocks-bu2p test-sram-port-clocks-bu2p,^FAIL) \
	$(call BU2_OWN,test-views-checks-bu2p,test-views-checks-bu2p,FAIL) \
	$(call BU2_OWN,check-abstract-bu2p,check-abstract-bu2p test-check-abstract-bu2p,FAIL) \
	$(call BU2_OWN,clock-gates-bu2p,clock-gates-bu2p test-clock-gates-bu2p,^FAIL clock gates) \
	$(call BU2_OWN,clock-slew-bu2p,bu2p-test-clock-slew bu2p-clock-slew,^FAIL clock slew) \
	exit $$status
