# Slack at the endpoints that the ECO feeds, one corner a session, on the routed layout's parasitics
set corner $::env(ECO_PATH_CORNER)
set cells_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set cell_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
read_liberty $cells_dir/$cell_lib.lib
foreach lib [glob $::env(VIEWS_DIR)/sky130_sram_*_TT_1p8V_25C.lib] {
    read_liberty $lib
}
read_db $::env(LAYOUT_IN)
read_spef $::env(SPEF_IN)
set ::SIGNOFF_MODE $::env(ECO_PATH_MODE)
set ::clock_tree_built 1
read_sdc $::env(CAF_SDC)

# Endpoints by their register names; those that the earlier layout lacks print as absent.
# ECO_PATH_ENDPOINTS may name a file of other "flop pin" lines.
set endpoints {
    {u_registers.events[4]$_DFF_PP0_} D
    {u_registers.irq_enable[4]$_DFFE_PP0P_} D
    {u_registers.was_busy$_DFF_PP0_} D
    {u_apb_bridge.response_data[4]$_DFFE_PP_} D
    {u_apb_bridge.response_data[24]$_DFFE_PP_} D
    {u_registers.irq$_DFF_PP0_} D
    {u_registers.events[4]$_DFF_PP0_} SCD
    {u_registers.irq_enable[4]$_DFFE_PP0P_} SCD
    {u_registers.was_busy$_DFF_PP0_} SCD
    {u_registers.events[0]$_DFF_PP0_} SCD
}
if {[info exists ::env(ECO_PATH_ENDPOINTS)]} {
    set endpoints {}
    set file [open $::env(ECO_PATH_ENDPOINTS)]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 2} {
            lappend endpoints {*}$line
        }
    }
    close $file
}
foreach {flop pin} $endpoints {
    set name [string map {[ \\[ ] \\]} $flop]/$pin
    set found [get_pins -quiet $name]
    if {$found eq ""} {
        puts [format "endpoint %-46s %s absent" $flop/$pin $corner]
        continue
    }
    set setup [get_property $found slack_max]
    set hold [get_property $found slack_min]
    puts [format "endpoint %-46s %s setup %s hold %s" $flop/$pin $corner \
        [expr {$setup eq "INF" ? "unconstrained" : [format %.3f $setup]}] \
        [expr {$hold eq "INF" ? "unconstrained" : [format %.3f $hold]}]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
