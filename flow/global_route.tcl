# Before global routing
source $::env(FLOW_SCRIPTS)/tie_padding.tcl

# Vertical layers
# Overflow gathers only on met2 and met4, by one or two tracks, where the front-end column meets
# the spine between two macro corners, and every such edge still has free tracks. The derating
# of the vertical layers drops from 0.2 to 0.1 there, while met1 and met3 keep 0.2.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1
