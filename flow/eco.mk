# Functional ECO on release 1.0: the search-idle event and the revision field

ECO_PATCH := eco/search_idle.patch
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_INPUTS := $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' -not -path '*/obj_dir/*') design.json
ECO_SOURCE_CONTENT := $(call content_stamp,eco_source,$(ECO_PATCH) $(ECO_INPUTS) scripts/eco_design.py)

.PHONY: eco-source

# patched copy of the released sources
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_SOURCE_CONTENT)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SRC) < $(ECO_PATCH)
	! find $(ECO_SRC) -name '*.rej' | grep .
	python3 scripts/eco_design.py $(ECO_SRC) $@

# synthesis of the patched RTL, with the release's script and settings
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) $(SYNTH_INPUTS)
	rm -rf $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR),$(TOP),$(SYNTH_SDC),$(SYNTH_PARAMETERS),$(ECO_RTL_FILES))
	$(call tool_versions,$(ECO_SYNTH_DIR))
	python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved_cells.txt $@
	python3 scripts/cell_counts.py $@ --rules $(CELLS_DIR)/cell_rules.tsv | tee $(ECO_SYNTH_DIR)/cell_counts.txt

# ECO stage on the routed release: the patch, placed into filler runs and routed incrementally, saved as
# the fill stage of its own flow variant, whose final report and GDS the stock flow then writes
ECO_THREADS ?= 8
ECO_MAX_CELLS := 60
ECO_VARIANT := eco
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/hongze_caf/$(ECO_VARIANT)
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_FILL = $(ECO_RESULTS)/6_1_fill.odb
ECO_FINAL = $(ECO_RESULTS)/6_final.odb
ECO_GDS = $(ECO_RESULTS)/6_final.gds
ECO_STAGE_CONTENT := $(call content_stamp,eco_stage,flow/eco_search_idle.tcl constraints/hongze_caf.sdc)

.PHONY: eco-layout eco

$(ECO_FILL): $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_STAGE_CONTENT)
	rm -rf $(ECO_RESULTS) $(ECO_LAYOUT_DIR)
	mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT_DIR)
	ECO_START=$(FLOW_RESULTS)/6_final.odb ECO_OUT=$(ECO_LAYOUT_DIR)/eco.odb ECO_DIR=$(ECO_LAYOUT_DIR) \
		ECO_REPORT=$(ECO_LAYOUT_DIR)/eco_report.txt ECO_THREADS=$(ECO_THREADS) VIEWS_DIR=$(VIEWS_DIR) \
		CAF_SDC=constraints/hongze_caf.sdc $(PNR_RUN) flow/eco_search_idle.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	grep -E "^(chain|next state|placed|endpoint|nets routed|cells added|fill removed)" $(ECO_LAYOUT_DIR)/eco_report.txt
	added=$$(sed -n 's/^cells added: \([0-9]*\) logic.*/\1/p' $(ECO_LAYOUT_DIR)/eco_report.txt); \
		test -n "$$added" && test $$added -le $(ECO_MAX_CELLS) \
		|| { echo "ECO: '$$added' logic cells, flops and hold cells, over $(ECO_MAX_CELLS)"; exit 1; }
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_LAYOUT_DIR)/eco.odb $@

# Final report and GDS as in release 1.0's flow
$(ECO_FINAL): $(ECO_FILL)
	$(STOCK_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report || { rm -f $@; exit 1; }

$(ECO_GDS): $(ECO_FINAL) $(GDS_PINS_CONTENT)
	$(STOCK_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $@ --top hongze_caf || { rm -f $@; exit 1; }

eco-layout: $(ECO_FINAL) $(ECO_GDS)

eco: eco-source eco-synth eco-layout

# Hand-off views of the ECO layout beside those of release 1.0; the LEF abstract must not change.
ECO_HANDOFF = $(BUILD)/handoff_eco

.PHONY: eco-views signoff-own-eco

eco-views: handoff-views $(ECO_FINAL) $(ECO_GDS)
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(ECO_HANDOFF) HANDOFF_RESULTS=$(abspath $(ECO_RESULTS))
	cmp $(HANDOFF)/hongze_caf.lef $(ECO_HANDOFF)/hongze_caf.lef
	@echo "LEF abstract of the ECO equals release 1.0's"

# Own checks on the ECO layout
ECO_CHECKS = $(BUILD)/checks/eco
ECO_FINAL_DEF = $(ECO_RESULTS)/6_final.def

signoff-own-eco:
	$(MAKE) check-cells CHECK_FILES="$(ECO_SYNTH_NETLIST) $(ECO_FINAL) $(ECO_RESULTS)/6_final.gds"
	$(MAKE) check-resets RESET_CHECK_NETLIST=$(ECO_RESULTS)/6_final.v CHECKS_DIR=$(ECO_CHECKS)
	$(MAKE) xprop XPROP_NETLIST=$(ECO_SYNTH_NETLIST) CHECKS_DIR=$(ECO_CHECKS)
	$(MAKE) scan-shift SCAN_LAYOUT=$(ECO_FINAL) SCAN_DIR=$(BUILD)/scan/eco
	$(MAKE) check-capture-flops CAPTURE_DEF=$(ECO_FINAL_DEF) CHECKS_DIR=$(ECO_CHECKS)
	$(MAKE) check-sram-drivers SRAM_PIN_LAYOUT=$(ECO_FINAL) SRAM_PIN_SPEF=$(ECO_RESULTS)/6_final.spef \
		SRAM_PIN_DIR=$(ECO_CHECKS)/sram_pins
	$(MAKE) check-capture-hold CAPTURE_HOLD_LAYOUT=$(ECO_FINAL) CAPTURE_HOLD_DIR=$(ECO_CHECKS)/capture_hold
	$(MAKE) clock-trees CLOCK_TREE_LAYOUT=$(ECO_FINAL) CLOCK_TREE_DIR=$(ECO_CHECKS)/clock_trees
	$(MAKE) power-sources POWER_SOURCES_DEF=$(ECO_FINAL_DEF) POWER_SOURCES_DIR=$(BUILD)/power_sources/eco
	$(call own_check,check-current-density-eco,check-current-density CURRENT_DEF=$(ECO_FINAL_DEF) \
		CURRENT_IR_DIR=$(BUILD)/signoff/hongze_caf_eco1/ir CURRENT_DIR=$(ECO_CHECKS)/current_density,$(CURRENT_OPEN))

# Slack at the endpoints that the ECO feeds, before (release 1.0) and after, at slow and fast in both modes
ECO_PATHS = $(ECO_DIR)/paths
eco_paths = LAYOUT_IN=$(1) SPEF_IN=$(2) ECO_PATH_CORNER=$(3) ECO_PATH_MODE=$(4) CAF_SDC=constraints/hongze_caf.sdc \
	VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN) flow/report_eco_paths.tcl > $(5) 2>&1 || { tail -5 $(5); exit 1; }

.PHONY: eco-paths

eco-paths: $(ECO_FINAL)
	mkdir -p $(ECO_PATHS)
	for corner in slow fast; do for mode in func shift; do \
		$(call eco_paths,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.spef,$$corner,$$mode,$(ECO_PATHS)/release_$${corner}_$$mode.txt); \
		$(call eco_paths,$(ECO_FINAL),$(ECO_RESULTS)/6_final.spef,$$corner,$$mode,$(ECO_PATHS)/eco_$${corner}_$$mode.txt); \
	done; done
	grep -h "^endpoint\|^worst" $(ECO_PATHS)/*.txt
