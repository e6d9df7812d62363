# Hand-off views of the final layout and their manifest
# The including Makefile gives BUILD, CELLS_DIR and CELLS_CONTENT, FLOW_RESULTS, VIEWS_DIR, SRAM_KIT and
# FLOORPLAN_DIE (flow/flow.mk), PNR_RUN, SLOW_LIB and SRAM_NAMES (tools/tools.mk), and content_stamp
# (flow/content.mk). The views of an ECO layout are written by a call with HANDOFF and HANDOFF_RESULTS
# set, which leaves the rules of release 1.0's flow results as they are.

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_RESULTS = $(FLOW_RESULTS)
HANDOFF_LAYOUT = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DEF = $(HANDOFF_RESULTS)/6_final.def
HANDOFF_GDS = $(HANDOFF_RESULTS)/6_final.gds
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,hongze_caf.gds hongze_caf.lef hongze_caf_logic.v hongze_caf_physical.v \
	$(foreach corner,$(VIEW_CORNERS),hongze_caf_$(corner).lib hongze_caf_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),hongze_caf_$(mode).sdc) approved_cells.txt approved_cells.py)

.PHONY: handoff-views test-views-checks

# The manifest is written again at every call, with the commit and state of the tree at that time.
VIEWS_MANIFEST = python3 scripts/views_manifest.py --layout $(HANDOFF_LAYOUT) --gds $(HANDOFF_GDS) \
	--cells $(CELLS_DIR)/approved_cells.txt --corners $(VIEW_CORNERS) --modes $(VIEW_MODES)

handoff-views: $(HANDOFF_VIEWS) scripts/views_manifest.py
	$(VIEWS_MANIFEST) --handoff $(HANDOFF) --out $(HANDOFF)/manifest.tsv

$(HANDOFF_WORK):
	mkdir -p $@

# GDS, once each SRAM in it matches the kit's own GDS
GDS_MACROS = $(foreach name,$(SRAM_NAMES),--macro $(name)=$(SRAM_KIT)/gds/$(name).gds)

HANDOFF_GDS_CONTENT := $(call content_stamp,handoff_gds,flow/gds_cells.py)

$(HANDOFF)/hongze_caf.gds: $(HANDOFF_GDS) $(HANDOFF_GDS_CONTENT) | $(HANDOFF_WORK)
	$(PYTHON_EXE) flow/gds_cells.py $< --top hongze_caf $(GDS_MACROS) > $(HANDOFF_WORK)/gds_cells.txt; \
		status=$$?; grep -v "^cell " $(HANDOFF_WORK)/gds_cells.txt; test $$status -eq 0
	cp $< $@

# LEF abstract, checked against the final DEF before it is handed off
TECH_LEF_FLOW = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CHECK_ABSTRACT = python3 scripts/check_abstract.py --def $(HANDOFF_DEF) --die $(FLOORPLAN_DIE)
ABSTRACT_CONTENT := $(call content_stamp,abstract,flow/abstract.tcl flow/abstract_lef.py scripts/check_abstract.py)

$(HANDOFF)/hongze_caf.lef: $(HANDOFF_LAYOUT) $(HANDOFF_DEF) $(ABSTRACT_CONTENT) | $(HANDOFF_WORK)
	LAYOUT_IN=$< VIEW_OUT=$(HANDOFF_WORK) $(PNR_RUN) flow/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	python3 flow/abstract_lef.py --lef $(HANDOFF_WORK)/hongze_caf_occupied.lef --keepout $(HANDOFF_WORK)/keepout.txt \
		--tech $(TECH_LEF_FLOW) --out $(HANDOFF_WORK)/hongze_caf.lef
	$(CHECK_ABSTRACT) --lef $(HANDOFF_WORK)/hongze_caf.lef > $(HANDOFF_WORK)/abstract_check.txt; \
		status=$$?; grep -E "^(FAIL|abstract check)" $(HANDOFF_WORK)/abstract_check.txt; test $$status -eq 0
	cp $(HANDOFF_WORK)/hongze_caf.lef $@

# Netlists with and without the physical-only cells
HANDOFF_NETLISTS_CONTENT := $(call content_stamp,handoff_netlists,flow/handoff_netlists.tcl)

$(HANDOFF)/hongze_caf_logic.v $(HANDOFF)/hongze_caf_physical.v &: $(HANDOFF_LAYOUT) $(HANDOFF_NETLISTS_CONTENT) \
		| $(HANDOFF_WORK)
	LAYOUT_IN=$< VIEW_OUT=$(HANDOFF) $(PNR_RUN) flow/handoff_netlists.tcl > $(HANDOFF_WORK)/netlists.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/netlists.log; rm -f $(HANDOFF)/hongze_caf_logic.v $(HANDOFF)/hongze_caf_physical.v; exit 1; }

# Timing model and parasitics, one corner a session
VIEW_SDC = $(HANDOFF_WORK)/hongze_caf_views.sdc
VIEW_SDC_CONTENT := $(call content_stamp,view_sdc,constraints/hongze_caf.sdc)
TIMING_VIEWS_CONTENT := $(call content_stamp,timing_views,flow/views.tcl)

$(VIEW_SDC): $(VIEW_SDC_CONTENT) | $(HANDOFF_WORK)
	grep -v "^set_driving_cell" constraints/hongze_caf.sdc > $@

$(HANDOFF)/hongze_caf_%.lib $(HANDOFF)/hongze_caf_%.spef: $(HANDOFF_LAYOUT) $(TIMING_VIEWS_CONTENT) $(VIEW_SDC)
	LAYOUT_IN=$< VIEW_OUT=$(HANDOFF) VIEW_CORNER=$* VIEW_SDC=$(VIEW_SDC) VIEWS_DIR=$(VIEWS_DIR) \
		$(PNR_RUN) flow/views.tcl > $(HANDOFF_WORK)/views_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/views_$*.log; rm -f $(HANDOFF)/hongze_caf_$*.lib $(HANDOFF)/hongze_caf_$*.spef; exit 1; }
	grep "^worst slack" $(HANDOFF_WORK)/views_$*.log

# Constraints of each mode
MODE_SDC_CONTENT := $(call content_stamp,mode_sdc,flow/mode_sdc.tcl constraints/hongze_caf.sdc)

$(HANDOFF)/hongze_caf_%.sdc: $(HANDOFF_LAYOUT) $(MODE_SDC_CONTENT) | $(HANDOFF_WORK)
	LAYOUT_IN=$< VIEW_OUT=$(HANDOFF) VIEW_MODE=$* CAF_SDC=constraints/hongze_caf.sdc \
		VIEW_LIBS="$(SLOW_LIB) $(wildcard $(VIEWS_DIR)/*.lib)" $(PNR_RUN) flow/mode_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@; exit 1; }

# Approved cells and the script that derives them from the kit
$(HANDOFF)/approved_cells.txt: $(CELLS_DIR)/approved_cells.txt $(CELLS_CONTENT) | $(HANDOFF_WORK)
	cp $< $@

$(HANDOFF)/approved_cells.py: $(CELLS_CONTENT) | $(HANDOFF_WORK)
	cp scripts/approved_cells.py $@

# Bad inputs: the abstract with an obstruction added inside the keep-out, and with the first met4
# obstruction taken out; a GDS whose SRAM cell is empty, as a merge without the macro's GDS leaves it;
# a hand-off folder without the fast timing model and with an empty func SDC.
BAD_HANDOFF = $(HANDOFF_WORK)/bad_handoff

test-views-checks: $(HANDOFF_VIEWS) scripts/views_manifest.py
	awk '{ print } /^    LAYER met2 ;$$/ && !done { print "     RECT  2400 1600 2410 1610 ;"; done = 1 }' $(HANDOFF)/hongze_caf.lef \
		> $(HANDOFF_WORK)/keepout_obstructed.lef
	! $(CHECK_ABSTRACT) --lef $(HANDOFF_WORK)/keepout_obstructed.lef > $(HANDOFF_WORK)/keepout_obstructed.txt
	grep "^FAIL" $(HANDOFF_WORK)/keepout_obstructed.txt
	grep -q "^FAIL no obstruction on met1 to met4 in the keep-out: 1 found: met2 (2400.000 1600.000" \
		$(HANDOFF_WORK)/keepout_obstructed.txt
	awk '/^    LAYER / { layer = $$2 } layer == "met4" && /RECT/ && !done { done = 1; next } { print }' $(HANDOFF)/hongze_caf.lef \
		> $(HANDOFF_WORK)/met4_open.lef
	! $(CHECK_ABSTRACT) --lef $(HANDOFF_WORK)/met4_open.lef > $(HANDOFF_WORK)/met4_open.txt
	grep "^FAIL" $(HANDOFF_WORK)/met4_open.txt
	grep -q "^FAIL met4 obstructed outside the keep-out: .* um2 open" $(HANDOFF_WORK)/met4_open.txt
	$(PYTHON_EXE) -c 'import klayout.db as db; layout = db.Layout(); top = layout.create_cell("hongze_caf"); \
		macro = layout.create_cell("$(lastword $(SRAM_NAMES))"); top.insert(db.CellInstArray(macro.cell_index(), db.Trans())); \
		layout.write("$(HANDOFF_WORK)/empty_macro.gds")'
	! $(PYTHON_EXE) flow/gds_cells.py $(HANDOFF_WORK)/empty_macro.gds --top hongze_caf \
		--macro $(lastword $(SRAM_NAMES))=$(SRAM_KIT)/gds/$(lastword $(SRAM_NAMES)).gds > $(HANDOFF_WORK)/empty_macro.txt
	grep -E "^(FAIL|gds cells)" $(HANDOFF_WORK)/empty_macro.txt
	grep -q "^FAIL $(lastword $(SRAM_NAMES)): .* cells differ" $(HANDOFF_WORK)/empty_macro.txt
	rm -rf $(BAD_HANDOFF)
	mkdir -p $(BAD_HANDOFF)
	ln -s $(abspath $(filter-out %_fast.lib %_func.sdc,$(HANDOFF_VIEWS))) $(BAD_HANDOFF)
	touch $(BAD_HANDOFF)/hongze_caf_func.sdc
	! $(VIEWS_MANIFEST) --handoff $(BAD_HANDOFF) --out $(BAD_HANDOFF)/manifest.tsv > $(HANDOFF_WORK)/bad_handoff.txt
	grep -E "^(FAIL|views manifest)" $(HANDOFF_WORK)/bad_handoff.txt
	grep -q "^FAIL hongze_caf_fast.lib missing" $(HANDOFF_WORK)/bad_handoff.txt
	grep -q "^FAIL hongze_caf_func.sdc empty" $(HANDOFF_WORK)/bad_handoff.txt
	test ! -e $(BAD_HANDOFF)/manifest.tsv
