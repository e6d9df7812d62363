# hongze_caf on sky130hd

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = hongze_caf
export DESIGN_NICKNAME = hongze_caf
export PLATFORM = sky130hd

# Inputs
export SYNTH_NETLIST ?= $(PROJECT_ROOT)/build/synth/hongze_caf.v
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/hongze_caf.sdc
export CAF_SDC = $(SDC_FILE)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow
export FLOORPLAN_DIR ?= $(PROJECT_ROOT)/build/flow/floorplan
export VIEWS_DIR ?= $(PROJECT_ROOT)/build/flow/views

# Cell list
export CELL_LIST_DIR ?= $(PROJECT_ROOT)/build/cells
ifeq ($(wildcard $(CELL_LIST_DIR)/dont_use.txt),)
$(error no cell list in $(CELL_LIST_DIR): make cells first)
endif
export DONT_USE_CELLS = $(shell cat $(CELL_LIST_DIR)/dont_use.txt)
export TIEHI_CELL_AND_PORT = sky130_fd_sc_hd__conb_1 HI
export TIELO_CELL_AND_PORT = sky130_fd_sc_hd__conb_1 LO
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16

# Corners
# The SRAMs have a typical view only; it serves both corners, derated in the SDC.
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIBS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
            $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_LEFS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# Floorplan
# Die and core come from scripts/floorplan.py, which derives them from the netlist.
include $(FLOORPLAN_DIR)/floorplan.mk
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOORPLAN_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/capture_flops.tcl
export PDN_TCL = $(FLOORPLAN_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export PLACE_PINS_ARGS = -exclude top:*
export PLACE_DENSITY = 0.50
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/tie_padding.tcl

# Clock tree
# Port budgets follow the tree, so the SDC is read again after it and repair runs then.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
# The SRAM LEF copies give every input an antenna gate area, so repair runs once after global
# routing with a margin, in the hook, in place of the stock call.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antennas.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/tie_padding.tcl
