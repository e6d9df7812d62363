# Release 2.0: the derivative with two butterfly units, a new implementation from synthesis to GDS
# The including Makefile gives release 1.1's patch and inputs (flow/eco.mk) and release 1.3's patch
# (flow/eco3.mk).
#
# The derivative's sources are release 1.3's, built from the committed ones with the patches of
# releases 1.1 and 1.3 and the derivative's own patches after them. Everything else runs through the
# targets of this Makefile: make bu2-TARGET runs TARGET with the derivative's build folder, sources,
# size, flow configuration, floorplan script and outline, so that no output of releases 1.0 to 1.3 is
# touched (make bu2-synth, bu2-place, bu2-final, bu2-check-floorplan and so on).

BU2_PATCHES := eco/bu2_units.patch
BU2_BUILD := $(BUILD)/bu2
BU2_SRC := $(BU2_BUILD)/src
BU2_DESIGN := $(BU2_BUILD)/design.json
BU2_SOURCE_CONTENT := $(call content_stamp,bu2_source,$(ECO_PATCH) $(ECO3_PATCH) $(BU2_PATCHES) $(ECO_INPUTS) \
	scripts/eco_design.py)

# Outline fixed at the RTL freeze, derived then from 45% utilization of R27's synthesized cells and
# the macros on a 1.4 : 1 rectangle: the die (WIDTH HEIGHT in um) and the core (X0 Y0 X1 Y1). The
# floorplan stops if the die no longer gives that core.
BU2_DIE ?= 2781.62 1988.32
BU2_CORE ?= 10.12 10.88 2771.50 1977.44

.PHONY: bu2-source

bu2-source: $(BU2_DESIGN)

$(BU2_DESIGN): $(BU2_SOURCE_CONTENT)
	rm -rf $(BU2_SRC)
	mkdir -p $(BU2_SRC)
	cp -r rtl tb model tests design.json $(BU2_SRC)/
	patch -p1 --no-backup-if-mismatch --forward -d $(BU2_SRC) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch --forward -d $(BU2_SRC) < $(ECO3_PATCH)
	for patch in $(BU2_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --forward -d $(BU2_SRC) < $$patch || exit 1; done
	! find $(BU2_SRC) -name '*.rej' -o -name '*.orig' | grep .
	grep -q "parameter int BUTTERFLY_UNITS = 2" $(BU2_SRC)/rtl/hongze_caf.sv
	python3 scripts/eco_design.py $(BU2_SRC) $@

BU2_MAKE = $(MAKE) --no-print-directory BU2_INNER=1 BUILD=$(BU2_BUILD) BUTTERFLY_UNITS=2 \
	SYNTH_DIR=$(BU2_BUILD)/synth RTL_DIR=$(BU2_SRC)/rtl FLOW_BUILD=$(BU2_BUILD)/flow \
	FLOW_CONFIG=flow/bu2/config.mk FLOW_EXTRA_SOURCES="flow/bu2/config.mk $(BU2_FLOW_HOOKS)" \
	FLOW_CTS_EXTRA_SOURCES="flow/bu2/pre_cts.tcl flow/bu2/post_cts.tcl flow/bu2/clock_delays.tcl" \
	FLOORPLAN_SCRIPT=scripts/floorplan_bu2.py FLOORPLAN_SOURCES="scripts/floorplan.py scripts/floorplan_bu2.py scripts/pdn_plan.py" \
	FLOORPLAN_DIE="$(BU2_DIE)" FLOORPLAN_ARGS="$(if $(BU2_CORE),--core $(BU2_CORE))" \
	FLOORPLAN_SETTINGS="die $(or $(BU2_DIE),derived) core $(or $(BU2_CORE),derived)"
BU2_FLOW_HOOKS := flow/pdn_macro_vias.tcl flow/bu2/sram_pin_diodes.tcl flow/bu2/global_route.tcl \
	flow/bu2/post_global_route.tcl flow/bu2/clock_delays.tcl

ifndef BU2_INNER
bu2-%: $(BU2_DESIGN)
	$(BU2_MAKE) $*
endif

# Layout files of the derivative, for the targets below that run in this Makefile
BU2_RESULTS := $(BU2_BUILD)/flow/work/results/sky130hd/hongze_caf/base
BU2_PLACED_DEF := $(BU2_RESULTS)/3_5_place_dp.def

# Continuous integration of release 2.0, whose RTL and bench are frozen: its patched copy with the
# model's tests, the overlap test, the proof of its surviving mutant, the I/O bench and the bad inputs
# of its reset proofs, and the lock and design of its configuration. Its bench, coverage and mutants run
# in make signoff. ci-bu2-flow (the flow through placement with the early sign-off, the proof of the
# placed netlist and the placed checks) and ci-bu2-proofs left CI with release 2.1 and run by hand.
.PHONY: ci-bu2 ci-bu2-function ci-bu2-flow ci-bu2-proofs

ci-bu2: ci-bu2-function ci-bu2-flow ci-bu2-proofs

# The sequencer's and the bridge's reset proofs take some 3.5 minutes on two threads, beside the rest.
ci-bu2-proofs:
	$(MAKE) bu2-source
	$(MAKE) reset-proofs-bu2

ci-bu2-function: cells
	$(MAKE) bu2-source
	$(MAKE) bu2-model-tests reset-overlap-bu2 test-reset-overlap-bu2 proof-peak-merge-bu2
	$(MAKE) io-bench-bu2 test-io-bench-bu2 test-reset-proofs-bu2
	signoff run signoff/hongze_caf_bu2.toml --only lock,design --out $(BUILD)/signoff/ci_bu2_function

ci-bu2-flow: cells
	$(MAKE) bu2-source
	$(MAKE) bu2-synth
	$(MAKE) bu2-test-check-cells bu2-check-cells
	$(MAKE) bu2-place
	$(MAKE) bu2-check-cells CHECK_FILES=$(BU2_PLACED_DEF)
	$(MAKE) bu2-check-placed bu2-test-check-placed
	$(MAKE) bu2-equiv-place test-equiv-place-bu2
	signoff run signoff/hongze_caf_bu2.toml --early $(BU2_PLACED_DEF) -j 8 --out $(BUILD)/signoff/ci_bu2_early
	$(MAKE) bu2-check-floorplan bu2-test-check-floorplan
	$(MAKE) bu2-check-resets bu2-test-check-resets RESET_CHECK_NETLIST=$(BU2_BUILD)/equiv/$(TOP)_place.v
	$(MAKE) bu2-xprop bu2-test-xprop
	$(MAKE) bu2-scan-shift bu2-test-scan-shift
	$(MAKE) bu2-check-capture-flops bu2-test-check-capture-flops
	$(MAKE) bu2-check-sram-drivers bu2-test-check-sram-drivers SRAM_PIN_LAYOUT=$(BU2_RESULTS)/3_place.odb \
		SRAM_PIN_SPEF= SRAM_PIN_CORNERS=slow
	$(MAKE) bu2-check-supply-grid bu2-test-check-supply-grid SUPPLY_GRID_DEF=$(BU2_PLACED_DEF)

# Sign-off layout of the derivative: the flow to GDS and the layout picture
.PHONY: bu2-layout signoff-own-bu2

bu2-layout: $(BU2_DESIGN)
	$(BU2_MAKE) final layout-picture

# The project's own checks on the derivative's final layout. Each is run whatever the others give; a
# failure whose key stands in signoff/pending with the verdict that the row gives is reported as open.
BU2_IR_DIR := $(BUILD)/signoff/hongze_caf_bu2/ir
BU2_OWN = ( $(call own_check,$(1),$(2),$(3)) ) || status=1;

signoff-own-bu2: $(BU2_DESIGN)
	@status=0; \
	$(call BU2_OWN,check-cells-bu2,bu2-check-cells CHECK_FILES='$$(CELL_CHECK_FILES)',FAIL) \
	$(call BU2_OWN,check-floorplan-bu2,bu2-check-floorplan,FAIL) \
	$(call BU2_OWN,check-resets-bu2,bu2-check-resets RESET_CHECK_NETLIST='$$(FLOW_RESULTS)/6_final.v',OFFENDER) \
	$(call BU2_OWN,xprop-bu2,bu2-xprop,unknown) \
	$(call BU2_OWN,scan-shift-bu2,bu2-scan-shift SCAN_LAYOUT='$$(FLOW_RESULTS)/6_final.odb' SCAN_DIR='$$(BUILD)/scan/final',FAIL) \
	$(call BU2_OWN,check-capture-flops-bu2,bu2-check-capture-flops CAPTURE_DEF='$$(FINAL_DEF)',FAIL) \
	$(call BU2_OWN,check-sram-drivers-bu2,bu2-check-sram-drivers,FAIL) \
	$(call BU2_OWN,check-capture-hold-bu2,bu2-check-capture-hold bu2-test-check-capture-hold,FAIL) \
	$(call BU2_OWN,clock-trees-bu2,bu2-clock-trees bu2-test-clock-trees,FAIL) \
	$(call BU2_OWN,power-sources-bu2,bu2-power-sources-bu2,FAIL) \
	$(call BU2_OWN,check-current-density-bu2,bu2-check-current-density CURRENT_IR_DIR=$(BU2_IR_DIR) \
		CURRENT_SOURCES=signoff/power_sources_bu2.toml,^FAIL current density) \
	$(call BU2_OWN,check-supply-grid-bu2,bu2-check-supply-grid bu2-test-check-supply-grid,FAIL) \
	$(call BU2_OWN,equiv-final-bu2,bu2-equiv-final-base,Verdict) \
	$(call BU2_OWN,io-bench-bu2,io-bench-bu2 test-io-bench-bu2,^io bench: FAIL) \
	$(call BU2_OWN,reset-proofs-bu2,reset-proofs-bu2 test-reset-proofs-bu2,no proof) \
	$(call BU2_OWN,test-views-checks-bu2,test-views-checks-bu2,FAIL) \
	$(call BU2_OWN,clock-slew-bu2,bu2-test-clock-slew bu2-clock-slew,^FAIL clock slew: [0-9]* pins over the limit at slow func. slow shift. typical func. typical shift. fast func and fast shift. 0 reports missing or unparsed. worst 0.7[0-9]* ns) \
	exit $$status

# Placed and routed setup slack of the routed layout's worst endpoints, side by side: placement times
# ideal clocks, so the tree's latency and its variation show only in the routed figure.
PATH_SLACK_DIR = $(BU2_BUILD)/checks/path_slack
PATH_SLACK = VIEWS_DIR=$(BU2_BUILD)/flow/views CAF_SDC=constraints/hongze_caf.sdc \
	PATH_ENDPOINTS=$(PATH_SLACK_DIR)/endpoints.txt $(PNR_RUN) flow/path_slack.tcl

.PHONY: bu2-path-slack

bu2-path-slack:
	mkdir -p $(PATH_SLACK_DIR)
	PATH_COUNT=20 LAYOUT_IN=$(BU2_RESULTS)/6_final.odb SPEF_IN=$(BU2_RESULTS)/6_final.spef $(PATH_SLACK) \
		> $(PATH_SLACK_DIR)/routed.log 2>&1 || { tail -5 $(PATH_SLACK_DIR)/routed.log; exit 1; }
	LAYOUT_IN=$(BU2_RESULTS)/3_place.odb $(PATH_SLACK) > $(PATH_SLACK_DIR)/placed.log 2>&1 \
		|| { tail -5 $(PATH_SLACK_DIR)/placed.log; exit 1; }
	grep -h "^slack " $(PATH_SLACK_DIR)/placed.log | sort -k4 > $(PATH_SLACK_DIR)/placed.txt
	grep -h "^slack " $(PATH_SLACK_DIR)/routed.log | sort -k4 > $(PATH_SLACK_DIR)/routed.txt
	join -1 4 -2 4 -o 1.4,1.3,2.3 $(PATH_SLACK_DIR)/placed.txt $(PATH_SLACK_DIR)/routed.txt \
		| awk '{ printf "%-72s placed %7.3f routed %7.3f change %+7.3f\n", $$1, $$2, $$3, $$3 - $$2 }' \
		| sort -k5 -g > $(PATH_SLACK_DIR)/path_slack.txt
	test $$(wc -l < $(PATH_SLACK_DIR)/path_slack.txt) -eq $$(wc -l < $(PATH_SLACK_DIR)/endpoints.txt)
	cat $(PATH_SLACK_DIR)/path_slack.txt

# Bad input of the placed-netlist proof. A gate of the derivative changed from AND to OR ended without
# an answer within the budget (R34: the gates that drive capture_arm, pair_count and the peak unit's
# done), so the proof is shown to fail on the derivative's placed netlist against release 1.3's RTL,
# which has one butterfly unit: it must end with the status of a difference.
.PHONY: test-equiv-place-bu2

test-equiv-place-bu2: $(BU2_DESIGN) $(ECO3_DESIGN)
	mkdir -p $(BU2_BUILD)/equiv
	$(call prove_layout,$(BU2_BUILD)/equiv/$(TOP)_place.v,$(BU2_BUILD)/synth/stages,$(BU2_BUILD)/equiv/place_on_eco3,$(TOP),BUTTERFLY_UNITS=1,$(ECO3_RTL_FILES)) \
		> $(BU2_BUILD)/equiv/place_on_eco3.out 2>&1; \
		status=$$?; $(call proof_summary,$(BU2_BUILD)/equiv/place_on_eco3.out); test $$status -eq $(EQUIV_DIFFERENT_STATUS)
