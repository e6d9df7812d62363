# Functional ECOs of the APB bridge's reply on the routed releases 1.3 and 2.0: releases 1.4 and 2.0.1
# The including Makefile gives the patches, layouts, views and checks of both releases (flow/eco.mk,
# flow/eco3.mk, flow/bu2.mk, flow/bu2_views.mk, tests/unit/reset_window.mk, tests/unit/bu2.mk).
#
# One patch, applied after each release's own, and one ECO stage serve both. The stage ties the reply
# flop's reset pin off through a new tie cell and routes the two nets that change; the stage's own
# count holds it to two logic cells and to twelve cells in all with the fill put back around them.

REPLY_PATCH := eco/apb_reply.patch
REPLY_STAGE := flow/eco_apb_reply.tcl
REPLY_THREADS ?= 8
REPLY_MAX_LOGIC := 2
REPLY_MAX_ADDED := 12

# Patched copy: $(1) folder, $(2) patches in order, $(3) design file
reply_source = rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb model tests design.json $(1)/ && \
	for patch in $(2); do patch -p1 --no-backup-if-mismatch --forward -d $(1) < $$patch || exit 1; done && \
	! find $(1) -name '*.rej' -o -name '*.orig' | grep . && python3 scripts/eco_design.py $(1) $(3)

# Synthesis of a patched copy with the release's script and settings: $(1) folder, $(2) parameters,
# $(3) RTL files
reply_synth = rm -rf $(1) && $(call synthesize,$(1),$(TOP),$(SYNTH_SDC),$(2),$(3)) && $(call tool_versions,$(1)) && \
	python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved_cells.txt $(1)/$(TOP).v && \
	python3 scripts/cell_counts.py $(1)/$(TOP).v --rules $(CELLS_DIR)/cell_rules.tsv | tee $(1)/cell_counts.txt

# ECO stage on a routed release, saved as the fill stage of its own flow variant: $(1) start database,
# $(2) SRAM views, $(3) stage folder, $(4) fill database of the variant, $(5) the start's fill SDC
reply_stage = rm -rf $(dir $(4)) $(3) && mkdir -p $(dir $(4)) $(3) && \
	{ ECO_START=$(1) ECO_OUT=$(3)/eco.odb ECO_DIR=$(3) ECO_REPORT=$(3)/eco_report.txt ECO_THREADS=$(REPLY_THREADS) \
		VIEWS_DIR=$(2) CAF_SDC=constraints/hongze_caf.sdc $(PNR_RUN) $(REPLY_STAGE) > $(3)/eco.log 2>&1 \
		|| { tail -20 $(3)/eco.log; exit 1; }; } && \
	grep -E "^(reply flop|reset|placed|endpoint|nets routed|cells added|logic cells removed|fill removed)" $(3)/eco_report.txt && \
	logic=$$(sed -n 's/^cells added: \([0-9]*\) logic.*/\1/p' $(3)/eco_report.txt); \
	fill=$$(sed -n 's/^cells added: [0-9]* logic, flops and hold cells, \([0-9]*\) fill$$/\1/p' $(3)/eco_report.txt); \
	test -n "$$logic" && test -n "$$fill" && test $$logic -le $(REPLY_MAX_LOGIC) \
		&& test $$((logic + fill)) -le $(REPLY_MAX_ADDED) \
		|| { echo "ECO: '$$logic' logic cells and '$$fill' fill, over $(REPLY_MAX_LOGIC) or $(REPLY_MAX_ADDED) in all"; exit 1; }; \
	cp $(5) $(dir $(4))6_1_fill.sdc && cp $(3)/eco.odb $(4)

# Netlist of a routed layout, written afresh from a copy of the database: $(1) layout, $(2) folder
reply_final_netlist = @test -f $(1) || { echo "no layout $(1)"; exit 1; }; \
	mkdir -p $(2) && cp $(1) $(2)/final.odb && \
	echo "$$(sha256sum < $(2)/final.odb | cut -d ' ' -f 1)  $(1)" > $(2)/layout.sha256 && \
	$(call write_layout_netlist,$(2)/final.odb,$(2)/$(TOP)_final.v,$(2)/write_netlist.log); rm -f $(2)/final.odb

# Proof of a routed netlist against a patched copy's RTL; only a proof of every compare point passes.
# $(1) netlist, $(2) synthesis stages, $(3) folder, $(4) parameters, $(5) RTL files
reply_prove = mkdir -p $(3); $(call prove_layout,$(1),$(2),$(3)/proof,$(TOP),$(4),$(5)) > $(3)/proof.log 2>&1; \
	status=$$?; $(call proof_summary,$(3)/proof.log); echo "log: $(3)/proof.log"

# The supply nets of an ECO must be those of its release: the special nets and via definitions of both
# final DEFs, compared line by line. $(1) release DEF, $(2) ECO DEF, $(3) folder
reply_supply_equal = mkdir -p $(3) && $(call supply_sections,$(1)) > $(3)/supply_release.txt && \
	$(call supply_sections,$(2)) > $(3)/supply_eco.txt && grep -q "^SPECIALNETS 2 ;" $(3)/supply_eco.txt && \
	cmp $(3)/supply_release.txt $(3)/supply_eco.txt && \
	echo "supply nets of $(2) equal those of $(1): $$(wc -l < $(3)/supply_eco.txt) lines"

# Bad input: the ECO DEF with one met5 stripe moved by one micron. $(1) release DEF, $(2) ECO DEF, $(3) folder
reply_supply_moved = mkdir -p $(3) && \
	awk '!done && /^ *NEW met5 1600 \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \)/ { $$8 += 1000; $$11 += 1000; done = 1 } { print }' \
		$(2) > $(3)/moved_stripe.def && ! cmp -s $(2) $(3)/moved_stripe.def && \
	! ( $(call reply_supply_equal,$(1),$(3)/moved_stripe.def,$(3)/moved_stripe) ) > $(3)/moved_stripe.out 2>&1 && \
	grep "differ" $(3)/moved_stripe.out

# ---------------------------------------------------------------------------------------------------
# Release 1.4: release 1.3 with the reply ECO
# ---------------------------------------------------------------------------------------------------

ECO4_DIR := $(BUILD)/eco4
ECO4_SRC := $(ECO4_DIR)/src
ECO4_DESIGN := $(ECO4_DIR)/design.json
ECO4_PATCHES := $(ECO_PATCH) $(ECO3_PATCH) $(REPLY_PATCH)
ECO4_SOURCE_CONTENT := $(call content_stamp,eco4_source,$(ECO4_PATCHES) $(ECO_INPUTS) scripts/eco_design.py)
ECO4_SYNTH_DIR := $(ECO4_DIR)/synth
ECO4_SYNTH_NETLIST := $(ECO4_SYNTH_DIR)/$(TOP).v
ECO4_RTL_FILES = $(sort $(wildcard $(ECO4_SRC)/rtl/*.sv))

.PHONY: eco4-source eco4-synth eco4-layout eco4

eco4-source: $(ECO4_DESIGN)

$(ECO4_DESIGN): $(ECO4_SOURCE_CONTENT)
	$(call reply_source,$(ECO4_SRC),$(ECO4_PATCHES),$@)

eco4-synth: $(ECO4_SYNTH_NETLIST)

$(ECO4_SYNTH_NETLIST): $(ECO4_DESIGN) $(SYNTH_INPUTS)
	$(call reply_synth,$(ECO4_SYNTH_DIR),$(SYNTH_PARAMETERS),$(ECO4_RTL_FILES))

ECO4_VARIANT := eco4
ECO4_RESULTS = $(FLOW_WORK)/results/sky130hd/hongze_caf/$(ECO4_VARIANT)
ECO4_LAYOUT_DIR = $(ECO4_DIR)/layout
ECO4_FILL = $(ECO4_RESULTS)/6_1_fill.odb
ECO4_FINAL = $(ECO4_RESULTS)/6_final.odb
ECO4_GDS = $(ECO4_RESULTS)/6_final.gds
ECO4_FINAL_DEF = $(ECO4_RESULTS)/6_final.def
ECO4_STAGE_CONTENT := $(call content_stamp,eco4_stage,$(REPLY_STAGE) constraints/hongze_caf.sdc)

$(ECO4_FILL): $(ECO3_FINAL) $(ECO4_STAGE_CONTENT)
	$(call reply_stage,$(ECO3_FINAL),$(VIEWS_DIR),$(ECO4_LAYOUT_DIR),$@,$(ECO3_RESULTS)/6_1_fill.sdc)

$(ECO4_FINAL): $(ECO4_FILL)
	$(STOCK_FLOW) FLOW_VARIANT=$(ECO4_VARIANT) do-6_report || { rm -f $@; exit 1; }

$(ECO4_GDS): $(ECO4_FINAL) $(GDS_PINS_CONTENT)
	$(STOCK_FLOW) FLOW_VARIANT=$(ECO4_VARIANT) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $@ --top hongze_caf || { rm -f $@; exit 1; }

eco4-layout: $(ECO4_FINAL) $(ECO4_GDS)

eco4: eco4-source eco4-synth eco3 eco4-layout

# Hand-off views beside those of the other releases; the LEF abstract must equal release 1.3's.
ECO4_HANDOFF = $(BUILD)/handoff_eco4

.PHONY: eco4-views

views: eco4-views

eco4-views: eco3-views $(ECO4_FINAL) $(ECO4_GDS)
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(ECO4_HANDOFF) HANDOFF_RESULTS=$(abspath $(ECO4_RESULTS))
	cmp $(ECO3_HANDOFF)/hongze_caf.lef $(ECO4_HANDOFF)/hongze_caf.lef
	@echo "LEF abstract of release 1.4 equals release 1.3's"

# Slack at the reply's endpoints, release 1.3 against release 1.4, at slow and fast in both modes
ECO4_PATHS = $(ECO4_DIR)/paths
REPLY_ENDPOINTS := flow/eco_reply_endpoints.txt

.PHONY: eco4-paths

eco4-paths: $(ECO4_FINAL)
	mkdir -p $(ECO4_PATHS)
	for corner in slow fast; do for mode in func shift; do \
		ECO_PATH_ENDPOINTS=$(REPLY_ENDPOINTS) $(call eco_paths,$(ECO3_FINAL),$(ECO3_RESULTS)/6_final.spef,$$corner,$$mode,$(ECO4_PATHS)/release_$${corner}_$$mode.txt); \
		ECO_PATH_ENDPOINTS=$(REPLY_ENDPOINTS) $(call eco_paths,$(ECO4_FINAL),$(ECO4_RESULTS)/6_final.spef,$$corner,$$mode,$(ECO4_PATHS)/eco4_$${corner}_$$mode.txt); \
	done; done
	grep -h "^endpoint\|^worst" $(ECO4_PATHS)/*.txt

# Reset-window bench, its mutants and bad inputs, and the reset proofs on the patched copy. The bridge's
# mutant patches of release 1.3 apply unchanged, since the ECO changes only lines below them.
RESET_WINDOW_ECO4_SETTINGS = RESET_WINDOW_RTL=$(ECO4_SRC)/rtl RESET_WINDOW_DIR=$(RESET_WINDOW_DIR)/eco4 \
	RESET_WINDOW_PATCH_bridge_release=tests/cases/reset_window_bridge_release_eco3.patch \
	RESET_WINDOW_PATCH_bridge_no_error=tests/cases/reset_window_bridge_no_error_eco3.patch

.PHONY: reset-window-eco4 test-reset-window-eco4 reset-proofs-eco4 test-reset-proofs-eco4 reset-refused-eco4 \
	test-reset-refused-eco4

reset-window-eco4 test-reset-window-eco4 reset-proofs-eco4 test-reset-proofs-eco4: $(ECO4_DESIGN)
	$(MAKE) $(@:-eco4=) $(RESET_WINDOW_ECO4_SETTINGS)

# Refused accesses met by a core reset: they pass on release 1.4 and fail on release 1.3's bridge.
reset-refused-eco4 test-reset-refused-eco4: $(ECO4_DESIGN) $(ECO3_DESIGN)
	$(MAKE) $(@:-eco4=) $(RESET_WINDOW_ECO4_SETTINGS) RESET_REFUSED_RELEASE_RTL=$(ECO3_SRC)/rtl

# Routed-netlist proof against the patched RTL, and its bad input: release 1.3's routed netlist against
# the same RTL must differ at the reply flop.
ECO4_EQUIV = $(EQUIV_FINAL_DIR)/final_eco4

.PHONY: equiv-final-eco4 test-equiv-final-eco4

equiv-final-eco4: $(ECO4_DESIGN)
	$(call reply_final_netlist,$(ECO4_FINAL),$(ECO4_EQUIV))
	$(call reply_prove,$(ECO4_EQUIV)/$(TOP)_final.v,$(ECO4_SYNTH_DIR)/stages,$(ECO4_EQUIV),$(SYNTH_PARAMETERS),$(ECO4_RTL_FILES)); \
		exit $$status

test-equiv-final-eco4: $(ECO4_DESIGN)
	$(call reply_final_netlist,$(ECO3_FINAL),$(ECO4_EQUIV)_release)
	$(call reply_prove,$(ECO4_EQUIV)_release/$(TOP)_final.v,$(ECO4_SYNTH_DIR)/stages,$(ECO4_EQUIV)_release,$(SYNTH_PARAMETERS),$(ECO4_RTL_FILES)); \
		test $$status -eq $(EQUIV_DIFFERENT_STATUS)

# Own checks on the release 1.4 layout, with the patched RTL's synthesis
ECO4_CHECKS = $(BUILD)/checks/eco4

.PHONY: signoff-own-eco4 check-supply-equal-eco4 test-check-supply-equal-eco4

check-supply-equal-eco4:
	$(call reply_supply_equal,$(ECO3_FINAL_DEF),$(ECO4_FINAL_DEF),$(ECO4_CHECKS)/supply)

test-check-supply-equal-eco4:
	$(call reply_supply_moved,$(ECO3_FINAL_DEF),$(ECO4_FINAL_DEF),$(ECO4_CHECKS)/supply_bad)

# Each check runs whatever the others give; a failure whose key stands in signoff/pending with the
# verdict that the row gives is reported as open. The sequencer's transform_done proof gives no answer
# on the one-unit releases, so the reset proofs are open while the bridge's proof passes.
ECO4_OWN = ( $(call own_check,$(1),$(2),$(3)) ) || status=1;
ECO4_PROOFS_OPEN := mutant bridge_release: equal to the RTL inside its wrapper, exit 0

signoff-own-eco4: $(ECO4_DESIGN)
	@status=0; \
	$(call ECO4_OWN,check-cells-eco4,check-cells CHECK_FILES='$(ECO4_SYNTH_NETLIST) $(ECO4_FINAL) $(ECO4_GDS)',FAIL) \
	$(call ECO4_OWN,check-resets-eco4,check-resets RESET_CHECK_NETLIST=$(ECO4_RESULTS)/6_final.v CHECKS_DIR=$(ECO4_CHECKS),OFFENDER) \
	$(call ECO4_OWN,xprop-eco4,xprop XPROP_NETLIST=$(ECO4_SYNTH_NETLIST) CHECKS_DIR=$(ECO4_CHECKS),unknown) \
	$(call ECO4_OWN,scan-shift-eco4,scan-shift SCAN_LAYOUT=$(ECO4_FINAL) SCAN_DIR=$(BUILD)/scan/eco4,FAIL) \
	$(call ECO4_OWN,check-capture-flops-eco4,check-capture-flops CAPTURE_DEF=$(ECO4_FINAL_DEF) CHECKS_DIR=$(ECO4_CHECKS),FAIL) \
	$(call ECO4_OWN,check-sram-drivers-eco4,check-sram-drivers SRAM_PIN_LAYOUT=$(ECO4_FINAL) \
		SRAM_PIN_SPEF=$(ECO4_RESULTS)/6_final.spef SRAM_PIN_DIR=$(ECO4_CHECKS)/sram_pins,FAIL) \
	$(call ECO4_OWN,check-capture-hold-eco4,check-capture-hold CAPTURE_HOLD_LAYOUT=$(ECO4_FINAL) \
		CAPTURE_HOLD_DIR=$(ECO4_CHECKS)/capture_hold,FAIL) \
	$(call ECO4_OWN,clock-trees-eco4,clock-trees CLOCK_TREE_LAYOUT=$(ECO4_FINAL) CLOCK_TREE_DIR=$(ECO4_CHECKS)/clock_trees,FAIL) \
	$(call ECO4_OWN,power-sources-eco4,power-sources POWER_SOURCES_DEF=$(ECO4_FINAL_DEF) \
		POWER_SOURCES_DIR=$(BUILD)/power_sources/eco4,FAIL) \
	$(call ECO4_OWN,check-current-density-eco4,check-current-density CURRENT_DEF=$(ECO4_FINAL_DEF) \
		CURRENT_IR_DIR=$(BUILD)/signoff/hongze_caf_eco4/ir CURRENT_DIR=$(ECO4_CHECKS)/current_density,^FAIL current density) \
	$(call ECO4_OWN,check-supply-equal-eco4,check-supply-equal-eco4 test-check-supply-equal-eco4,differ) \
	$(call ECO4_OWN,reset-refused-eco4,reset-refused-eco4 test-reset-refused-eco4,^FAIL) \
	$(call ECO4_OWN,reset-proofs-eco4,test-reset-proofs-eco4 reset-proofs-eco4,$(ECO4_PROOFS_OPEN)) \
	$(call ECO4_OWN,equiv-final-eco4,equiv-final-eco4 test-equiv-final-eco4,Verdict) \
	exit $$status

# ---------------------------------------------------------------------------------------------------
# Release 2.0.1: release 2.0 with the reply ECO
# ---------------------------------------------------------------------------------------------------

BU2E_DIR := $(BUILD)/bu2_eco1
BU2E_SRC := $(BU2E_DIR)/src
BU2E_DESIGN := $(BU2E_DIR)/design.json
BU2E_PATCHES := $(ECO_PATCH) $(ECO3_PATCH) $(BU2_PATCHES) $(REPLY_PATCH)
BU2E_SOURCE_CONTENT := $(call content_stamp,bu2_eco1_source,$(BU2E_PATCHES) $(ECO_INPUTS) scripts/eco_design.py)
BU2E_SYNTH_DIR := $(BU2E_DIR)/synth
BU2E_SYNTH_NETLIST := $(BU2E_SYNTH_DIR)/$(TOP).v
BU2E_RTL_FILES = $(sort $(wildcard $(BU2E_SRC)/rtl/*.sv))

.PHONY: bu2eco1-source bu2eco1-synth bu2eco1-layout bu2eco1

bu2eco1-source: $(BU2E_DESIGN)

$(BU2E_DESIGN): $(BU2E_SOURCE_CONTENT)
	$(call reply_source,$(BU2E_SRC),$(BU2E_PATCHES),$@)
	grep -q "parameter int BUTTERFLY_UNITS = 2" $(BU2E_SRC)/rtl/hongze_caf.sv

bu2eco1-synth: $(BU2E_SYNTH_NETLIST)

$(BU2E_SYNTH_NETLIST): $(BU2E_DESIGN) $(SYNTH_INPUTS)
	$(call reply_synth,$(BU2E_SYNTH_DIR),BUTTERFLY_UNITS=2,$(BU2E_RTL_FILES))

# The variant lives in release 2.0's flow folder, whose configuration writes its final report and GDS.
BU2E_VARIANT := eco1
BU2E_START := $(BU2_RESULTS)/6_final.odb
BU2E_RESULTS := $(BU2_BUILD)/flow/work/results/sky130hd/hongze_caf/$(BU2E_VARIANT)
BU2E_LAYOUT_DIR = $(BU2E_DIR)/layout
BU2E_FILL = $(BU2E_RESULTS)/6_1_fill.odb
BU2E_FINAL = $(BU2E_RESULTS)/6_final.odb
BU2E_GDS = $(BU2E_RESULTS)/6_final.gds
BU2E_FINAL_DEF = $(BU2E_RESULTS)/6_final.def
BU2E_STAGE_CONTENT := $(call content_stamp,bu2_eco1_stage,$(REPLY_STAGE) constraints/hongze_caf.sdc)

$(BU2E_FILL): $(BU2E_START) $(BU2E_STAGE_CONTENT)
	$(call reply_stage,$(BU2E_START),$(BU2_BUILD)/flow/views,$(BU2E_LAYOUT_DIR),$@,$(BU2_RESULTS)/6_1_fill.sdc)

$(BU2E_FINAL): $(BU2E_FILL)
	$(BU2_MAKE) bu2eco1-report-inner || { rm -f $@; exit 1; }

$(BU2E_GDS): $(BU2E_FINAL) $(GDS_PINS_CONTENT)
	$(BU2_MAKE) bu2eco1-gds-inner
	$(PYTHON_EXE) flow/gds_pins.py $@ --top hongze_caf || { rm -f $@; exit 1; }

ifdef BU2_INNER
.PHONY: bu2eco1-report-inner bu2eco1-gds-inner

bu2eco1-report-inner:
	$(STOCK_FLOW) FLOW_VARIANT=$(BU2E_VARIANT) do-6_report

bu2eco1-gds-inner:
	$(STOCK_FLOW) FLOW_VARIANT=$(BU2E_VARIANT) do-gds
endif

# Release 2.0's layout is brought up to date first, by its own make; the stage then runs when that
# layout is newer than the ECO's.
.PHONY: bu2eco1-files

bu2eco1-layout: bu2-layout
	$(MAKE) --no-print-directory bu2eco1-files

bu2eco1-files: $(BU2E_FINAL) $(BU2E_GDS)

bu2eco1: bu2eco1-source bu2eco1-synth bu2eco1-layout

# Hand-off views of release 2.0.1 with release 2.0's rules; the LEF abstract must equal release 2.0's.
BU2E_HANDOFF = $(BUILD)/handoff_bu2_eco1
BU2E_HANDOFF_SETTINGS = BU2_HANDOFF=$(BU2E_HANDOFF) HANDOFF=$(BU2E_HANDOFF) HANDOFF_RESULTS=$(abspath $(BU2E_RESULTS)) \
	FLOORPLAN_DIE="$(BU2_DIE)" VIEWS_DIR=$(BU2_BUILD)/flow/views

.PHONY: bu2eco1-views handoff-bu2eco1 test-views-checks-bu2eco1

views: bu2eco1-views

bu2eco1-views: bu2-views bu2eco1-layout
	$(MAKE) --no-print-directory handoff-bu2eco1

handoff-bu2eco1:
	$(MAKE) --no-print-directory handoff-views-bu2 $(BU2E_HANDOFF_SETTINGS)
	cmp $(BU2_HANDOFF)/hongze_caf.lef $(BU2E_HANDOFF)/hongze_caf.lef
	@echo "LEF abstract of release 2.0.1 equals release 2.0's"

test-views-checks-bu2eco1:
	$(MAKE) --no-print-directory test-views-checks test-handoff-bu2 $(BU2E_HANDOFF_SETTINGS)

# Slack at the reply's endpoints, release 2.0 against release 2.0.1
BU2E_PATHS = $(BU2E_DIR)/paths

.PHONY: bu2eco1-paths

bu2eco1-paths: VIEWS_DIR = $(BU2_BUILD)/flow/views

bu2eco1-paths: $(BU2E_FINAL)
	mkdir -p $(BU2E_PATHS)
	for corner in slow fast; do for mode in func shift; do \
		ECO_PATH_ENDPOINTS=$(REPLY_ENDPOINTS) $(call eco_paths,$(BU2E_START),$(BU2_RESULTS)/6_final.spef,$$corner,$$mode,$(BU2E_PATHS)/release_$${corner}_$$mode.txt); \
		ECO_PATH_ENDPOINTS=$(REPLY_ENDPOINTS) $(call eco_paths,$(BU2E_FINAL),$(BU2E_RESULTS)/6_final.spef,$$corner,$$mode,$(BU2E_PATHS)/bu2eco1_$${corner}_$$mode.txt); \
	done; done
	grep -h "^endpoint\|^worst" $(BU2E_PATHS)/*.txt

# Reset-window bench, I/O bench and reset proofs on the patched copy, with release 2.0's settings
RESET_WINDOW_BU2E_SETTINGS = $(RESET_WINDOW_BU2_SETTINGS) RESET_WINDOW_RTL=$(BU2E_SRC)/rtl \
	RESET_WINDOW_DIR=$(RESET_WINDOW_DIR)/bu2_eco1
IO_BENCH_BU2E_SETTINGS = $(IO_BENCH_BU2_SETTINGS) IO_BENCH_ROOT=$(BU2E_SRC) IO_BENCH_DIR=$(IO_BENCH_BU2_DIR)_eco1

.PHONY: reset-window-bu2eco1 test-reset-window-bu2eco1 reset-proofs-bu2eco1 test-reset-proofs-bu2eco1 \
	io-bench-bu2eco1 test-io-bench-bu2eco1 reset-refused-bu2eco1 test-reset-refused-bu2eco1

reset-window-bu2eco1 test-reset-window-bu2eco1: $(BU2E_DESIGN)
	$(MAKE) $(@:-bu2eco1=) $(RESET_WINDOW_BU2E_SETTINGS)

# Refused accesses met by a core reset: they pass on release 2.0.1 and fail on release 2.0's bridge.
reset-refused-bu2eco1 test-reset-refused-bu2eco1: $(BU2E_DESIGN) $(BU2_DESIGN)
	$(MAKE) $(@:-bu2eco1=) $(RESET_WINDOW_BU2E_SETTINGS) RESET_REFUSED_RELEASE_RTL=$(BU2_SRC)/rtl

reset-proofs-bu2eco1 test-reset-proofs-bu2eco1: $(BU2E_DESIGN)
	$(MAKE) $(@:-bu2eco1=) $(RESET_WINDOW_BU2E_SETTINGS) RESET_PROOF_SEQUENCER_PARAMETERS=BUTTERFLY_UNITS=2

io-bench-bu2eco1 test-io-bench-bu2eco1: $(BU2E_DESIGN)
	$(MAKE) $(@:-bu2eco1=) $(IO_BENCH_BU2E_SETTINGS)

# Routed-netlist proof against the patched RTL with two units, and its bad input: release 2.0's routed
# netlist against the same RTL must differ at the reply flop.
BU2E_EQUIV = $(EQUIV_FINAL_DIR)/final_bu2_eco1

.PHONY: equiv-final-bu2eco1 test-equiv-final-bu2eco1

equiv-final-bu2eco1: $(BU2E_DESIGN)
	$(call reply_final_netlist,$(BU2E_FINAL),$(BU2E_EQUIV))
	$(call reply_prove,$(BU2E_EQUIV)/$(TOP)_final.v,$(BU2E_SYNTH_DIR)/stages,$(BU2E_EQUIV),BUTTERFLY_UNITS=2,$(BU2E_RTL_FILES)); \
		exit $$status

test-equiv-final-bu2eco1: $(BU2E_DESIGN)
	$(call reply_final_netlist,$(BU2E_START),$(BU2E_EQUIV)_release)
	$(call reply_prove,$(BU2E_EQUIV)_release/$(TOP)_final.v,$(BU2E_SYNTH_DIR)/stages,$(BU2E_EQUIV)_release,BUTTERFLY_UNITS=2,$(BU2E_RTL_FILES)); \
		test $$status -eq $(EQUIV_DIFFERENT_STATUS)

# Own checks on the release 2.0.1 layout, as release 2.0's with the ECO's files. A failure whose key
# stands in signoff/pending with the verdict that the row gives is reported as open. The variant's
# final SDC is its fill stage's, a copy of release 2.0's final SDC.
BU2E_CHECKS = $(BUILD)/checks/bu2_eco1
BU2E_IR_DIR := $(BUILD)/signoff/hongze_caf_bu2_eco1/ir

.PHONY: signoff-own-bu2eco1 check-supply-equal-bu2eco1 test-check-supply-equal-bu2eco1

check-supply-equal-bu2eco1:
	$(call reply_supply_equal,$(BU2_RESULTS)/6_final.def,$(BU2E_FINAL_DEF),$(BU2E_CHECKS)/supply)

test-check-supply-equal-bu2eco1:
	$(call reply_supply_moved,$(BU2_RESULTS)/6_final.def,$(BU2E_FINAL_DEF),$(BU2E_CHECKS)/supply_bad)

signoff-own-bu2eco1: $(BU2E_DESIGN)
	@status=0; \
	$(call BU2_OWN,check-cells-bu2eco1,bu2-check-cells CHECK_FILES='$(abspath $(BU2E_SYNTH_NETLIST) $(BU2E_FINAL) $(BU2E_GDS))',FAIL) \
	$(call BU2_OWN,check-resets-bu2eco1,bu2-check-resets RESET_CHECK_NETLIST=$(abspath $(BU2E_RESULTS))/6_final.v \
		CHECKS_DIR=$(abspath $(BU2E_CHECKS)),OFFENDER) \
	$(call BU2_OWN,xprop-bu2eco1,bu2-xprop XPROP_NETLIST=$(abspath $(BU2E_SYNTH_NETLIST)) CHECKS_DIR=$(abspath $(BU2E_CHECKS)),unknown) \
	$(call BU2_OWN,scan-shift-bu2eco1,bu2-scan-shift SCAN_LAYOUT=$(abspath $(BU2E_FINAL)) SCAN_DIR=$(abspath $(BUILD))/scan/bu2_eco1,FAIL) \
	$(call BU2_OWN,check-capture-flops-bu2eco1,bu2-check-capture-flops CAPTURE_DEF=$(abspath $(BU2E_FINAL_DEF)) \
		CHECKS_DIR=$(abspath $(BU2E_CHECKS)),FAIL) \
	$(call BU2_OWN,check-sram-drivers-bu2eco1,bu2-check-sram-drivers SRAM_PIN_LAYOUT=$(abspath $(BU2E_FINAL)) \
		SRAM_PIN_SPEF=$(abspath $(BU2E_RESULTS))/6_final.spef SRAM_PIN_DIR=$(abspath $(BU2E_CHECKS))/sram_pins,FAIL) \
	$(call BU2_OWN,check-capture-hold-bu2eco1,bu2-check-capture-hold bu2-test-check-capture-hold \
		CAPTURE_HOLD_LAYOUT=$(abspath $(BU2E_FINAL)) CAPTURE_HOLD_DIR=$(abspath $(BU2E_CHECKS))/capture_hold,FAIL) \
	$(call BU2_OWN,clock-trees-bu2eco1,bu2-clock-trees bu2-test-clock-trees CLOCK_TREE_LAYOUT=$(abspath $(BU2E_FINAL)) \
		CLOCK_TREE_DIR=$(abspath $(BU2E_CHECKS))/clock_trees,FAIL) \
	$(call BU2_OWN,power-sources-bu2eco1,bu2-power-sources-bu2 POWER_SOURCES_DEF=$(abspath $(BU2E_FINAL_DEF)) \
		POWER_SOURCES_DIR=$(abspath $(BUILD))/power_sources/bu2_eco1,FAIL) \
	$(call BU2_OWN,check-current-density-bu2eco1,bu2-check-current-density CURRENT_DEF=$(abspath $(BU2E_FINAL_DEF)) \
		CURRENT_IR_DIR=$(BU2E_IR_DIR) CURRENT_SOURCES=signoff/power_sources_bu2.toml \
		CURRENT_DIR=$(abspath $(BU2E_CHECKS))/current_density,^FAIL current density) \
	$(call BU2_OWN,check-supply-grid-bu2eco1,bu2-check-supply-grid bu2-test-check-supply-grid \
		SUPPLY_GRID_DEF=$(abspath $(BU2E_FINAL_DEF)) SUPPLY_GRID_DIR=$(abspath $(BU2E_CHECKS))/supply_grid,FAIL) \
	$(call BU2_OWN,check-supply-equal-bu2eco1,check-supply-equal-bu2eco1 test-check-supply-equal-bu2eco1,differ) \
	$(call BU2_OWN,equiv-final-bu2eco1,equiv-final-bu2eco1 test-equiv-final-bu2eco1,Verdict) \
	$(call BU2_OWN,io-bench-bu2eco1,io-bench-bu2eco1 test-io-bench-bu2eco1,^io bench: FAIL) \
	$(call BU2_OWN,reset-refused-bu2eco1,reset-refused-bu2eco1 test-reset-refused-bu2eco1,^FAIL) \
	$(call BU2_OWN,reset-proofs-bu2eco1,reset-proofs-bu2eco1 test-reset-proofs-bu2eco1,no proof) \
	$(call BU2_OWN,test-views-checks-bu2eco1,test-views-checks-bu2eco1,FAIL) \
	$(call BU2_OWN,clock-slew-bu2eco1,bu2-test-clock-slew bu2-clock-slew CLOCK_TREE_LAYOUT=$(abspath $(BU2E_FINAL)) \
		CLOCK_SLEW_SDC=$(abspath $(BU2E_RESULTS))/6_1_fill.sdc CLOCK_TREE_DIR=$(abspath $(BU2E_CHECKS))/clock_trees,^FAIL clock slew: [0-9]* pins over the limit at slow func. slow shift. typical func. typical shift. fast func and fast shift. 0 reports missing or unparsed. worst 0.7[0-9]* ns) \
	exit $$status
