# Before global routing of the derivative
source $::env(FLOW_SCRIPTS)/global_route.tcl

# Layer adjustments
# Release 1.0's derating left the derivative one or two tracks short at a time (36 tracks in R33,
# 62 to 100 with the clock cells of the new tree, R37): horizontally where both butterfly units'
# buses cross the western edge of their regions on the way to the crossbar, and vertically in the
# upper mouth of the front-end column and in the upper banks' channel, where the wires to the far
# edges of the upper macros pass. Every such edge still had tracks that the derating held back.
# met1 and met3 are derated by 0.1, as release 1.0 derates the vertical layers, and met2 not at
# all: its wires there run straight through the gaps. Global routing then ends without overflow, and
# detailed routing without violations (R37, trial O).
set_global_routing_layer_adjustment met1 0.1
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.1
