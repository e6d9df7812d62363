# ECO on the routed release 1.0: search-idle event (EVENTS[4], IRQ_ENABLE[4]) and CONFIG[27:24] = 1
#
# The patch follows the patched RTL register for register: events[4], irq_enable[4] and was_busy
# are new scan flops with the names that synthesis gives them, and a handful of gates feed them
# and widen the next state of irq and of response_data[4] and [24]. Start cells keep their place.
# A new cell goes into a run of filler cells near its logic, only the fill under it is removed, and
# the rest of that run is filled again.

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
set ::SIGNOFF_MODE func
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
# Patterns name instances as the netlist prints them, with plain brackets.
proc one_inst {pattern} {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] instances match $pattern"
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

proc flop_q {pattern} {
    return [pin_net [one_inst $pattern] Q]
}

for {set bit 0} {$bit < 12} {incr bit} {
    set address($bit) [flop_q "u_apb_bridge.reg_address\[$bit\]\$*"]
}
set reg_write [flop_q {u_apb_bridge.reg_write$*}]
set reg_access [flop_q {u_apb_bridge.reg_access$*}]
set write_data_4 [flop_q {u_apb_bridge.reg_write_data[4]$*}]
set queue_level_0 [flop_q {u_search_controller.queue_level[0]$*}]
set queue_level_1 [flop_q {u_search_controller.queue_level[1]$*}]
set command_push [flop_q {u_registers.command_push$*}]
set search_busy [flop_q {u_search_controller.search_busy$*}]
set result_held [flop_q {u_search_controller.result_push$*}]
set fifo_flag [one_inst {u_result_fifo.occupied[0]$*}]
set result_not_empty [pin_net $fifo_flag Q]
set irq_flop [one_inst {u_registers.irq$*}]
set response_4 [one_inst {u_apb_bridge.response_data[4]$*}]
set response_24 [one_inst {u_apb_bridge.response_data[24]$*}]

# Clock, reset and scan enable of the register block's own flops
# The new flops join the leaf of events[0], which must reach clk_core through clock buffers only.
set chain_previous [one_inst {u_registers.events[3]$*}]
set chain_next [one_inst {u_registers.events[0]$*}]
set clock_leaf [pin_net $chain_next CLK]
set reset_net [pin_net $chain_next RESET_B]
set scan_enable [pin_net $chain_next SCE]

set net $clock_leaf
while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
        error "ECO: [$clock_leaf getName] does not reach a port through clock buffers only"
    }
    set net [pin_net [$driver getInst] A]
}
if {[[lindex [$net getBTerms] 0] getName] ne "clk_core"} {
    error "ECO: [$clock_leaf getName] is not on the clk_core tree"
}

# The chain link events[3] -> events[0] is not kept together by the stitcher: events[3] feeds
# logic as well, and neither flop is a synchronizer stage.
set link_net [pin_net $chain_previous Q]
if {[pin_net $chain_next SCD] ne $link_net} {
    error "ECO: [$chain_next getName] does not follow [$chain_previous getName] in its chain"
}
if {[llength [$link_net getITerms]] < 3} {
    error "ECO: [$link_net getName] feeds only the next flop of its chain"
}
foreach inst [list $chain_previous $chain_next] {
    if {[string match *sync* [$inst getName]]} {
        error "ECO: [$inst getName] is a synchronizer stage"
    }
}
note "chain link [$chain_previous getName] -> [$chain_next getName], clock [$clock_leaf getName],\
 reset [$reset_net getName], scan enable [$scan_enable getName]"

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

foreach name {address_high address_middle address_low address_page read_page write_page
        select_events select_irq_enable select_config read_bit_4 fifo_flag queue_busy
        output_busy not_idle idle_event events_keep events_next irq_enable_write
        irq_enable_next irq_next response_next_4 response_next_24} {
    set eco_net($name) [add_net u_registers.$name]
}
set events_4 [add_net {u_registers.events\[4\]}]
set irq_enable_4 [add_net {u_registers.irq_enable\[4\]}]
set was_busy [add_net u_registers.was_busy]

# Address decode: EVENTS 0x00C, IRQ_ENABLE 0x010, CONFIG 0x004
add_cell u_registers.eco_address_high nor3_2 [list A $address(11) B $address(10) C $address(9) Y $eco_net(address_high)]
add_cell u_registers.eco_address_middle nor3_2 [list A $address(8) B $address(7) C $address(6) Y $eco_net(address_middle)]
add_cell u_registers.eco_address_low nor3_2 [list A $address(5) B $address(1) C $address(0) Y $eco_net(address_low)]
add_cell u_registers.eco_address_page and3_2 [list A $eco_net(address_high) B $eco_net(address_middle) C $eco_net(address_low) X $eco_net(address_page)]
add_cell u_registers.eco_read_page and3b_2 [list A_N $reg_write B $reg_access C $eco_net(address_page) X $eco_net(read_page)]
add_cell u_registers.eco_write_page and3_2 [list A $reg_write B $reg_access C $eco_net(address_page) X $eco_net(write_page)]
add_cell u_registers.eco_select_events and3b_2 [list A_N $address(4) B $address(3) C $address(2) X $eco_net(select_events)]
add_cell u_registers.eco_select_irq_enable nor3b_2 [list A $address(3) B $address(2) C_N $address(4) Y $eco_net(select_irq_enable)]
add_cell u_registers.eco_select_config nor3b_2 [list A $address(4) B $address(3) C_N $address(2) Y $eco_net(select_config)]

# Read data: EVENTS[4], IRQ_ENABLE[4] and the revision bit CONFIG[24], into the bridge's reply register
add_cell u_registers.eco_read_bit_4 a22o_2 [list A1 $eco_net(select_events) A2 $events_4 B1 $eco_net(select_irq_enable) B2 $irq_enable_4 X $eco_net(read_bit_4)]

proc widen_next_state {flop name connections} {
    set d_pin [$flop findITerm D]
    set old [$d_pin getNet]
    $d_pin disconnect
    $d_pin connect $::eco_net($name)
    add_cell u_registers.eco_$name a21o_2 [concat $connections [list B1 $old X $::eco_net($name)]]
    note "next state of [$flop getName] widened: D from [$old getName] to [$::eco_net($name) getName]"
}
widen_next_state $response_4 response_next_4 [list A1 $eco_net(read_page) A2 $eco_net(read_bit_4)]
widen_next_state $response_24 response_next_24 [list A1 $eco_net(read_page) A2 $eco_net(select_config)]

# Idle: nothing queued or pushed, no search or arm, no result word in the output register or the FIFO
add_cell u_registers.eco_fifo_flag buf_2 [list A $result_not_empty X $eco_net(fifo_flag)]
add_cell u_registers.eco_queue_busy or3_2 [list A $queue_level_0 B $queue_level_1 C $command_push X $eco_net(queue_busy)]
add_cell u_registers.eco_output_busy or3_4 [list A $search_busy B $result_held C $eco_net(fifo_flag) X $eco_net(output_busy)]
add_cell u_registers.eco_not_idle or2_2 [list A $eco_net(queue_busy) B $eco_net(output_busy) X $eco_net(not_idle)]
add_cell u_registers.eco_idle_event and2b_2 [list A_N $eco_net(not_idle) B $was_busy X $eco_net(idle_event)]

# EVENTS[4]: set on the idle event, cleared by a write of 1, the set winning
add_cell u_registers.eco_events_keep nand3_2 [list A $eco_net(write_page) B $eco_net(select_events) C $write_data_4 Y $eco_net(events_keep)]
add_cell u_registers.eco_events_next a21o_2 [list A1 $events_4 A2 $eco_net(events_keep) B1 $eco_net(idle_event) X $eco_net(events_next)]

# IRQ_ENABLE[4] and the interrupt
add_cell u_registers.eco_irq_enable_write and2_2 [list A $eco_net(write_page) B $eco_net(select_irq_enable) X $eco_net(irq_enable_write)]
add_cell u_registers.eco_irq_enable_next mux2_2 [list A0 $irq_enable_4 A1 $write_data_4 S $eco_net(irq_enable_write) X $eco_net(irq_enable_next)]
widen_next_state $irq_flop irq_next [list A1 $events_4 A2 $irq_enable_4]

# New flops, stitched into the chain between events[3] and events[0]
set flop_connections [list CLK $clock_leaf RESET_B $reset_net SCE $scan_enable]
set new_flops [list \
    [add_cell {u_registers.events\[4\]$_DFF_PP0_} sdfrtp_2 [concat $flop_connections [list D $eco_net(events_next) Q $events_4 SCD $link_net]]] \
    [add_cell {u_registers.irq_enable\[4\]$_DFFE_PP0P_} sdfrtp_2 [concat $flop_connections [list D $eco_net(irq_enable_next) Q $irq_enable_4 SCD $events_4]]] \
    [add_cell {u_registers.was_busy$_DFF_PP0_} sdfrtp_2 [concat $flop_connections [list D $eco_net(not_idle) Q $was_busy SCD $irq_enable_4]]]]
set scan_pin [$chain_next findITerm SCD]
$scan_pin disconnect
$scan_pin connect $was_busy
note "chain grows by 3: [$chain_previous getName] -> events\[4\] -> irq_enable\[4\] -> was_busy -> [$chain_next getName]"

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

set fill_count 0
set removed_fill {}
set added_fill {}
proc place_in_fill {inst target_x target_y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost 1e18
    dict for {y row} $::runs {
        set row_cost [expr {abs($y + $::row_height / 2 - $target_y)}]
        if {$row_cost >= $best_cost} {
            continue
        }
        foreach run $row {
            lassign $run x0 x1 fills
            if {$x1 - $x0 < $width} {
                continue
            }
            set x [expr {max($x0, min($x1 - $width, $target_x - $width / 2))}]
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
            set fill [odb::dbInst_create $::block $lib_master ECO_FILL_[incr ::fill_count]]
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

# Targets: the centre of the cells that each new cell connects to, the new ones at their latest target
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Flops go beside the register block's events[0], the gates between their pins.
set leaf_centre [centre $chain_next]
foreach inst $new_cells {
    set target($inst) $leaf_centre
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        if {[lsearch -exact $new_flops $inst] >= 0} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $clock_leaf
                    || $net eq $reset_net || $net eq $scan_enable} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[info exists target($other_inst)]} {
                    lassign $target($other_inst) x y
                } else {
                    lassign [centre $other_inst] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        set target($inst) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}
# The fill flag's buffer sits by its flop, so that the long wire does not load the result_valid flop
set target([lindex $new_cells [lsearch -exact [lmap cell $new_cells {$cell getName}] u_registers.eco_fifo_flag]]) \
    [centre $fifo_flag]

# A gate whose output net spans more than 150 um at its targets gets the stronger size.
foreach inst $new_cells {
    if {[lsearch -exact $new_flops $inst] >= 0} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            set other_inst [$other getInst]
            if {[info exists target($other_inst)]} {
                lassign $target($other_inst) x y
            } else {
                lassign [centre $other_inst] x y
            }
            lappend xs $x
            lappend ys $y
        }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > 150} {
        set stronger [$db findMaster [regsub {_2$} [[$inst getMaster] getName] _4]]
        $inst swapMaster $stronger
        note [format "%s drives %.0f um: %s" [$inst getName] $span [$stronger getName]]
    }
}

foreach inst $new_cells {
    place_in_fill $inst {*}$target($inst)
    set box [$inst getBBox]
    note [format "placed %-40s %-28s at %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Timing of the new paths on placement parasitics
# Every endpoint that the ECO feeds, and hold mended with delay cells where it is under 0.1 ns.
estimate_parasitics -placement
set endpoints {}
foreach inst $new_flops {
    lappend endpoints [$inst findITerm D]
}
foreach inst [list $response_4 $response_24 $irq_flop] {
    lappend endpoints [$inst findITerm D]
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc endpoint_slack {iterm kind} {
    set pin [get_pins [pin_name $iterm]]
    return [get_property $pin slack_$kind]
}
set delay_count 0
for {set round 0} {$round < 4} {incr round} {
    set short {}
    foreach iterm $endpoints {
        if {[endpoint_slack $iterm min] < 0.1} {
            lappend short $iterm
        }
    }
    if {![llength $short]} {
        break
    }
    foreach iterm $short {
        set old [$iterm getNet]
        set name u_registers.eco_hold_[incr delay_count]
        set delayed [add_net u_registers.hold_delayed_$delay_count]
        $iterm disconnect
        $iterm connect $delayed
        set cell [add_cell $name dlygate4sd3_1 [list A $old X $delayed]]
        lassign [centre [$iterm getInst]] x y
        place_in_fill $cell $x $y
        note "hold: $name before [pin_name $iterm], slack was [format %.3f [endpoint_slack $iterm min]] ns"
    }
    global_connect
    estimate_parasitics -placement
}
foreach iterm $endpoints {
    note [format "endpoint %-50s setup %7.3f ns, hold %7.3f ns (placement estimate)" [pin_name $iterm] \
        [endpoint_slack $iterm max] [endpoint_slack $iterm min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [get_property [get_pins [pin_name $iterm]] slew_max] > 1.0} {
            error "ECO: [pin_name $iterm] has a slew over 1 ns"
        }
    }
}

# Routing of the touched nets
# Every net that gained or lost a pin loses its wires and is routed again; the rest stays.
set touched [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_DIR)/antennas.log
check_placement -verbose

note "cells added: [llength $new_cells] logic, flops and hold cells, [llength $added_fill] fill"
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
