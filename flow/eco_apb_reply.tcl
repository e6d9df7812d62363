# ECO on a routed release: the APB bridge's reply error bit keeps its value through a core reset
#
# The patched RTL loads response_error with the read data and gives it no reset. In the layout the flop
# keeps its cell, place, clock and scan links; its reset pin leaves the core reset net for a new tie
# cell, so that the flop never clears. Only the core reset net and the new tie net are routed again,
# and every other cell, met5, via4 and supply shape stay as they are.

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

# Start cells locked for the whole ECO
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

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The reply flop and the core half's acknowledge, which must share one reset net
set reply_flop [one_flop {u_apb_bridge.response_error$*}]
set acknowledge_flop [one_flop {u_apb_bridge.acknowledge$*}]
if {![string match sky130_fd_sc_hd__sdfrtp_* [[$reply_flop getMaster] getName]]} {
    error "ECO: [$reply_flop getName] is a [[$reply_flop getMaster] getName], not a scan flop with a reset"
}
# The reset nets may be different buffered copies of one synchronized reset.
proc buffered_root {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__*buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [pin_net [$driver getInst] A]
    }
}
set core_reset [pin_net $reply_flop RESET_B]
if {[buffered_root [pin_net $acknowledge_flop RESET_B]] ne [buffered_root $core_reset]} {
    error "ECO: [$reply_flop getName] and [$acknowledge_flop getName] have different resets"
}
note "reply flop [$reply_flop getName] ([[$reply_flop getMaster] getName]) on reset [$core_reset getName]\
 with [llength [$core_reset getITerms]] pins, buffered from [[buffered_root $core_reset] getName]"

# Nets whose pins change lose their wires and are routed again
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] $net
    }
}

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

# Reset pin to a tie cell
set reset_off [odb::dbNet_create $block u_apb_bridge.reply_reset_off]
if {$reset_off eq "NULL"} {
    error "ECO: a net u_apb_bridge.reply_reset_off exists already"
}
set reset_pin [$reply_flop findITerm RESET_B]
touch $core_reset
$reset_pin disconnect
set tie [add_cell u_apb_bridge.eco_reply_reset_off conb_1 [list HI $reset_off]]
$reset_pin connect $reset_off
note "reset: [pin_name $reset_pin] moves from [$core_reset getName] to [$reset_off getName],\
 which [$tie getName] holds high"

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
            set fill [odb::dbInst_create $::block $lib_master ECO_REPLY_FILL_[incr ::fill_count]]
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

# The tie goes beside the reply flop's reset pin
set reset_box [$reset_pin getBBox]
place_in_fill $tie [expr {([$reset_box xMin] + [$reset_box xMax]) / 2}] [expr {([$reset_box yMin] + [$reset_box yMax]) / 2}]
set box [$tie getBBox]
note [format "placed %-40s %-28s at %9.3f %9.3f" [$tie getName] [[$tie getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]

# Timing around the reply on placement parasitics: the flop's data and scan inputs, and the
# apb_pslverr flop that takes its value.
estimate_parasitics -placement
set reply_out [pin_net $reply_flop Q]
set endpoints [list [pin_name [$reply_flop findITerm D]] [pin_name [$reply_flop findITerm SCD]]]
foreach endpoint [get_fanout -from [get_pins [pin_name [$reply_flop findITerm Q]]] -endpoints_only -flat] {
    if {[get_property $endpoint direction] eq "input" && [get_property $endpoint lib_pin_name] in {D SCD}} {
        lappend endpoints [get_full_name $endpoint]
    }
}
foreach name [lsort -unique $endpoints] {
    set setup [get_property [get_pins $name] slack_max]
    set hold [get_property [get_pins $name] slack_min]
    note [format "endpoint %-56s setup %7s ns, hold %7s ns (placement estimate)" $name \
        [expr {$setup eq "INF" ? "-" : [format %.3f $setup]}] [expr {$hold eq "INF" ? "-" : [format %.3f $hold]}]]
}

# Routing of the touched nets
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
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
close $report
write_db $::env(ECO_OUT)
