# ECO on the routed release 1.2: the APB bridge's settle register and the core-alive synchronizer's reset value
#
# The two settle flops are new scan flops with the names that synthesis gives them, on the clk_apb leaf
# of the bridge's state register, stitched into chain 7 between state[1] and state[0]. One AND gate
# holds apb_psel off the transfer logic until the settle register is full, which is the patched RTL's
# transfer start. The synchronizer now holds the core-alive level in true polarity, so that its reset
# state reads "core in reset": its input inverter moves to its output and drives the old in-reset net.
# Start cells keep their place, and met5, via4 and every supply shape stay as they are.

set_thread_count $::env(ECO_THREADS)
set cells_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_libs [glob $::env(VIEWS_DIR)/sky130_sram_*_TT_1p8V_25C.lib]
define_corners slow fast
read_liberty -corner slow $cells_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cells_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib $sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START)

# The flow's constraints: functional clocks with scan_en and scan_mode free, so that the shift paths
# into and out of the new flops are timed too.
set ::clock_tree_built 1
read_sdc $::env(CAF_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Every start cell is locked while the ECO runs, so that no repair or legalizing step can move it.
set start_status [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![$inst isFixed]} {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set report [open $::env(ECO_REPORT) w]

proc note {text} {
    puts $text
    puts $::report $text
}

# Objects by query
# Patterns name instances as the netlist prints them, with plain brackets. A register's pattern
# matches flops only, since the flow names tie cells after the flop that they feed.
proc matching_insts {pattern} {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

proc one_flop {pattern} {
    set found {}
    foreach inst [matching_insts $pattern] {
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] scan flops match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO: [$net getName] has no driver"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set state_0 [one_flop {u_apb_bridge.state[0]$*}]
set state_1 [one_flop {u_apb_bridge.state[1]$*}]
set sync_0 [one_flop {u_apb_bridge.u_core_alive_sync.stage[0]$*}]
set sync_1 [one_flop {u_apb_bridge.u_core_alive_sync.stage[1]$*}]
set core_alive [pin_net [one_flop {u_apb_bridge.core_alive$*}] Q]

# Clock, reset and scan enable of the bridge's state register
# The new flops join the leaf of state[0], which must reach clk_apb through clock buffers only.
set clock_leaf [pin_net $state_0 CLK]
set reset_net [pin_net $state_0 RESET_B]
set scan_enable [pin_net $state_0 SCE]

set net $clock_leaf
while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
        error "ECO: [$clock_leaf getName] does not reach a port through clock buffers only"
    }
    set net [pin_net [$driver getInst] A]
}
if {[[lindex [$net getBTerms] 0] getName] ne "clk_apb"} {
    error "ECO: [$clock_leaf getName] is not on the clk_apb tree"
}
if {[pin_net $sync_0 RESET_B] ne $reset_net} {
    error "ECO: the synchronizer and the state register have different resets"
}

# The chain link state[1] -> state[0] is not kept together by the stitcher: state[1] feeds logic
# as well, and neither flop is a synchronizer stage.
set link_net [pin_net $state_1 Q]
if {[pin_net $state_0 SCD] ne $link_net} {
    error "ECO: [$state_0 getName] does not follow [$state_1 getName] in its chain"
}
if {[llength [$link_net getITerms]] < 3} {
    error "ECO: [$link_net getName] feeds only the next flop of its chain"
}
foreach inst [list $state_1 $state_0] {
    if {[string match *sync* [$inst getName]]} {
        error "ECO: [$inst getName] is a synchronizer stage"
    }
}
note "chain link [$state_1 getName] -> [$state_0 getName], clock [$clock_leaf getName],\
 reset [$reset_net getName], scan enable [$scan_enable getName]"

# The synchronizer as release 1.0 built it: an inverter from the core-alive flop into stage[0],
# so that the stages held the in-reset level and cleared to "alive".
set input_inverter [[net_driver [pin_net $sync_0 D]] getInst]
if {![string match sky130_fd_sc_hd__inv_* [[$input_inverter getMaster] getName]]
        || [pin_net $input_inverter A] ne $core_alive} {
    error "ECO: [pin_net $sync_0 D] is not the inverted core-alive level"
}
if {[pin_net $sync_1 D] ne [pin_net $sync_0 Q]} {
    error "ECO: the synchronizer's stages are not in series"
}
set in_reset [pin_net $sync_1 Q]

# apb_psel reaches the bridge through its input buffer alone.
set psel_port [$block findBTerm apb_psel]
set psel_loads [[$psel_port getNet] getITerms]
set psel_buffer [[lindex $psel_loads 0] getInst]
if {[llength $psel_loads] != 1 || ![string match sky130_fd_sc_hd__buf_* [[$psel_buffer getMaster] getName]]} {
    error "ECO: apb_psel does not enter through one input buffer"
}
set psel [pin_net $psel_buffer X]

# Nets whose pins change lose their wires and are routed again
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set ::touched [$net getName] $net
    }
}

proc move_pin {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# New cells and nets
set new_cells {}
proc add_cell {name master connections} {
    set lib_master [$::db findMaster sky130_fd_sc_hd__$master]
    if {$lib_master eq "NULL"} {
        error "ECO: no master $master"
    }
    set inst [odb::dbInst_create $::block $lib_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend ::new_cells $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "ECO: a net $name exists already"
    }
    return $net
}

set settle_0 [add_net {u_apb_bridge.settle\[0\]}]
set settle_1 [add_net {u_apb_bridge.settle\[1\]}]
set settle_one [add_net u_apb_bridge.settle_one]
set psel_settled [add_net u_apb_bridge.psel_settled]
set core_alive_apb [add_net u_apb_bridge.core_alive_apb]

# Synchronizer in true polarity
# stage[0] takes the core-alive level itself, stage[1] drives the new net, and the former input
# inverter makes the in-reset level from it for the gates and the chain that read the old net.
set old_input [pin_net $sync_0 D]
move_pin [$sync_0 findITerm D] $core_alive
move_pin [$sync_1 findITerm Q] $core_alive_apb
move_pin [$input_inverter findITerm A] $core_alive_apb
move_pin [$input_inverter findITerm Y] $in_reset
if {[llength [$old_input getITerms]] != 0} {
    error "ECO: [$old_input getName] still has pins"
}
dict unset touched [$old_input getName]
odb::dbNet_destroy $old_input

# The chain keeps its true-polarity link: a scan input on the in-reset net moves to stage[1]'s output.
foreach iterm [$in_reset getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        note "chain link [$sync_1 getName] -> [[$iterm getInst] getName] kept in true polarity"
        move_pin $iterm $core_alive_apb
    }
}
note "synchronizer: [$sync_0 getName] takes [$core_alive getName], [$sync_1 getName] drives\
 [$core_alive_apb getName], [$input_inverter getName] drives [$in_reset getName] from it"

# Settle register, cleared by the APB reset and filled with 1
set flop_connections [list CLK $clock_leaf RESET_B $reset_net SCE $scan_enable]
add_cell u_apb_bridge.eco_settle_one conb_1 [list HI $settle_one]
set new_flops [list \
    [add_cell {u_apb_bridge.settle\[0\]$_DFF_PP0_} sdfrtp_2 [concat $flop_connections [list D $settle_one Q $settle_0 SCD $link_net]]] \
    [add_cell {u_apb_bridge.settle\[1\]$_DFF_PP0_} sdfrtp_2 [concat $flop_connections [list D $settle_0 Q $settle_1 SCD $settle_0]]]]
move_pin [$state_0 findITerm SCD] $settle_1
note "chain grows by 2: [$state_1 getName] -> settle\[0\] -> settle\[1\] -> [$state_0 getName]"

# Transfer start: apb_psel counts only once the settle register is full. apb_psel feeds nothing
# but the transfer start in the bridge, so every gate that reads it now reads the gated level.
set psel_readers {}
foreach iterm [$psel getITerms] {
    if {[$iterm isInputSignal]} {
        lappend psel_readers $iterm
    }
}
add_cell u_apb_bridge.eco_psel_settled and2_2 [list A $psel B $settle_1 X $psel_settled]
foreach iterm $psel_readers {
    note "[pin_name $iterm] reads [$psel_settled getName] for [$psel getName]"
    move_pin $iterm $psel_settled
}

global_connect

# Placement into filler runs
# Rows by their y, each a sorted list of {x0 x1 instance is_fill}; macros block every row they cover.
set fill_masters {fill_8 fill_4 fill_2 fill_1}
set rows [dict create]
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    dict set row_orient $y [$row getOrient]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    dict set rows $y {}
}
set first_row [tcl::mathfunc::min {*}[dict keys $rows]]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [lsearch -exact $new_cells $inst] >= 0} {
        continue
    }
    set box [$inst getBBox]
    set is_fill [string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]
    set y [expr {$first_row + max(0, ([$box yMin] - $first_row) / $row_height) * $row_height}]
    for {} {$y < [$box yMax]} {incr y $row_height} {
        if {[dict exists $rows $y]} {
            dict lappend rows $y [list [$box xMin] [$box xMax] $inst $is_fill]
        }
    }
}
dict for {y items} $rows {
    dict set rows $y [lsort -integer -index 0 $items]
}

# Runs of fill in one row: {x0 x1 fills}
proc row_runs {y} {
    set runs {}
    set start -1
    set last -1
    set fills {}
    foreach item [dict get $::rows $y] {
        lassign $item x0 x1 inst is_fill
        if {$is_fill && $start >= 0 && $x0 == $last} {
            lappend fills $inst
            set last $x1
            continue
        }
        if {$start >= 0} {
            lappend runs [list $start $last $fills]
        }
        set start -1
        set fills {}
        if {$is_fill} {
            set start $x0
            set fills [list $inst]
        }
        set last $x1
    }
    if {$start >= 0} {
        lappend runs [list $start $last $fills]
    }
    return $runs
}
set runs [dict create]
foreach y [dict keys $rows] {
    dict set runs $y [row_runs $y]
}

# A tie cell keeps one site of fill on each side, because conb_1 against some cells breaks npc.2.
set fill_count 0
set removed_fill {}
set added_fill {}
proc place_in_fill {inst target_x target_y} {
    set width [[$inst getMaster] getWidth]
    set margin [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $::site_width : 0}]
    set best {}
    set best_cost 1e18
    dict for {y row} $::runs {
        set row_cost [expr {abs($y + $::row_height / 2 - $target_y)}]
        if {$row_cost >= $best_cost} {
            continue
        }
        foreach run $row {
            lassign $run x0 x1 fills
            set low [expr {$x0 + $margin}]
            set high [expr {$x1 - $margin - $width}]
            if {$high < $low} {
                continue
            }
            set x [expr {max($low, min($high, $target_x - $width / 2))}]
            set x [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
            set cost [expr {abs($x + $width / 2 - $target_x) + $row_cost}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $x $y $fills]
            }
        }
    }
    if {$best eq {}} {
        error "ECO: no filler run takes [$inst getName]"
    }
    lassign $best x y fills

    # Fill under the cell goes, and the rest of what it covered is filled again
    set cleared_from $x
    set cleared_to [expr {$x + $width}]
    set gone {}
    foreach fill $fills {
        set box [$fill getBBox]
        if {[$box xMax] <= $x || [$box xMin] >= $x + $width} {
            continue
        }
        set cleared_from [expr {min($cleared_from, [$box xMin])}]
        set cleared_to [expr {max($cleared_to, [$box xMax])}]
        lappend ::removed_fill "[$fill getName] [[$fill getMaster] getName] [$box xMin] [$box yMin]"
        lappend gone $fill
    }
    set kept_items {}
    foreach item [dict get $::rows $y] {
        if {[lsearch -exact $gone [lindex $item 2]] < 0} {
            lappend kept_items $item
        }
    }
    foreach fill $gone {
        odb::dbInst_destroy $fill
    }
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend kept_items [list $x [expr {$x + $width}] $inst 0]
    foreach {gap_from gap_to} [list $cleared_from $x [expr {$x + $width}] $cleared_to] {
        while {$gap_to - $gap_from >= $::site_width} {
            foreach master $::fill_masters {
                set lib_master [$::db findMaster sky130_fd_sc_hd__$master]
                if {[$lib_master getWidth] <= $gap_to - $gap_from} {
                    break
                }
            }
            set fill [odb::dbInst_create $::block $lib_master ECO3_FILL_[incr ::fill_count]]
            $fill setOrient [dict get $::row_orient $y]
            $fill setLocation $gap_from $y
            $fill setPlacementStatus PLACED
            lappend ::added_fill "[$fill getName] [$lib_master getName] $gap_from $y"
            lappend kept_items [list $gap_from [expr {$gap_from + [$lib_master getWidth]}] $fill 1]
            set gap_from [expr {$gap_from + [$lib_master getWidth]}]
        }
    }
    dict set ::rows $y [lsort -integer -index 0 $kept_items]
    dict set ::runs $y [row_runs $y]
}

# Targets: flops beside state[0], the tie beside settle[0], the gate between its pins
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_centre [centre $state_0]
foreach inst $new_flops {
    place_in_fill $inst {*}$flop_centre
}
foreach inst $new_cells {
    if {[lsearch -exact $new_flops $inst] >= 0} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lassign [centre [$other getInst]] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    place_in_fill $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
foreach inst $new_cells {
    set box [$inst getBBox]
    note [format "placed %-40s %-28s at %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Timing of the changed paths on placement parasitics
# Every flop pin that a new or rewired net reaches, in the flow's mode, where the shift paths are
# timed too. Hold is mended with delay cells where it is under 0.1 ns.
estimate_parasitics -placement
set endpoints [dict create]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net in [list $core_alive $reset_net $scan_enable]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach endpoint [get_fanout -from [get_pins [pin_name $iterm]] -endpoints_only -flat] {
            if {[get_property $endpoint direction] eq "input" && [get_property $endpoint lib_pin_name] in {D SCD}} {
                dict set endpoints [get_full_name $endpoint] 1
            }
        }
    }
}
proc endpoint_slack {name kind} {
    return [get_property [get_pins $name] slack_$kind]
}
set delay_count 0
for {set round 0} {$round < 4} {incr round} {
    set short {}
    foreach name [dict keys $endpoints] {
        set slack [endpoint_slack $name min]
        if {$slack ne "INF" && $slack < 0.1} {
            lappend short $name
        }
    }
    if {![llength $short]} {
        break
    }
    foreach name $short {
        set iterm [$block findITerm $name]
        set old [$iterm getNet]
        set cell_name u_apb_bridge.eco_hold_[incr delay_count]
        set delayed [add_net u_apb_bridge.hold_delayed_$delay_count]
        set slack [endpoint_slack $name min]
        move_pin $iterm $delayed
        set cell [add_cell $cell_name dlygate4sd3_1 [list A $old X $delayed]]
        lassign [centre [$iterm getInst]] x y
        place_in_fill $cell $x $y
        note "hold: $cell_name before $name, slack was [format %.3f $slack] ns"
    }
    global_connect
    estimate_parasitics -placement
}
foreach name [lsort [dict keys $endpoints]] {
    set setup [endpoint_slack $name max]
    set hold [endpoint_slack $name min]
    note [format "endpoint %-56s setup %7s ns, hold %7s ns (placement estimate)" $name \
        [expr {$setup eq "INF" ? "-" : [format %.3f $setup]}] [expr {$hold eq "INF" ? "-" : [format %.3f $hold]}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne $settle_one
                && [get_property [get_pins [pin_name $iterm]] slew_max] > 1.0} {
            error "ECO: [pin_name $iterm] has a slew over 1 ns"
        }
    }
}

# Routing of the touched nets
# Every net that gained or lost a pin loses its wires and is routed again; the rest stays.
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "nets routed again: [dict size $touched] ([lsort [dict keys $touched]])"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_DIR)/antennas.log
check_placement -verbose

set logic_count [llength $new_cells]
note "cells added: $logic_count logic, flops and hold cells, [llength $added_fill] fill"
note "logic cells removed: 0"
note "fill removed: [llength $removed_fill]"
foreach line $removed_fill {
    note "  removed $line"
}
foreach line $added_fill {
    note "  added $line"
}
# Start cells back to their own status; the fill under new cells is gone.
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
close $report
write_db $::env(ECO_OUT)
