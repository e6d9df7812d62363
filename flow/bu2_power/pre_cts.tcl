# Planned clk_core trunks from the top of the column, with the tree builder below their group taps

source $::env(FLOW_SCRIPTS)/tie_padding.tcl
source $::env(FLOW_SCRIPTS)/bu2_power/port_clocks.tcl
source $::env(FLOW_SCRIPTS)/site_search.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Spine and front-end column from the macros
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set lower_row {}
set spine_bottom [$core yMin]
set spine_top [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $core_middle} {
        lappend lower_row [list [$box xMin] [$box xMax]]
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}
set column {}
set lower_row [lsort -integer -index 0 $lower_row]
for {set index 1} {$index < [llength $lower_row]} {incr index} {
    set gap [list [lindex $lower_row $index-1 1] [lindex $lower_row $index 0]]
    if {$column eq {} || [lindex $gap 1] - [lindex $gap 0] > [lindex $column 1] - [lindex $column 0]} {
        set column $gap
    }
}
if {$column eq {} || $spine_top <= $spine_bottom} {
    utl::error FLW 930 "no spine or front-end column between the macros"
}

# Trunk cells
set master ""
foreach name $::env(CTS_BUF_LIST) {
    set candidate [[ord::get_db] findMaster $name]
    if {$master eq "" || [$candidate getWidth] > [$master getWidth]} {
        set master $candidate
    }
}

# Spacing
# Each trunk has a driver at the top of the column and a spine tap for each 400 um slot of the spine
# that holds its sinks. The slot's sinks part into groups of at most group_size within group_span, a
# group of fewer than an eighth of that joining its nearest within 300 um, and each group gets a tap
# at its middle, with the tree builder below it. A spine tap drives at most four group taps. Release
# 2.0's groups of up to 512 sinks gave the builder's nets 0.21 ns at the slow corner, and its 122
# groups of 1 to 512 sinks took 314 delay cells to even out; 256 gives subtrees within the limit and
# 83 groups.
#
# Every pin of the tree must keep within the clock-path limit of 0.150 ns at the slow corner, where a
# clkbuf_16 keeps its edge over about 300 um of wire. Release 2.0's trunks ran up to 1.6 mm and its
# spine-tap nets reached group taps 1 mm away, with 0.74 ns of slew. Every planned net is therefore
# split into parts within reach, below.

# Hooks run inside a procedure, so the procedures below share this by name.
global clock_trunk
set clock_trunk [dict create \
    center_x [expr {([lindex $column 0] + [lindex $column 1]) / 2}] \
    y [expr {($spine_bottom + $spine_top) / 2}] \
    x_min [$core xMin] x_max [$core xMax] \
    pitch [expr {400 * $dbu}] group_size 256 group_span [expr {400 * $dbu}] groups_per_tap 4 \
    merge_reach [expr {300 * $dbu}] reach [expr {300 * $dbu}] riser_length [expr {280 * $dbu}] \
    master $master rows [site_rows $block] taken [site_taken $block] cells {} splits 0 gated_nets {}]

# A cell on the free site nearest a point, fixed there
proc trunk_place {inst pin x y} {
    global clock_trunk
    set taken [dict get $clock_trunk taken]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set spot {}
    foreach reach {20 50 100 200 400} {
        set spot [site_nearest [dict get $clock_trunk rows] $taken [$inst getMaster] $pin $x $y [expr {$reach * $dbu}]]
        if {$spot ne {}} {
            break
        }
    }
    if {$spot eq {}} {
        utl::error FLW 931 "no free site for [$inst getName] within 400 um"
    }
    site_place $inst $spot
    lassign $spot - site_x site_y
    site_take taken $site_y $site_x [expr {$site_x + [[$inst getMaster] getWidth]}]
    dict set clock_trunk taken $taken
}

proc trunk_buffer {level name x y input output} {
    global clock_trunk
    set inst [odb::dbInst_create [ord::get_db_block] [dict get $clock_trunk master] $name]
    trunk_place $inst A $x $y
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    dict lappend clock_trunk cells [list $inst $level]
    return $inst
}

# A net never takes its driver's name, which a netlist reader would refuse.
proc trunk_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

# Points {x y iterm} split by median cuts across the longer side, until each group has at most
# limit points and spans at most span
proc split_sinks {points limit span} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $points] < 2 || ([llength $points] <= $limit && max($width, $height) <= $span)} {
        return [list $points]
    }
    set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $points] / 2}]
    return [concat [split_sinks [lrange $points 0 $half-1] $limit $span] \
        [split_sinks [lrange $points $half end] $limit $span]]
}

# Groups of fewer than an eighth of size points joined to the nearest group within reach
proc merge_small {groups size reach} {
    set kept {}
    while {1} {
        set small -1
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set count [llength [lindex $groups $index]]
            if {$count < $size / 8 && [lsearch -exact $kept [lindex $groups $index 0 2]] < 0
                    && ($small < 0 || $count < [llength [lindex $groups $small]])} {
                set small $index
            }
        }
        if {$small < 0} {
            return $groups
        }
        lassign [middle [lindex $groups $small]] x y
        set nearest -1
        set distance 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            if {$index == $small} {
                continue
            }
            lassign [middle [lindex $groups $index]] other_x other_y
            set other [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$nearest < 0 || $other < $distance} {
                set nearest $index
                set distance $other
            }
        }
        if {$nearest < 0 || $distance > $reach} {
            lappend kept [lindex $groups $small 0 2]
            continue
        }
        lset groups $nearest [concat [lindex $groups $nearest] [lindex $groups $small]]
        set groups [lreplace $groups $small $small]
    }
}

proc middle {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# One trunk for the sinks of a net: a driver at the column's middle, spine taps at odd multiples of
# half a pitch from it, and below each spine tap a group tap in the middle of each group of its
# sinks. Returns the group tap nets.
proc build_trunk {prefix source sinks} {
    global clock_trunk
    set center_x [dict get $clock_trunk center_x]
    set y [dict get $clock_trunk y]
    set pitch [dict get $clock_trunk pitch]
    set limit [dict get $clock_trunk group_size]

    # Sinks by slot along the spine; a slot with few sinks joins its nearest neighbour
    set slots [dict create]
    foreach sink $sinks {
        set box [$sink getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        dict lappend slots [expr {int(floor(double($x - $center_x) / $pitch))}] \
            [list $x [expr {([$box yMin] + [$box yMax]) / 2}] $sink]
    }
    foreach slot [lsort -integer [dict keys $slots]] {
        if {[dict size $slots] < 2 || [llength [dict get $slots $slot]] >= $limit / 4} {
            continue
        }
        set nearest ""
        foreach other [dict keys $slots] {
            if {$other != $slot && ($nearest eq "" || abs($other - $slot) < abs($nearest - $slot))} {
                set nearest $other
            }
        }
        dict lappend slots $nearest {*}[dict get $slots $slot]
        dict unset slots $slot
    }

    set trunk_net [trunk_net ${prefix}_trunk]
    trunk_buffer driver ${prefix}_driver $center_x $y $source $trunk_net
    set group_nets {}
    foreach slot [lsort -integer [dict keys $slots]] {
        set x [expr {min(max($center_x + round(($slot + 0.5) * $pitch), [dict get $clock_trunk x_min]), \
            [dict get $clock_trunk x_max])}]

        # Macro clock pins, the read-port branch buffers and the clock gates take a group tap each, so
        # that their latency can be set apart from the flops'. The tree builder builds the tree below a
        # gate that clocks registers.
        set points {}
        set groups {}
        foreach point [dict get $slots $slot] {
            set inst [[lindex $point 2] getInst]
            set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            set gate [expr {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]}]
            if {[[$inst getMaster] isBlock] || $gate || ($lib_cell ne "" && [get_property $lib_cell is_buffer])} {
                lappend groups [list $point]
            } else {
                lappend points $point
            }
            if {$gate && [llength [[[$inst findITerm GCLK] getNet] getITerms]] > 2} {
                dict lappend clock_trunk gated_nets [[[$inst findITerm GCLK] getNet] getName]
            }
        }
        if {[llength $points]} {
            lappend groups {*}[merge_small [split_sinks $points $limit [dict get $clock_trunk group_span]] \
                $limit [dict get $clock_trunk merge_reach]]
        }

        # The slot's groups part into clusters of at most groups_per_tap within group_span, each with a
        # spine tap at its middle, so that no tap net reaches across the slot.
        set centers [lmap group $groups {list {*}[middle $group] $group}]
        set part 0
        foreach cluster [split_sinks $centers [dict get $clock_trunk groups_per_tap] [dict get $clock_trunk group_span]] {
            set tap ${prefix}_tap_[expr {$slot < 0 ? "w[expr {-$slot}]" : "e[expr {$slot + 1}]"}]_$part
            set tap_net [trunk_net $tap]
            trunk_buffer spine $tap {*}[middle $cluster] $trunk_net $tap_net
            set number 0
            foreach group $cluster {
                lassign $group group_x group_y points
                set group_net [trunk_net ${tap}_$number]
                trunk_buffer group ${tap}_$number $group_x $group_y $tap_net $group_net
                foreach point $points {
                    [lindex $point 2] disconnect
                    [lindex $point 2] connect $group_net
                }
                lappend group_nets [$group_net getName]
                incr number
            }
            incr part
        }
    }
    utl::info FLW 932 "$prefix: [llength $sinks] sinks in [llength $group_nets] groups"
    return $group_nets
}

# Root buffer at the port and riser up the column
# Repeaters part the riser into lengths of at most riser_length, the last of which ends at two hubs
# at its top (release 2.0's 400 um gave 0.162 ns at the slow corner into the five cells there).
set port [$block findBTerm clk_core]
set port_box [$port getBBox]
set core_net [$port getNet]
set sinks [$core_net getITerms]
set riser_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set riser_y [$core yMin]
set riser_top_x [dict get $clock_trunk center_x]
set riser_top_y [dict get $clock_trunk y]
set riser_run [expr {abs($riser_top_x - $riser_x) + abs($riser_top_y - $riser_y)}]
set riser_parts [expr {max(1, int(ceil(double($riser_run) / [dict get $clock_trunk riser_length])))}]
set input $core_net
for {set part 0} {$part < $riser_parts} {incr part} {
    # Along the column's axis first, then up it
    set along [expr {double($riser_run) * $part / $riser_parts}]
    set dx [expr {abs($riser_top_x - $riser_x)}]
    if {$along <= $dx} {
        set x [expr {round($riser_x + ($riser_top_x >= $riser_x ? $along : -$along))}]
        set y $riser_y
    } else {
        set x $riser_top_x
        set y [expr {round($riser_y + ($along - $dx))}]
    }
    set last [expr {$part == $riser_parts - 1}]
    set output [trunk_net [expr {$last ? "clk_core_riser" : "clk_core_riser_$part"}]]
    trunk_buffer riser [expr {$part == 0 ? "clk_core_root" : "clk_core_repeater_$part"}] $x $y $input $output
    set input $output
}

# Two hubs at the top share the eleven trunk gates and buffers, which one riser end drove at 0.19 ns
# at the slow corner.
set hubs {}
foreach number {0 1} {
    set hub [trunk_net clk_core_hub_$number]
    trunk_buffer riser clk_core_hub_$number $riser_top_x $riser_top_y $output $hub
    lappend hubs $hub
}

# Gated and free trunks
# The tree builder balances each net that it is given on its own, never against the others, so a
# gate left among the sinks would start a deeper tree than its neighbours. Each gate on clk_core, the
# four unit gates and those of the search controller's and the result FIFO's register groups, moves
# to the top of the riser instead and drives a trunk of its own, with taps of the common size, and
# the free sinks get theirs behind a buffer there, so that every group tap lies the same number of
# cells from the port. The enable paths then lose the whole lag of the flops behind the gates. The
# result FIFO's 512 flops spread over 1.1 by 0.6 mm, and the tree builder below its gate alone took
# 4.1 ns. The SRAM port gates stay beside their macros, each one cell above its macro pin.
set center_x [dict get $clock_trunk center_x]
set trunk_y [dict get $clock_trunk y]
set free_sinks {}
set group_nets {}
set moved 0
foreach sink $sinks {
    set inst [$sink getInst]
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$lib_cell eq "" || ![get_property $lib_cell is_clock_gate] || [string match *u_port* [$inst getName]]} {
        lappend free_sinks $sink
        continue
    }
    set gated_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set gated_net [$iterm getNet]
        }
    }
    $sink disconnect
    $sink connect [lindex $hubs [expr {[incr moved] % 2}]]
    trunk_place $inst [[$sink getMTerm] getName] $center_x $trunk_y
    set gated_sinks {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend gated_sinks $iterm
        }
    }
    regsub -all {[^A-Za-z0-9]+} [$inst getName] _ prefix
    lappend group_nets {*}[build_trunk $prefix $gated_net $gated_sinks]
}
set center [trunk_net clk_core_center]
trunk_buffer center clk_core_center $center_x $trunk_y [lindex $hubs 1] $center
lappend group_nets {*}[build_trunk clk_core $center $free_sinks]

# Long trunk nets
# A clkbuf_16 keeps its edge within the clock-path slew limit at the slow corner over about 300 um of
# wire (reach). A planned net whose loads lie further from its driver is split: its loads are cut in
# two across the longer side, and each half gets a repeater on the way from the driver to the half's
# middle. The two repeaters share the reach in proportion to their distances, so that a lone far half
# gets a repeater a whole reach away, and two halves on either side half a reach each. Each repeater
# then drives its half in the same way.
proc net_loads {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    return $points
}

proc span {x y points} {
    set x_min $x
    set x_max $x
    set y_min $y
    set y_max $y
    foreach point $points {
        lassign $point px py
        set x_min [expr {min($x_min, $px)}]
        set x_max [expr {max($x_max, $px)}]
        set y_min [expr {min($y_min, $py)}]
        set y_max [expr {max($y_max, $py)}]
    }
    return [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
}

# The point a share step of the way from one point to another, or nearer the first where a macro
# leaves no free site within 20 um of it: a repeater on the far side of a macro would leave the net
# across it twice as long.
proc free_point {from_x from_y to_x to_y step} {
    global clock_trunk
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach share {1.0 0.75 0.5 0.25} {
        set x [expr {round($from_x + $share * $step * ($to_x - $from_x))}]
        set y [expr {round($from_y + $share * $step * ($to_y - $from_y))}]
        if {[site_nearest [dict get $clock_trunk rows] [dict get $clock_trunk taken] [dict get $clock_trunk master] A \
                $x $y [expr {20 * $dbu}]] ne {}} {
            return [list $x $y]
        }
    }
    return [list [expr {round($from_x + $step * ($to_x - $from_x))}] [expr {round($from_y + $step * ($to_y - $from_y))}]]
}

proc split_net {driver reach {depth 0}} {
    global clock_trunk
    set net [[$driver findITerm X] getNet]
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set points [net_loads $net]
    lassign [span $driver_x $driver_y $points] width height
    if {![llength $points] || $width + $height <= $reach || $depth >= 12} {
        return 0
    }
    if {[llength $points] == 1} {
        set halves [list $points]
    } else {
        lassign [span [lindex $points 0 0] [lindex $points 0 1] $points] width height
        set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
        set half [expr {[llength $points] / 2}]
        set halves [list [lrange $points 0 $half-1] [lrange $points $half end]]
    }
    set distances {}
    foreach part $halves {
        lassign [middle $part] x y
        lappend distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
    set total [expr {max(1, [tcl::mathop::+ {*}$distances])}]
    set added 0
    foreach part $halves distance $distances {
        lassign [middle $part] x y
        set step [expr {$distance > 0 ? min(1.0, double($reach) * $distance / $total / $distance) : 0}]
        dict incr clock_trunk splits
        set name [$driver getName]_split_[dict get $clock_trunk splits]
        set part_net [trunk_net $name]
        set repeater [trunk_buffer repeater $name {*}[free_point $driver_x $driver_y $x $y $step] $net $part_net]
        foreach point $part {
            [lindex $point 2] disconnect
            [lindex $point 2] connect $part_net
        }
        incr added [expr {1 + [split_net $repeater $reach [expr {$depth + 1}]]}]
    }
    return $added
}

set repeaters 0
foreach cell [dict get $clock_trunk cells] {
    lassign $cell inst level
    if {$level in {driver spine}} {
        incr repeaters [split_net $inst [dict get $clock_trunk reach]]
    }
}
foreach inst [$block getInsts] {
    if {[string match capture_clock_buffer_* [$inst getName]]} {
        incr repeaters [split_net $inst [dict get $clock_trunk reach]]
    }
}
utl::info FLW 937 "$repeaters repeaters on long trunk, tap and capture branch nets"

# Trunk cells and nets stay as they are built; the group nets and the nets behind the register groups'
# gates are the tree builder's.
foreach cell [dict get $clock_trunk cells] {
    lassign $cell inst level
    $inst setDoNotTouch 1
    if {$level ne "group"} {
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
}

# Tree builder: below the group taps, and the other clocks from their ports
set build_nets [concat $group_nets [dict get $clock_trunk gated_nets]]
foreach name {clk_sample clk_apb} {
    lappend build_nets [[[$block findBTerm $name] getNet] getName]
}
# The clock-path slew limit is 0.150 ns at every corner (set after the tree). Routed leaf slews came
# up to 17% over the tree builder's own estimate in release 2.0, and the builder's nets over groups
# of 256 sinks up to 0.25 ns routed at 0.128 here, so the tree is built to 0.12 ns at the slow corner,
# where the slews are largest. clkbuf_4 is left out of the tree: it reaches 150 ps at the typical
# corner with 0.05 pF.
set_max_transition -clock_path 0.12 [all_clocks]
set cts_args [list -clk_nets $build_nets -sink_clustering_enable -repair_clock_nets \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}]
append_env_var cts_args CTS_BUF_DISTANCE -distance_between_buffers 1
append_env_var cts_args CTS_CLUSTER_SIZE -sink_clustering_size 1
append_env_var cts_args CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter 1
append_env_var cts_args CTS_LIB_NAME -library 1
set ::env(CTS_ARGS) $cts_args
utl::info FLW 933 "clk_core trunks at y [expr {$trunk_y / double($dbu)}] um from x [expr {$center_x / double($dbu)}] um,\
    [llength $group_nets] group taps, tree built on [llength $build_nets] nets"
