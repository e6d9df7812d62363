# hongze_caf with two butterfly units (release 2.0) on sky130hd: release 1.0's settings, and these

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# The grid rule of release 1.2 in the grid step: every crossing of a met5 stripe with a macro supply
# ring holds two via4 cuts under a met5 widening.
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_macro_vias.tcl

# Placement
# The standard cells fill only a sixth of the free core, and at the release's density of 0.5 the
# spine overflowed into the column and the strips beyond the macro rows, whose wires then crowded
# the gaps between the banks (2,400 tracks of global-route overflow). At 0.65 the logic stays in
# the spine and global routing ends with 11 tracks over.
export PLACE_DENSITY = 0.65

# Clock tree
# clk_core runs on a planned trunk up the column and along the spine, with the tree builder below
# its taps; the branches are evened out after the tree, ahead of the release's timing repair.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/bu2/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/bu2/post_cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/bu2/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/bu2/post_global_route.tcl
