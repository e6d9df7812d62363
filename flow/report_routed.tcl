# Routed block at the slow corner: slack, the clock at the SRAMs and their capture flops, SRAM pin slews
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $cells
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(VIEWS_DIR)/${macro}_TT_1p8V_25C.lib
}
read_db $::env(LAYOUT_IN)
read_spef $::env(SPEF_IN)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CAF_SDC)

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3

# Clock at each SRAM against its capture flops
# The macro holds dout only shortly after the capturing edge, so a flop clocked later than its
# macro eats into that window, which the timer does not see.
proc clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}
set worst_lag -1e9
foreach macro [get_cells -filter "ref_name =~ sky130_sram_*" *] {
    set name [get_full_name $macro]
    foreach port {0 1} {
        set macro_clock [clock_arrival $name/clk$port]
        set lags {}
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/dout$port*]] -filter "direction == input"] {
            set flop [get_cells -of_objects $pin]
            lappend lags [expr {[clock_arrival [get_full_name $flop]/CLK] - $macro_clock}]
        }
        if {![llength $lags]} {
            continue
        }
        set lags [lsort -real $lags]
        set worst_lag [expr {max($worst_lag, [lindex $lags end])}]
        puts [format "capture clock %-32s clk%d at %.3f ns, %2d flops from %+.3f to %+.3f ns after it" \
            $name $port $macro_clock [llength $lags] [lindex $lags 0] [lindex $lags end]]
    }
}
puts [format "capture clock worst lag %+.3f ns" $worst_lag]

# SRAM address and mask pins
set worst 0.0
set over 0
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "direction == input"] {
    if {![regexp {/(addr[01]|wmask0)\[\d+\]$} [get_full_name $pin]]} {
        continue
    }
    set slew [get_property $pin slew_max]
    incr count
    set worst [expr {max($worst, $slew)}]
    if {$slew > 0.03} {
        incr over
    }
}
puts [format "sram pins %d, worst slew %.4f ns, %d over 0.03 ns" $count $worst $over]
