# Metal-only ECO on release 1.1: two via4 cuts and a met5 patch at every macro supply crossing
# The including Makefile gives the release 1.1 layout (ECO_RESULTS, ECO_FINAL, ECO_GDS, flow/eco.mk).

ECO2_DIR := $(BUILD)/eco2
ECO2_VARIANT := eco2
ECO2_RESULTS = $(FLOW_WORK)/results/sky130hd/hongze_caf/$(ECO2_VARIANT)
ECO2_LAYOUT_DIR = $(ECO2_DIR)/layout
ECO2_REPORT = $(ECO2_LAYOUT_DIR)/eco2_report.txt
ECO2_FILL = $(ECO2_RESULTS)/6_1_fill.odb
ECO2_FINAL = $(ECO2_RESULTS)/6_final.odb
ECO2_GDS = $(ECO2_RESULTS)/6_final.gds
ECO2_FINAL_DEF = $(ECO2_RESULTS)/6_final.def
ECO2_STAGE_CONTENT := $(call content_stamp,eco2_stage,flow/eco_supply_vias.tcl)

.PHONY: eco2-layout eco2

# The stage's database is saved as the fill stage of its own flow variant, whose final report and
# GDS the stock flow then writes.
$(ECO2_FILL): $(ECO_FINAL) $(ECO2_STAGE_CONTENT)
	rm -rf $(ECO2_RESULTS) $(ECO2_LAYOUT_DIR)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LAYOUT_DIR)
	ECO_START=$(ECO_FINAL) ECO_OUT=$(ECO2_LAYOUT_DIR)/eco2.odb ECO_REPORT=$(ECO2_REPORT) \
		$(PNR_RUN) flow/eco_supply_vias.tcl > $(ECO2_LAYOUT_DIR)/eco2.log 2>&1 \
		|| { tail -20 $(ECO2_LAYOUT_DIR)/eco2.log; exit 1; }
	grep -v "^crossing " $(ECO2_REPORT)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO2_LAYOUT_DIR)/eco2.odb $@

$(ECO2_FINAL): $(ECO2_FILL)
	$(STOCK_FLOW) FLOW_VARIANT=$(ECO2_VARIANT) do-6_report || { rm -f $@; exit 1; }

$(ECO2_GDS): $(ECO2_FINAL) $(GDS_PINS_CONTENT)
	$(STOCK_FLOW) FLOW_VARIANT=$(ECO2_VARIANT) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $@ --top hongze_caf || { rm -f $@; exit 1; }

eco2-layout: $(ECO2_FINAL) $(ECO2_GDS)

eco2: eco eco2-layout

# Hand-off views of release 1.2 beside those of releases 1.0 and 1.1. The abstract may differ from
# release 1.1's only by one met5 rectangle on a supply pin for each patch that the stage lists.
ECO2_HANDOFF = $(BUILD)/handoff_eco2
COMPARE_ABSTRACT = python3 scripts/compare_abstract.py --before $(ECO_HANDOFF)/hongze_caf.lef --report $(ECO2_REPORT)

.PHONY: views eco2-views test-abstract-compare

views: eco2-views

eco2-views: eco-views $(ECO2_FINAL) $(ECO2_GDS)
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(ECO2_HANDOFF) HANDOFF_RESULTS=$(abspath $(ECO2_RESULTS))
	$(COMPARE_ABSTRACT) --after $(ECO2_HANDOFF)/hongze_caf.lef

# Bad inputs: the release 1.2 abstract without one patch, and with a signal pin moved by a track
test-abstract-compare: eco2-views
	awk -f tests/abstract/drop_patch.awk $(ECO2_HANDOFF)/hongze_caf.lef > $(ECO2_HANDOFF)/work/drop_patch.lef
	! $(COMPARE_ABSTRACT) --after $(ECO2_HANDOFF)/work/drop_patch.lef > $(ECO2_HANDOFF)/work/drop_patch.txt
	grep "^FAIL" $(ECO2_HANDOFF)/work/drop_patch.txt
	grep -q "^FAIL VDD: patch .* is missing from the abstract" $(ECO2_HANDOFF)/work/drop_patch.txt
	awk -f tests/abstract/shift_pin.awk $(ECO2_HANDOFF)/hongze_caf.lef > $(ECO2_HANDOFF)/work/shift_pin.lef
	! $(COMPARE_ABSTRACT) --after $(ECO2_HANDOFF)/work/shift_pin.lef > $(ECO2_HANDOFF)/work/shift_pin.txt
	grep "^FAIL" $(ECO2_HANDOFF)/work/shift_pin.txt
	grep -q "^FAIL outside the supply rectangles, line [0-9]* of the earlier abstract 'RECT" $(ECO2_HANDOFF)/work/shift_pin.txt

# Close-up of u_capture_a0's west edge around the VSS strap at y 378.08 um, before and after
# (doc/eco2_closeup.png is a copy)
ECO2_PICTURE_WINDOW := 46 362 62 394

.PHONY: eco2-picture

eco2-picture: $(ECO_GDS) $(ECO2_GDS)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/closeup_png.py --before $(ECO_GDS) \
		--after $(ECO2_GDS) --window $(ECO2_PICTURE_WINDOW) --titles "release 1.1" "release 1.2" \
		--out $(ECO2_DIR)/closeup.png

# Own checks on the release 1.2 layout, with the supply nets held to release 1.1's but for the listed
# vias and patches. The synthesis and RTL are release 1.1's.
ECO2_CHECKS = $(BUILD)/checks/eco2

.PHONY: signoff-own-eco2

signoff-own-eco2:
	$(MAKE) check-cells CHECK_FILES="$(ECO2_FINAL) $(ECO2_RESULTS)/6_final.gds"
	$(MAKE) check-resets RESET_CHECK_NETLIST=$(ECO2_RESULTS)/6_final.v CHECKS_DIR=$(ECO2_CHECKS)
	$(MAKE) scan-shift SCAN_LAYOUT=$(ECO2_FINAL) SCAN_DIR=$(BUILD)/scan/eco2
	$(MAKE) check-capture-flops CAPTURE_DEF=$(ECO2_FINAL_DEF) CHECKS_DIR=$(ECO2_CHECKS)
	$(MAKE) check-sram-drivers SRAM_PIN_LAYOUT=$(ECO2_FINAL) SRAM_PIN_SPEF=$(ECO2_RESULTS)/6_final.spef \
		SRAM_PIN_DIR=$(ECO2_CHECKS)/sram_pins
	$(MAKE) check-capture-hold CAPTURE_HOLD_LAYOUT=$(ECO2_FINAL) CAPTURE_HOLD_DIR=$(ECO2_CHECKS)/capture_hold
	$(MAKE) clock-trees CLOCK_TREE_LAYOUT=$(ECO2_FINAL) CLOCK_TREE_DIR=$(ECO2_CHECKS)/clock_trees
	$(MAKE) power-sources test-power-sources POWER_SOURCES_DEF=$(ECO2_FINAL_DEF) \
		POWER_SOURCES_DIR=$(BUILD)/power_sources/eco2
	$(MAKE) check-current-density test-current-density CURRENT_DEF=$(ECO2_FINAL_DEF) \
		CURRENT_IR_DIR=$(BUILD)/signoff/hongze_caf_eco2/ir CURRENT_DIR=$(ECO2_CHECKS)/current_density
	$(MAKE) check-supply-eco test-check-supply-eco
	$(MAKE) test-abstract-compare
