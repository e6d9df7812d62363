# SRAM read-capture flops beside the dout pins
# The macro holds dout only until shortly after the rising edge that captures it, and the timer
# cannot see that window, so each capture flop is fixed next to its pin before global placement.
# A capture flop is any flop whose D is driven by a macro's dout pin.

source $::env(FLOW_SCRIPTS)/site_search.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round(12.0 * $dbu)}]
set rows [site_rows $block]
set taken [site_taken $block]

set requests {}
set flops [dict create]
foreach macro [$block getInsts] {
    if {![string match sky130_sram_* [[$macro getMaster] getName]]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        if {![regexp {^dout[01]\[\d+\]$} [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        set box [$iterm getBBox]
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || [$flop findITerm CLK] eq "NULL"} {
                continue
            }
            set key [$flop getName]
            dict set flops $key $flop
            lappend requests [list $key [$flop getMaster] D \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}

set spots [site_assign $rows taken $requests $reach]
set worst 0
dict for {key flop} $flops {
    if {![dict exists $spots $key]} {
        utl::error FLW 903 "no free site for the capture flop $key"
    }
    set spot [dict get $spots $key]
    site_place $flop $spot
    set worst [expr {max($worst, [lindex $spot 0])}]
}
utl::info FLW 904 "[dict size $flops] capture flops fixed beside their dout pins, worst [format %.2f [expr {$worst / double($dbu)}]] um from pin to D"
