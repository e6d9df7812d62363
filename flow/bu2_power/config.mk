# Release 2.1 on sky130hd: release 2.0's settings, with its own clock tree and routing hooks

include $(dir $(lastword $(MAKEFILE_LIST)))../bu2/config.mk

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/bu2_power/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/bu2_power/post_cts.tcl

# Routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/bu2_power/post_global_route.tcl
