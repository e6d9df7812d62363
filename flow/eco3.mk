# Functional ECO on release 1.2: the APB bridge waits for the core's reset level after an APB reset
# The including Makefile gives release 1.1's patched copy (flow/eco.mk) and release 1.2's layout
# (flow/eco2.mk).

ECO3_PATCH := eco/apb_settle.patch
ECO3_DIR := $(BUILD)/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_DESIGN := $(ECO3_DIR)/design.json
ECO3_SOURCE_CONTENT := $(call content_stamp,eco3_source,$(ECO_PATCH) $(ECO3_PATCH) $(ECO_INPUTS) scripts/eco_design.py)

.PHONY: eco3-source eco3-synth

# Release 1.1's patch and this one, in that order, on a copy of the released sources
eco3-source: $(ECO3_DESIGN)

$(ECO3_DESIGN): $(ECO3_SOURCE_CONTENT)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb model tests design.json $(ECO3_SRC)/
	patch -p1 --no-backup-if-mismatch --forward -d $(ECO3_SRC) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch --forward -d $(ECO3_SRC) < $(ECO3_PATCH)
	! find $(ECO3_SRC) -name '*.rej' -o -name '*.orig' | grep .
	python3 scripts/eco_design.py $(ECO3_SRC) $@

# Synthesis of the patched RTL, with the release's script and settings
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth
ECO3_SYNTH_NETLIST := $(ECO3_SYNTH_DIR)/$(TOP).v
ECO3_RTL_FILES = $(sort $(wildcard $(ECO3_SRC)/rtl/*.sv))

eco3-synth: $(ECO3_SYNTH_NETLIST)

$(ECO3_SYNTH_NETLIST): $(ECO3_DESIGN) $(SYNTH_INPUTS)
	rm -rf $(ECO3_SYNTH_DIR)
	$(call synthesize,$(ECO3_SYNTH_DIR),$(TOP),$(SYNTH_SDC),$(SYNTH_PARAMETERS),$(ECO3_RTL_FILES))
	$(call tool_versions,$(ECO3_SYNTH_DIR))
	python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved_cells.txt $@
	python3 scripts/cell_counts.py $@ --rules $(CELLS_DIR)/cell_rules.tsv | tee $(ECO3_SYNTH_DIR)/cell_counts.txt

# ECO stage on the routed release 1.2, saved as the fill stage of its own flow variant, whose final
# report and GDS the stock flow then writes. The stage's own count holds the new logic, flops and hold
# cells to 20 and all added cells, fill put back included, to 60.
ECO3_THREADS ?= 8
ECO3_MAX_LOGIC := 20
ECO3_MAX_ADDED := 60
ECO3_VARIANT := eco3
ECO3_RESULTS = $(FLOW_WORK)/results/sky130hd/hongze_caf/$(ECO3_VARIANT)
ECO3_LAYOUT_DIR = $(ECO3_DIR)/layout
ECO3_REPORT = $(ECO3_LAYOUT_DIR)/eco3_report.txt
ECO3_FILL = $(ECO3_RESULTS)/6_1_fill.odb
ECO3_FINAL = $(ECO3_RESULTS)/6_final.odb
ECO3_GDS = $(ECO3_RESULTS)/6_final.gds
ECO3_FINAL_DEF = $(ECO3_RESULTS)/6_final.def
ECO3_STAGE_CONTENT := $(call content_stamp,eco3_stage,flow/eco_apb_settle.tcl constraints/hongze_caf.sdc)

.PHONY: eco3-layout eco3

$(ECO3_FILL): $(ECO2_FINAL) $(ECO3_STAGE_CONTENT)
	rm -rf $(ECO3_RESULTS) $(ECO3_LAYOUT_DIR)
	mkdir -p $(ECO3_RESULTS) $(ECO3_LAYOUT_DIR)
	ECO_START=$(ECO2_FINAL) ECO_OUT=$(ECO3_LAYOUT_DIR)/eco3.odb ECO_DIR=$(ECO3_LAYOUT_DIR) \
		ECO_REPORT=$(ECO3_REPORT) ECO_THREADS=$(ECO3_THREADS) VIEWS_DIR=$(VIEWS_DIR) \
		CAF_SDC=constraints/hongze_caf.sdc $(PNR_RUN) flow/eco_apb_settle.tcl > $(ECO3_LAYOUT_DIR)/eco3.log 2>&1 \
		|| { tail -20 $(ECO3_LAYOUT_DIR)/eco3.log; exit 1; }
	grep -E "^(chain|synchronizer|placed|hold|endpoint|nets routed|cells added|logic cells removed|fill removed)" $(ECO3_REPORT)
	logic=$$(sed -n 's/^cells added: \([0-9]*\) logic.*/\1/p' $(ECO3_REPORT)); \
		fill=$$(sed -n 's/^cells added: [0-9]* logic, flops and hold cells, \([0-9]*\) fill$$/\1/p' $(ECO3_REPORT)); \
		test -n "$$logic" && test -n "$$fill" && test $$logic -le $(ECO3_MAX_LOGIC) \
			&& test $$((logic + fill)) -le $(ECO3_MAX_ADDED) \
		|| { echo "ECO: '$$logic' logic cells and '$$fill' fill, over $(ECO3_MAX_LOGIC) or $(ECO3_MAX_ADDED) in all"; exit 1; }
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	cp $(ECO3_LAYOUT_DIR)/eco3.odb $@

$(ECO3_FINAL): $(ECO3_FILL)
	$(STOCK_FLOW) FLOW_VARIANT=$(ECO3_VARIANT) do-6_report || { rm -f $@; exit 1; }

$(ECO3_GDS): $(ECO3_FINAL) $(GDS_PINS_CONTENT)
	$(STOCK_FLOW) FLOW_VARIANT=$(ECO3_VARIANT) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $@ --top hongze_caf || { rm -f $@; exit 1; }

eco3-layout: $(ECO3_FINAL) $(ECO3_GDS)

eco3: eco3-source eco3-synth eco2 eco3-layout

# Hand-off views of release 1.3 beside those of the other releases; the LEF abstract must equal
# release 1.2's.
ECO3_HANDOFF = $(BUILD)/handoff_eco3

.PHONY: eco3-views

views: eco3-views

eco3-views: eco2-views $(ECO3_FINAL) $(ECO3_GDS)
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(ECO3_HANDOFF) HANDOFF_RESULTS=$(abspath $(ECO3_RESULTS))
	cmp $(ECO2_HANDOFF)/hongze_caf.lef $(ECO3_HANDOFF)/hongze_caf.lef
	@echo "LEF abstract of release 1.3 equals release 1.2's"

# Slack at the endpoints that the ECO feeds or rewires, release 1.2 against release 1.3, at slow and
# fast in both modes, on the flow's parasitics of each layout
ECO3_PATHS = $(ECO3_DIR)/paths
ECO3_ENDPOINTS := flow/eco3_endpoints.txt

.PHONY: eco3-paths

eco3-paths: $(ECO3_FINAL)
	mkdir -p $(ECO3_PATHS)
	for corner in slow fast; do for mode in func shift; do \
		ECO_PATH_ENDPOINTS=$(ECO3_ENDPOINTS) $(call eco_paths,$(ECO2_FINAL),$(ECO2_RESULTS)/6_final.spef,$$corner,$$mode,$(ECO3_PATHS)/release_$${corner}_$$mode.txt); \
		ECO_PATH_ENDPOINTS=$(ECO3_ENDPOINTS) $(call eco_paths,$(ECO3_FINAL),$(ECO3_RESULTS)/6_final.spef,$$corner,$$mode,$(ECO3_PATHS)/eco3_$${corner}_$$mode.txt); \
	done; done
	grep -h "^endpoint\|^worst" $(ECO3_PATHS)/*.txt

# The supply nets of release 1.3 must be those of release 1.2: the special nets and the via
# definitions of both final DEFs, compared line by line. The bad input moves one met5 stripe of the
# release 1.3 DEF by one micron.
ECO3_CHECKS = $(BUILD)/checks/eco3
supply_sections = awk '/^(VIAS|SPECIALNETS) /{ keep = 1 } keep { print } /^END (VIAS|SPECIALNETS)/{ keep = 0 }' $(1)

.PHONY: check-supply-equal test-check-supply-equal

check-supply-equal:
	mkdir -p $(ECO3_CHECKS)
	$(call supply_sections,$(ECO2_FINAL_DEF)) > $(ECO3_CHECKS)/supply_release_1.2.txt
	$(call supply_sections,$(ECO3_FINAL_DEF)) > $(ECO3_CHECKS)/supply_release_1.3.txt
	grep -q "^SPECIALNETS 2 ;" $(ECO3_CHECKS)/supply_release_1.3.txt
	cmp $(ECO3_CHECKS)/supply_release_1.2.txt $(ECO3_CHECKS)/supply_release_1.3.txt
	@echo "supply nets of release 1.3 equal release 1.2's: $$(wc -l < $(ECO3_CHECKS)/supply_release_1.3.txt) lines"

test-check-supply-equal:
	mkdir -p $(ECO3_CHECKS)
	awk '!done && /^ *NEW met5 1600 \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \)/ { $$8 += 1000; $$11 += 1000; done = 1 } { print }' \
		$(ECO3_FINAL_DEF) > $(ECO3_CHECKS)/moved_stripe.def
	! cmp -s $(ECO3_FINAL_DEF) $(ECO3_CHECKS)/moved_stripe.def
	! $(MAKE) --no-print-directory check-supply-equal ECO3_FINAL_DEF=$(ECO3_CHECKS)/moved_stripe.def \
		ECO3_CHECKS=$(ECO3_CHECKS)/moved_stripe > $(ECO3_CHECKS)/moved_stripe.out 2>&1
	grep "differ" $(ECO3_CHECKS)/moved_stripe.out

# Own checks on the release 1.3 layout, with the patched RTL's synthesis
.PHONY: signoff-own-eco3

signoff-own-eco3:
	$(MAKE) check-cells CHECK_FILES="$(ECO3_SYNTH_NETLIST) $(ECO3_FINAL) $(ECO3_RESULTS)/6_final.gds"
	$(MAKE) check-resets RESET_CHECK_NETLIST=$(ECO3_RESULTS)/6_final.v CHECKS_DIR=$(ECO3_CHECKS)
	$(MAKE) xprop XPROP_NETLIST=$(ECO3_SYNTH_NETLIST) CHECKS_DIR=$(ECO3_CHECKS)
	$(MAKE) scan-shift SCAN_LAYOUT=$(ECO3_FINAL) SCAN_DIR=$(BUILD)/scan/eco3
	$(MAKE) check-capture-flops CAPTURE_DEF=$(ECO3_FINAL_DEF) CHECKS_DIR=$(ECO3_CHECKS)
	$(MAKE) check-sram-drivers SRAM_PIN_LAYOUT=$(ECO3_FINAL) SRAM_PIN_SPEF=$(ECO3_RESULTS)/6_final.spef \
		SRAM_PIN_DIR=$(ECO3_CHECKS)/sram_pins
	$(MAKE) check-capture-hold CAPTURE_HOLD_LAYOUT=$(ECO3_FINAL) CAPTURE_HOLD_DIR=$(ECO3_CHECKS)/capture_hold
	$(MAKE) clock-trees CLOCK_TREE_LAYOUT=$(ECO3_FINAL) CLOCK_TREE_DIR=$(ECO3_CHECKS)/clock_trees
	$(MAKE) power-sources POWER_SOURCES_DEF=$(ECO3_FINAL_DEF) POWER_SOURCES_DIR=$(BUILD)/power_sources/eco3
	$(MAKE) check-current-density CURRENT_DEF=$(ECO3_FINAL_DEF) \
		CURRENT_IR_DIR=$(BUILD)/signoff/hongze_caf_eco3/ir CURRENT_DIR=$(ECO3_CHECKS)/current_density
	$(MAKE) check-supply-equal test-check-supply-equal
