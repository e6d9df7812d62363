# Setup slack at the slow corner at a list of endpoints, on placement estimates or on routed parasitics
# PATH_COUNT set: the layout's worst endpoints are written to PATH_ENDPOINTS first.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $cells
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(VIEWS_DIR)/${macro}_TT_1p8V_25C.lib
}
read_db $::env(LAYOUT_IN)
set ::SIGNOFF_MODE func
if {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""} {
    read_spef $::env(SPEF_IN)
    set ::clock_tree_built 1
    read_sdc $::env(CAF_SDC)
    set stage routed
} else {
    read_sdc $::env(CAF_SDC)
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set stage placed
}

# Worst endpoints, one path each, by slack
if {[info exists ::env(PATH_COUNT)]} {
    set worst {}
    foreach path [find_timing_paths -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1] {
        lappend worst [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    set file [open $::env(PATH_ENDPOINTS) w]
    foreach entry [lrange [lsort -real -index 0 $worst] 0 [expr {$::env(PATH_COUNT) - 1}]] {
        puts $file [lindex $entry 1]
    }
    close $file
}

set file [open $::env(PATH_ENDPOINTS)]
set endpoints [split [string trim [read $file]] "\n"]
close $file
if {[llength $endpoints] == 0} {
    error "path slack: no endpoints in $::env(PATH_ENDPOINTS)"
}
foreach endpoint $endpoints {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
    if {$pin eq ""} {
        error "path slack: $endpoint is not in $::env(LAYOUT_IN)"
    }
    set path [lindex [find_timing_paths -path_delay max -to $pin -sort_by_slack] 0]
    set start [get_full_name [get_property $path startpoint]]
    puts [format "slack %s %8.3f %s <- %s" $stage [get_property $path slack] $endpoint $start]
}
