# Layout flow: floorplan scripts, SRAM views, the stock flow through placement, and reports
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

STOCK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) \
	SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) CELL_LIST_DIR=$(abspath $(CELL_LIST_DIR)) \
	FLOORPLAN_DIR=$(abspath $(FLOORPLAN_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	NUM_CORES=$(FLOW_THREADS) $(PNR_FLOW_VARS)

PLACE_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: floorplan-scripts sram-views place place-defs place-report check-floorplan test-check-floorplan

sram-views: $(VIEWS_DIR)/views.done
$(VIEWS_DIR)/views.done: flow/sram_views.py
	python3 flow/sram_views.py --kit $(SRAM_KIT) --out $(VIEWS_DIR)
	touch $@

# Empty until RTL freeze, when the outline derived then is written here as WIDTH HEIGHT in um.
FLOORPLAN_DIE ?=

floorplan-scripts: $(FLOORPLAN_DIR)/floorplan.mk
$(FLOORPLAN_DIR)/floorplan.mk: scripts/floorplan.py $(SYNTH_NETLIST)
	python3 scripts/floorplan.py --netlist $(SYNTH_NETLIST) \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		--lef $(SRAM_KIT)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
		--lef $(SRAM_KIT)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		$(if $(FLOORPLAN_DIE),--die $(FLOORPLAN_DIE)) --out $(FLOORPLAN_DIR)

# The stock flow tracks few of its hook scripts, so any change of the inputs starts it afresh.
FLOW_INPUTS = $(FLOORPLAN_DIR)/floorplan.mk $(VIEWS_DIR)/views.done $(CELL_LIST_DIR)/dont_use.txt \
	$(wildcard flow/*.tcl) flow/config.mk constraints/hongze_caf.sdc
$(FLOW_WORK)/inputs.stamp: $(FLOW_INPUTS)
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_WORK)
	touch $@

place: $(FLOW_WORK)/inputs.stamp
	$(STOCK_FLOW) place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) place-defs place-report

# Any other step of the stock flow, such as flow-cts or flow-grt
flow-%: $(FLOW_WORK)/inputs.stamp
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
