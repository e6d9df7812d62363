# hongze_caf with two butterfly units (release 2.0) on sky130hd: release 1.0's settings, and these

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# The grid rule of release 1.2 in the grid step: every crossing of a met5 stripe with a macro supply
# ring holds two via4 cuts under a met5 widening.
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_macro_vias.tcl
