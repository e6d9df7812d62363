# Layout flow: floorplan scripts, SRAM views, the stock flow from placement to GDS, hand-off views and reports
# The including Makefile gives PNR_FLOW_VARS (the place-and-route tool for the stock flow)
# and PNR_RUN (a command that runs one Tcl script in it), from tools/tools.mk.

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
# the copy is old.
SYNTH_COPIES = $(foreach file,1_2_yosys.v 1_2_yosys.sdc,$(wildcard $(abspath $(FLOW_RESULTS))/$(file)))
STOCK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) \
	SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) CELL_LIST_DIR=$(abspath $(CELL_LIST_DIR)) \
	FLOORPLAN_DIR=$(abspath $(FLOORPLAN_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	NUM_CORES=$(FLOW_THREADS) $(PNR_FLOW_VARS) $(foreach file,$(SYNTH_COPIES),-o $(file))

PLACE_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: floorplan-scripts sram-views place place-defs place-report check-floorplan test-check-floorplan

sram-views: $(VIEWS_DIR)/views.done
$(VIEWS_DIR)/views.done: flow/sram_views.py
	python3 flow/sram_views.py --kit $(SRAM_KIT) --out $(VIEWS_DIR)
	touch $@

# The outline fixed at RTL freeze (WIDTH HEIGHT in um), derived then from 45% utilization of the
# synthesized cells and macros on a 1.4 : 1 rectangle.
FLOORPLAN_DIE ?= 2721.82 1944.80

floorplan-scripts: $(FLOORPLAN_DIR)/floorplan.mk
$(FLOORPLAN_DIR)/floorplan.mk: scripts/floorplan.py $(SYNTH_NETLIST)
	python3 scripts/floorplan.py --netlist $(SYNTH_NETLIST) \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		--lef $(SRAM_KIT)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
		--lef $(SRAM_KIT)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		$(if $(FLOORPLAN_DIE),--die $(FLOORPLAN_DIE)) --out $(FLOORPLAN_DIR)

# The stock flow tracks few of its hook scripts. A change of the inputs up to placement starts it
# afresh, and a change of a later hook removes the results from its stage on.
CTS_HOOKS = flow/pre_cts.tcl flow/post_cts.tcl flow/capture_clock.tcl
ROUTE_HOOKS = flow/global_route.tcl flow/antennas.tcl
PLACE_HOOKS = $(addprefix flow/,dont_use.tcl scan_replace.tcl capture_flops.tcl site_search.tcl \
	sram_pin_inverters.tcl scan_stitch.tcl tie_padding.tcl)
FLOW_INPUTS = $(FLOORPLAN_DIR)/floorplan.mk $(VIEWS_DIR)/views.done $(CELL_LIST_DIR)/dont_use.txt \
	$(PLACE_HOOKS) flow/config.mk constraints/hongze_caf.sdc
$(FLOW_WORK)/inputs.stamp: $(FLOW_INPUTS)
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_WORK)
	touch $@ $(FLOW_WORK)/cts.stamp $(FLOW_WORK)/route.stamp

$(FLOW_WORK)/cts.stamp: $(CTS_HOOKS) | $(FLOW_WORK)/inputs.stamp
	rm -f $(foreach stage,4 5 6,$(FLOW_RESULTS)/$(stage)_*)
	touch $@ $(FLOW_WORK)/route.stamp

$(FLOW_WORK)/route.stamp: $(ROUTE_HOOKS) | $(FLOW_WORK)/cts.stamp
	rm -f $(foreach stage,5 6,$(FLOW_RESULTS)/$(stage)_*)
	touch $@

FLOW_STAMPS = $(FLOW_WORK)/inputs.stamp $(FLOW_WORK)/cts.stamp $(FLOW_WORK)/route.stamp

place: $(FLOW_WORK)/inputs.stamp
	$(STOCK_FLOW) place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) place-defs place-report

# Any other step of the stock flow, such as flow-cts or flow-grt
flow-%: $(FLOW_STAMPS)
	$(STOCK_FLOW) $*

place-defs: $(foreach stage,$(PLACE_STAGES),$(FLOW_RESULTS)/$(stage).def)
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb flow/write_def.tcl
	LAYOUT_IN=$< DEF_OUT=$@ $(PNR_RUN) flow/write_def.tcl

place-report: $(FLOW_BUILD)/reports/place_timing.txt
$(FLOW_BUILD)/reports/place_timing.txt: $(FLOW_RESULTS)/3_place.odb constraints/hongze_caf.sdc flow/report_timing.tcl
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
ROUTE_STAGES = 4_1_cts 5_1_grt 5_2_route
.PHONY: route route-defs route-report final layout-picture check-capture-flops test-check-capture-flops

route: $(FLOW_STAMPS)
	$(STOCK_FLOW) $(abspath $(FLOW_RESULTS))/5_2_route.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) place-defs route-defs

route-defs: $(foreach stage,$(ROUTE_STAGES),$(FLOW_RESULTS)/$(stage).def)

# Filler cells, the final database, DEF, netlist, parasitics and GDS. The GDS gets its pin
# shapes on the drawing datatype too, so that a top's wires meet metal at every pin.
final: route
	$(STOCK_FLOW) finish
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FLOW_RESULTS)/5_3_fillcell.def
	$(PYTHON_EXE) flow/gds_pins.py $(FLOW_RESULTS)/6_final.gds --top hongze_caf

# Picture of the final layout
LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(wildcard $(VIEWS_DIR)/*.lef))
layout-picture: $(FLOW_BUILD)/reports/layout.png
$(FLOW_BUILD)/reports/layout.png: $(FLOW_RESULTS)/6_final.def flow/layout_png.py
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
$(FLOW_BUILD)/reports/route_timing.txt: $(FLOW_RESULTS)/6_final.odb flow/report_routed.tcl constraints/hongze_caf.sdc
	mkdir -p $(dir $@)
	LAYOUT_IN=$< SPEF_IN=$(FLOW_RESULTS)/6_final.spef CAF_SDC=constraints/hongze_caf.sdc VIEWS_DIR=$(VIEWS_DIR) \
		$(PNR_RUN) flow/report_routed.tcl > $@
	grep -E "^(worst|tns|capture clock worst|sram pins)" $@
