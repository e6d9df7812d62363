# Before the clock tree
source $::env(FLOW_SCRIPTS)/tie_padding.tcl
source $::env(FLOW_SCRIPTS)/capture_clock.tcl
