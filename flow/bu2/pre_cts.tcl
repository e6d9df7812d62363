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
# drives a whole trunk. Repeaters would add some 0.3 ns each and part the near taps from the far.
# A spine tap every 400 um, with groups of at most 512 sinks within 400 um, gave the least latency
# in trials of pitches from 250 to 500 um and groups from 64 to 1024 sinks, at equal skew once the
# branches were evened out after the tree.

# Hooks run inside a procedure, so the procedures below share this by name.
global clock_trunk
set clock_trunk [dict create \
    center_x [expr {([lindex $column 0] + [lindex $column 1]) / 2}] \
    y [expr {($spine_bottom + $spine_top) / 2}] \
    x_min [$core xMin] x_max [$core xMax] \
    pitch [expr {400 * $dbu}] group_size 512 group_span [expr {400 * $dbu}] groups_per_tap 8 \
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
set port [$block findBTerm clk_core]
set port_box [$port getBBox]
set core_net [$port getNet]
set sinks [$core_net getITerms]
set riser [trunk_net clk_core_riser]
trunk_buffer root clk_core_root [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$core yMin] $core_net $riser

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
set cts_args [list -clk_nets $build_nets -sink_clustering_enable -repair_clock_nets]
append_env_var cts_args CTS_BUF_DISTANCE -distance_between_buffers 1
append_env_var cts_args CTS_CLUSTER_SIZE -sink_clustering_size 1
append_env_var cts_args CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter 1
append_env_var cts_args CTS_BUF_LIST -buf_list 1
append_env_var cts_args CTS_LIB_NAME -library 1
set ::env(CTS_ARGS) $cts_args
utl::info FLW 933 "clk_core trunks at y [expr {$trunk_y / double($dbu)}] um from x [expr {$center_x / double($dbu)}] um,\
    [llength $group_nets] group taps, tree built on [llength $build_nets] nets"
