# clk_core branches evened out again on the global routes, then hold, slew and antenna repair
# After the tree the branches are evened out on estimates from the placement, and routing then
# lengthens the trunks by different amounts. The estimate from the global routes follows the routed
# arrivals more closely, so each group tap whose clock pins arrive early on it gets delay cells in
# front of it: the longest cell that leaves its mean arrival at most delay_tolerance past the latest
# group's, again and again, until it is within delay_tolerance or no cell fits. Each cell is judged
# with its nets routed, since the estimate gives a net without a global route no wire at all. Hold
# is then repaired on the same estimate and the new nets are routed.

source $::env(FLOW_SCRIPTS)/site_search.tcl

set block [ord::get_db_block]

global delay_rows delay_taken delay_serial delay_master delay_name delay_estimate delay_slew
set delay_name route_delay
set delay_slew 0.125
set delay_estimate -global_routing
set delay_serial 0
set delay_tolerance 0.02
set delay_masters {}
foreach name {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
        sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} {
    lappend delay_masters [[ord::get_db] findMaster $name]
}
set delay_master [lindex $delay_masters end]
source $::env(FLOW_SCRIPTS)/bu2_power/clock_delays.tcl

global_route -start_incremental
estimate_parasitics -global_routing

# Group taps and the clock pins below each
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {_tap_[ew][0-9]+_[0-9]+_[0-9]+$} [$inst getName]]} {
        lappend groups [list $inst [sink_pins [[$inst findITerm X] getNet]]]
    }
}
set means [lmap group $groups {mean_arrival [lindex $group 1]}]
set before [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]

# Each cell reroutes the nets around it, which moves other groups too, so a second pass takes the
# groups that the first left early. A cell that would leave its load over delay_slew is not taken.
set delay_rows [site_rows $block]
set delay_taken [site_taken $block]
set added 0
foreach pass {1 2} {
    set target [tcl::mathfunc::max {*}$means]
    foreach group $groups {
        lassign $group inst pins
        while {$target - [mean_arrival $pins] > $delay_tolerance} {
            set kept 0
            foreach master $delay_masters {
                set taken $delay_taken
                set buffer [add_delay $inst $master]
                global_route -end_incremental
                estimate_parasitics -global_routing
                set mean [mean_arrival $pins]
                set slew [input_slew $inst]
                global_route -start_incremental
                if {$mean - $target <= $delay_tolerance && $slew <= $delay_slew} {
                    $buffer setPlacementStatus FIRM
                    set kept 1
                    incr added
                    break
                }
                remove_delay $inst $buffer
                set delay_taken $taken
            }
            global_route -end_incremental
            estimate_parasitics -global_routing
            global_route -start_incremental
            if {!$kept} {
                break
            }
        }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    set means [lmap group $groups {mean_arrival [lindex $group 1]}]
    global_route -start_incremental
}
utl::info FLW 937 "[llength $groups] clk_core groups evened out on the global routes with $added delay cells:\
    means within [format %.3f $before] ns before, [format %.3f [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]] ns after"

# Hold, with the tree held as it stands, then the slew and load of the new cells: hold repair took
# clkbuf_1 cells that drove the result port's long wires at 2.8 ns on the first layout.
repair_timing_helper
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_delays.rpt

# Antenna repair after global routing, with a margin of 50%: at 30% five capture B din0 nets of the
# first layout still broke the rule after detailed routing by up to 13%.
repair_antennas -iterations 5 -ratio_margin 50
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
