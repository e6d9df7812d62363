# Layout flow: floorplan scripts, SRAM views, the stock flow from placement to GDS, hand-off views and reports
# The including Makefile gives PNR_FLOW_VARS (the place-and-route tool for the stock flow)
# and PNR_RUN (a command that runs one Tcl script in it), from tools/tools.mk, and content_stamp
# (flow/content.mk).

FLOW_BUILD ?= build/flow
SYNTH_NETLIST ?= build/synth/hongze_caf.v
CELL_LIST_DIR ?= build/cells
FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
VIEWS_DIR = $(FLOW_BUILD)/views
FLOW_WORK = $(FLOW_BUILD)/work
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/hongze_caf/base
FLOW_THREADS ?= 8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# The stock flow takes the copied netlist for new, and redoes every stage, unless it is told that
# the copy is old. It would also redo global routing on a new date of the route hook, and its
# netlist copy on one of the SDC, so these are called old too. Their content is followed by the
# stamps below, which remove the results that a change makes stale.
SYNTH_COPIES = $(foreach file,1_2_yosys.v 1_2_yosys.sdc,$(wildcard $(abspath $(FLOW_RESULTS))/$(file)))
STOCK_FLOW_SOURCES = flow/global_route.tcl constraints/hongze_caf.sdc
# A derivative gives its own design configuration, which includes this one, and its own floorplan
# script and sources (flow/bu2.mk).
FLOW_CONFIG ?= flow/config.mk
FLOW_EXTRA_SOURCES ?=
FLOW_CTS_EXTRA_SOURCES ?=
FLOORPLAN_SCRIPT ?= scripts/floorplan.py
FLOORPLAN_SOURCES ?= scripts/floorplan.py
FLOORPLAN_ARGS ?=
FLOORPLAN_SETTINGS ?=
STOCK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) \
	SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) CELL_LIST_DIR=$(abspath $(CELL_LIST_DIR)) \
	FLOORPLAN_DIR=$(abspath $(FLOORPLAN_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	NUM_CORES=$(FLOW_THREADS) $(PNR_FLOW_VARS) \
	$(foreach file,$(SYNTH_COPIES) $(abspath $(STOCK_FLOW_SOURCES)),-o $(file))

PLACE_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
ROUTE_STAGES = 4_1_cts 5_1_grt 5_2_route

.PHONY: floorplan-scripts sram-views place place-defs place-report check-floorplan test-check-floorplan

sram-views: $(VIEWS_DIR)/views.done
SRAM_VIEWS_CONTENT := $(call content_stamp,sram_views,flow/sram_views.py)
$(VIEWS_DIR)/views.done: $(SRAM_VIEWS_CONTENT)
	python3 flow/sram_views.py --kit $(SRAM_KIT) --out $(VIEWS_DIR)
	touch $@

# The outline fixed at RTL freeze (WIDTH HEIGHT in um), derived then from 45% utilization of the
# synthesized cells and macros on a 1.4 : 1 rectangle.
FLOORPLAN_DIE ?= 2721.82 1944.80

floorplan-scripts: $(FLOORPLAN_DIR)/floorplan.mk
FLOORPLAN_CONTENT := $(call content_stamp,floorplan,$(FLOORPLAN_SOURCES),$(FLOORPLAN_SETTINGS))
$(FLOORPLAN_DIR)/floorplan.mk: $(FLOORPLAN_CONTENT) $(SYNTH_NETLIST)
	python3 $(FLOORPLAN_SCRIPT) --netlist $(SYNTH_NETLIST) \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		--lef $(SRAM_KIT)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
		--lef $(SRAM_KIT)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		$(if $(FLOORPLAN_DIE),--die $(FLOORPLAN_DIE)) $(FLOORPLAN_ARGS) --out $(FLOORPLAN_DIR)

# The stock flow tracks few of its hook scripts. A change of the inputs up to placement starts it
# afresh, and a change of a later hook removes the results from its stage on.
CTS_HOOKS = flow/pre_cts.tcl flow/post_cts.tcl flow/capture_clock.tcl $(FLOW_CTS_EXTRA_SOURCES)
ROUTE_HOOKS = flow/global_route.tcl flow/antennas.tcl
PLACE_HOOKS = $(addprefix flow/,dont_use.tcl scan_replace.tcl capture_flops.tcl site_search.tcl \
	sram_pin_inverters.tcl scan_stitch.tcl tie_padding.tcl)
FLOW_INPUTS_CONTENT := $(call content_stamp,flow_inputs,$(PLACE_HOOKS) flow/config.mk constraints/hongze_caf.sdc \
	$(FLOW_EXTRA_SOURCES))
CTS_HOOKS_CONTENT := $(call content_stamp,cts_hooks,$(CTS_HOOKS))
ROUTE_HOOKS_CONTENT := $(call content_stamp,route_hooks,$(ROUTE_HOOKS))
FLOW_INPUTS = $(FLOORPLAN_DIR)/floorplan.mk $(VIEWS_DIR)/views.done $(CELL_LIST_DIR)/dont_use.txt \
	$(FLOW_INPUTS_CONTENT)
$(FLOW_WORK)/inputs.stamp: $(FLOW_INPUTS)
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_WORK)
	touch $@ $(FLOW_WORK)/cts.stamp $(FLOW_WORK)/route.stamp

$(FLOW_WORK)/cts.stamp: $(CTS_HOOKS_CONTENT) | $(FLOW_WORK)/inputs.stamp
	rm -f $(foreach stage,4 5 6,$(FLOW_RESULTS)/$(stage)_*)
	touch $@ $(FLOW_WORK)/route.stamp

$(FLOW_WORK)/route.stamp: $(ROUTE_HOOKS_CONTENT) | $(FLOW_WORK)/cts.stamp
	rm -f $(foreach stage,5 6,$(FLOW_RESULTS)/$(stage)_*)
	touch $@

FLOW_STAMPS = $(FLOW_WORK)/inputs.stamp $(FLOW_WORK)/cts.stamp $(FLOW_WORK)/route.stamp

# Each phase of the stock flow is called only when its result is older than what it is made from,
# since the stock flow, once called, merges the GDS again whatever the dates.
place: place-defs place-report

$(FLOW_RESULTS)/3_place.odb: $(FLOW_WORK)/inputs.stamp
	$(STOCK_FLOW) place

# Any other step of the stock flow, such as flow-cts or flow-grt, called whatever the dates
flow-%: $(FLOW_STAMPS)
	$(STOCK_FLOW) $*

# DEF of each stage up to the fill cells, after the phase of the stock flow that makes its database.
# The final DEF of a release is never written here and stays the stock flow's own: a DEF written again
# from the database gains routing obstructions on met1 to met4 over the keep-out, which the released
# DEF does not hold.
WRITE_DEF_CONTENT := $(call content_stamp,write_def,flow/write_def.tcl)
PLACE_DEFS = $(foreach stage,$(PLACE_STAGES),$(FLOW_RESULTS)/$(stage).def)
ROUTE_DEFS = $(foreach stage,$(ROUTE_STAGES),$(FLOW_RESULTS)/$(stage).def)
STAGE_DEFS = $(PLACE_DEFS) $(ROUTE_DEFS) $(FLOW_RESULTS)/5_3_fillcell.def

place-defs: $(PLACE_DEFS)
$(PLACE_DEFS): $(FLOW_RESULTS)/3_place.odb
$(ROUTE_DEFS): $(FLOW_RESULTS)/5_2_route.odb
$(FLOW_RESULTS)/5_3_fillcell.def: $(FLOW_RESULTS)/6_final.odb
$(STAGE_DEFS): $(FLOW_RESULTS)/%.def: $(WRITE_DEF_CONTENT)
	LAYOUT_IN=$(FLOW_RESULTS)/$*.odb DEF_OUT=$@ $(PNR_RUN) flow/write_def.tcl

place-report: $(FLOW_BUILD)/reports/place_timing.txt
PLACE_REPORT_CONTENT := $(call content_stamp,place_report,constraints/hongze_caf.sdc flow/report_timing.tcl)
$(FLOW_BUILD)/reports/place_timing.txt: $(FLOW_RESULTS)/3_place.odb $(PLACE_REPORT_CONTENT)
	mkdir -p $(dir $@)
	LAYOUT_IN=$< CAF_SDC=constraints/hongze_caf.sdc SIGNOFF_MODE=func VIEWS_DIR=$(VIEWS_DIR) \
		$(PNR_RUN) flow/report_timing.tcl > $@
	grep -E "^(worst|tns|sram pins)" $@

FLOORPLAN_CHECK_ARGS = --config flow/config.mk --netlist $(SYNTH_NETLIST) \
	--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	--lef $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	--lef $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

check-floorplan: $(FLOW_RESULTS)/3_5_place_dp.def
	python3 scripts/check_floorplan.py --def $< $(FLOORPLAN_CHECK_ARGS)

# The check must reject the same layout with one pin moved to the north edge.
test-check-floorplan: $(FLOW_RESULTS)/3_5_place_dp.def
	python3 tests/test_check_floorplan.py --def $< --out $(FLOW_BUILD)/tests -- $(FLOORPLAN_CHECK_ARGS)

# Clock tree, global and detailed routing
.PHONY: route route-defs route-report final layout-picture check-capture-flops test-check-capture-flops

route: place-defs route-defs

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)
	$(STOCK_FLOW) $(abspath $@)

route-defs: $(ROUTE_DEFS)

# Filler cells, the final database, DEF, netlist, parasitics and constraints, which all come with
# the database. On a failure the database and the report log are removed, so that the phase runs again.
FINAL_REPORT_LOG = $(FLOW_WORK)/logs/sky130hd/hongze_caf/base/6_report.log

final: route $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/5_3_fillcell.def

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(STOCK_FLOW) $(abspath $(FINAL_REPORT_LOG) $(FLOW_RESULTS)/6_final.sdc) \
		|| { rm -f $@ $(FINAL_REPORT_LOG); exit 1; }

$(addprefix $(FLOW_RESULTS)/,5_3_fillcell.odb 6_1_fill.sdc 6_final.def 6_final.v 6_final.sdc 6_final.spef): \
		$(FLOW_RESULTS)/6_final.odb

# GDS, with its pin shapes on the drawing datatype too, so that a top's wires meet metal at every pin
GDS_PINS_CONTENT := $(call content_stamp,gds_pins,flow/gds_pins.py)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb $(GDS_PINS_CONTENT)
	$(STOCK_FLOW) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $@ --top hongze_caf || { rm -f $@; exit 1; }

# Picture of the final layout
LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(wildcard $(VIEWS_DIR)/*.lef))
layout-picture: $(FLOW_BUILD)/reports/layout.png
LAYOUT_PICTURE_CONTENT := $(call content_stamp,layout_picture,flow/layout_png.py)
$(FLOW_BUILD)/reports/layout.png: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.odb $(LAYOUT_PICTURE_CONTENT)
	mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/layout_png.py --def $< $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) --width 1000 --out $@

# Every SRAM read-capture flop must sit within 20 um of its dout pin.
CAPTURE_DEF ?= $(FLOW_RESULTS)/3_5_place_dp.def
CAPTURE_LEFS = $(CELL_LEF) $(wildcard $(VIEWS_DIR)/*.lef)
check-capture-flops:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_capture_flops.py --def $(CAPTURE_DEF) $(foreach lef,$(CAPTURE_LEFS),--lef $(lef)) \
		> $(CHECKS_DIR)/capture_flops.txt; status=$$?; tail -3 $(CHECKS_DIR)/capture_flops.txt; exit $$status

# The check must reject the same layout with one capture flop moved 100 um away from its pin.
test-check-capture-flops:
	mkdir -p $(CHECKS_DIR)
	awk '/u_capture_a0\.port1_read_data\\\[7\\\]/ && /\+ (PLACED|FIXED)/ { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 2) += 100000; break } } { print }' \
		$(CAPTURE_DEF) > $(CHECKS_DIR)/capture_flops_moved.def
	! cmp -s $(CAPTURE_DEF) $(CHECKS_DIR)/capture_flops_moved.def
	! python3 scripts/check_capture_flops.py --def $(CHECKS_DIR)/capture_flops_moved.def \
		$(foreach lef,$(CAPTURE_LEFS),--lef $(lef)) > $(CHECKS_DIR)/capture_flops_moved.txt
	grep "FAIL" $(CHECKS_DIR)/capture_flops_moved.txt
	grep -q "u_capture_a0.u_macro .*dout1\[7\] .*FAIL farther than 20 um" $(CHECKS_DIR)/capture_flops_moved.txt

# Routed timing, the clock at each SRAM against its capture flops, and the SRAM pin slews
route-report: $(FLOW_BUILD)/reports/route_timing.txt
ROUTE_REPORT_CONTENT := $(call content_stamp,route_report,flow/report_routed.tcl constraints/hongze_caf.sdc)
$(FLOW_BUILD)/reports/route_timing.txt: $(FLOW_RESULTS)/6_final.odb $(ROUTE_REPORT_CONTENT)
	mkdir -p $(dir $@)
	LAYOUT_IN=$< SPEF_IN=$(FLOW_RESULTS)/6_final.spef CAF_SDC=constraints/hongze_caf.sdc VIEWS_DIR=$(VIEWS_DIR) \
		$(PNR_RUN) flow/report_routed.tcl > $@
	grep -E "^(worst|tns|capture clock worst|sram pins)" $@
