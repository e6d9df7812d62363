# Planned clk_core trunks along the spine, with the tree builder below their taps

source $::env(FLOW_SCRIPTS)/pre_cts.tcl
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
# Each trunk is one net driven from the column, up to 1.6 mm long. A 1.4 mm run on met3 or met4 has
# about 220 ohm and 0.2 to 0.3 pF, some 25 to 35 ps from end to end, so one clkbuf_16 (1.0 pF limit)
# drives a whole trunk. Repeaters along it (R37, trial C) added 0.35 ns of latency and 170 delay
# buffers and left the skew where it was. A spine tap every 400 um, with groups of at most 512 sinks
# within 400 um, gave the least latency in trials of pitches from 250 to 500 um and groups from 64 to
# 1024 sinks. One group for each slot made trees of 5.3 ns (R37, trial J). A spine tap drives at
# most four group taps: with eight its nets reached 3.4 mm and edges of 0.6 ns at the typical
# corner, and with two the trunks carried twice the taps and 90 more delay buffers for less skew
# that the branch balancing on the global routes then took away (R37, trials A and B).

# Hooks run inside a procedure, so the procedures below share this by name.
global clock_trunk
set clock_trunk [dict create \
    center_x [expr {([lindex $column 0] + [lindex $column 1]) / 2}] \
    y [expr {($spine_bottom + $spine_top) / 2}] \
    x_min [$core xMin] x_max [$core xMax] \
    pitch [expr {400 * $dbu}] group_size 512 group_span [expr {400 * $dbu}] groups_per_tap 4 \
    riser_length [expr {400 * $dbu}] capture_cluster 9 capture_span [expr {150 * $dbu}] \
    master $master rows [site_rows $block] taken [site_taken $block] cells {}]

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

        # Macro clock pins and the read-port branch buffers take a group tap each, so that their
        # latency can be set apart from the flops'.
        set points {}
        set groups {}
        foreach point [dict get $slots $slot] {
            set inst [[lindex $point 2] getInst]
            set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {[[$inst getMaster] isBlock] || ($lib_cell ne "" && [get_property $lib_cell is_buffer])} {
                lappend groups [list $point]
            } else {
                lappend points $point
            }
        }
        if {[llength $points]} {
            lappend groups {*}[split_sinks $points $limit [dict get $clock_trunk group_span]]
        }

        # A slot with many groups gets several spine taps side by side.
        set count [expr {int(ceil([llength $groups] / double([dict get $clock_trunk groups_per_tap])))}]
        set groups [lsort -integer -index 0 [lmap group $groups {list {*}[middle $group] $group}]]
        for {set part 0} {$part < $count} {incr part} {
            set tap ${prefix}_tap_[expr {$slot < 0 ? "w[expr {-$slot}]" : "e[expr {$slot + 1}]"}]_$part
            set tap_net [trunk_net $tap]
            trunk_buffer spine $tap $x $y $trunk_net $tap_net
            set first [expr {$part * [llength $groups] / $count}]
            set last [expr {($part + 1) * [llength $groups] / $count - 1}]
            set number 0
            foreach group [lrange $groups $first $last] {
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
        }
    }
    utl::info FLW 932 "$prefix: [llength $sinks] sinks in [llength $group_nets] groups"
    return $group_nets
}

# Root buffer at the port and riser up the column
# One clkbuf_16 gives a 0.12 ns edge at the typical corner into about 0.1 pF, some 500 um of clock
# wire at the 0.18 fF/um that the routed trunks of R33 show, where the unbroken riser of 1,000 um
# and 0.18 pF gave 0.22 ns at the clock gates. Repeaters part it into lengths of at most
# riser_length, the last of which ends at the gates.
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
set riser $output

# Capture branches
# capture_clock.tcl gives each SRAM read port one buffer for its macro clock pin and its 32 capture
# flops, a net of up to 640 um across the macro, whose flops saw 0.15 to 0.18 ns at the typical
# corner in R33. Below that buffer the sinks now part into clusters of at most capture_cluster pins
# within capture_span, each with a buffer at its middle. The macro pin joins the cluster nearest
# it, so that the macro and its flops still part only below the branch buffer, one cell each.
foreach branch_buffer [$block getInsts] {
    if {![string match capture_clock_buffer_* [$branch_buffer getName]]} {
        continue
    }
    set branch_net [[$branch_buffer findITerm X] getNet]
    set points {}
    foreach iterm [$branch_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set number 0
    set clusters [split_sinks $points [dict get $clock_trunk capture_cluster] [dict get $clock_trunk capture_span]]
    foreach cluster $clusters {
        lassign [middle $cluster] x y
        set name [string map {capture_clock_buffer_ capture_clock_leaf_} [$branch_buffer getName]]_$number
        set leaf_net [trunk_net $name]
        trunk_buffer capture $name $x $y $branch_net $leaf_net
        foreach point $cluster {
            [lindex $point 2] disconnect
            [lindex $point 2] connect $leaf_net
        }
        incr number
    }
    utl::info FLW 936 "[$branch_buffer getName]: [llength $points] clock pins in $number clusters"
}

# Gated and free trunks
# The tree builder balances each net that it is given on its own, never against the others, so a
# gate left among the sinks would start a deeper tree than its neighbours. Each clock gate moves to
# the top of the riser instead and drives a trunk of its own, and the free sinks get theirs behind a
# buffer there, so that every group tap lies the same number of cells from the port. The enable
# paths then lose the whole lag of the flops behind the gates, some 2.7 ns at the slow corner.
set center_x [dict get $clock_trunk center_x]
set trunk_y [dict get $clock_trunk y]
set free_sinks {}
set group_nets {}
foreach sink $sinks {
    set inst [$sink getInst]
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$lib_cell eq "" || ![get_property $lib_cell is_clock_gate]} {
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
    $sink connect $riser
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
trunk_buffer center clk_core_center $center_x $trunk_y $riser $center
lappend group_nets {*}[build_trunk clk_core $center $free_sinks]

# Trunk cells and nets stay as they are built; the group nets are the tree builder's.
foreach cell [dict get $clock_trunk cells] {
    lassign $cell inst level
    $inst setDoNotTouch 1
    if {$level ne "group"} {
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
}

# Tree builder: below the group taps, and the other clocks from their ports
set build_nets $group_nets
foreach name {clk_sample clk_apb} {
    lappend build_nets [[[$block findBTerm $name] getNet] getName]
}
# Sign-off bounds the slew at clock pins to 150 ps at the typical corner, and the tree is built at
# the slow corner, where the leaf nets of R33 showed 1.57 times their typical slew (514 nets, 1.51
# to 1.75). Routed leaf slews came within 2% of the tree's own estimate on average and up to 17%
# over it, so the leaves aim at 150 ps x 1.57 / 1.3, 0.18 ns, at the slow corner. clkbuf_4 is
# left out of the tree: it reaches 150 ps at the typical corner with 0.05 pF.
set_max_transition -clock_path 0.18 [all_clocks]
set cts_args [list -clk_nets $build_nets -sink_clustering_enable -repair_clock_nets \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}]
append_env_var cts_args CTS_BUF_DISTANCE -distance_between_buffers 1
append_env_var cts_args CTS_CLUSTER_SIZE -sink_clustering_size 1
append_env_var cts_args CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter 1
append_env_var cts_args CTS_LIB_NAME -library 1
set ::env(CTS_ARGS) $cts_args
utl::info FLW 933 "clk_core trunks at y [expr {$trunk_y / double($dbu)}] um from x [expr {$center_x / double($dbu)}] um,\
    [llength $group_nets] group taps, tree built on [llength $build_nets] nets"
