# clk_core branches evened out after the tree, then the release's repair
# The tree builder builds each group net of the trunks on its own, so the branches end at different
# latencies. Delay buffers go in front of the early ones, at the spine taps where every branch of a
# tap is early and then at the group taps, until each branch's mean arrival is within half a buffer
# of the latest.

source $::env(FLOW_SCRIPTS)/site_search.tcl

set block [ord::get_db_block]

# Hooks run inside a procedure, so the procedures below share these by name.
global delay_rows delay_taken delay_serial delay_master
set delay_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

proc is_buffer {inst} {
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
}

proc sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend pins {*}[sink_pins [[$inst findITerm X] getNet]]
        } else {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# One delay buffer in front of a cell's input, on the free site nearest it
proc add_delay {inst} {
    global delay_rows delay_taken delay_master delay_serial
    set block [ord::get_db_block]
    set input [$inst findITerm A]
    set upper [$input getNet]
    set box [$inst getBBox]
    set spot [site_nearest $delay_rows $delay_taken $delay_master A [$box xMin] [$box yMin] \
        [expr {200 * [$block getDbUnitsPerMicron]}]]
    if {$spot eq {}} {
        utl::error FLW 935 "no free site near [$inst getName] for a delay buffer"
    }
    set name [$inst getName]_delay_[incr delay_serial]
    set buffer [odb::dbInst_create $block $delay_master $name]
    site_place $buffer $spot
    lassign $spot - x y
    site_take delay_taken $y $x [expr {$x + [$delay_master getWidth]}]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set kept [list [$upper isDoNotTouch] [$inst isDoNotTouch]]
    $upper setDoNotTouch 0
    $inst setDoNotTouch 0
    $input disconnect
    [$buffer findITerm A] connect $upper
    [$buffer findITerm X] connect $net
    $input connect $net
    $upper setDoNotTouch [lindex $kept 0]
    $inst setDoNotTouch [lindex $kept 1]
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    return $buffer
}

proc remove_delay {inst buffer} {
    set input [$inst findITerm A]
    set upper [[$buffer findITerm A] getNet]
    set net [$input getNet]
    set kept [list [$upper isDoNotTouch] [$inst isDoNotTouch]]
    foreach object [list $upper $inst $buffer $net] {
        $object setDoNotTouch 0
    }
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $input connect $upper
    $upper setDoNotTouch [lindex $kept 0]
    $inst setDoNotTouch [lindex $kept 1]
}

# Buffers in front of inst while the mean of every pin set it carries stays at or below the target,
# and the last one is kept only if it brings the latest of them nearer the target than it was
proc delay_to {inst pin_sets target} {
    set added 0
    while {1} {
        set latest [tcl::mathfunc::max {*}[lmap pins $pin_sets {mean_arrival $pins}]]
        if {$target - $latest < 0.02} {
            return $added
        }
        set buffer [add_delay $inst]
        estimate_parasitics -placement
        set later [tcl::mathfunc::max {*}[lmap pins $pin_sets {mean_arrival $pins}]]
        if {$later - $target > $target - $latest} {
            remove_delay $inst $buffer
            estimate_parasitics -placement
            return $added
        }
        incr added
    }
}

# Spine taps and their loads: group taps and branch buffers, each with the clock pins below it
estimate_parasitics -placement
set spine_taps {}
foreach inst [$block getInsts] {
    if {![regexp {_tap_[ew][0-9]+_[0-9]+$} [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            set load [$iterm getInst]
            lappend loads [list $load [sink_pins [[$load findITerm X] getNet]]]
        }
    }
    lappend spine_taps [list $inst $loads]
}
set target 0
foreach spine_tap $spine_taps {
    foreach load [lindex $spine_tap 1] {
        set target [expr {max($target, [mean_arrival [lindex $load 1]])}]
    }
}

set delay_rows [site_rows $block]
set delay_taken [site_taken $block]
set delay_serial 0
set added 0
foreach pass {1 2} {
    foreach spine_tap $spine_taps {
        lassign $spine_tap inst loads
        incr added [delay_to $inst [lmap load $loads {lindex $load 1}] $target]
        foreach load $loads {
            incr added [delay_to [lindex $load 0] [list [lindex $load 1]] $target]
        }
    }
}
utl::info FLW 934 "clk_core branches evened out to [format %.3f $target] ns with $added delay buffers"

# Repair must neither move nor resize the core tree, or the branches part again.
proc hold_tree {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm GCLK]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        $inst setDoNotTouch 1
        $inst setPlacementStatus FIRM
        hold_tree [$output getNet]
    }
}
hold_tree [[$block findBTerm clk_core] getNet]

source $::env(FLOW_SCRIPTS)/post_cts.tcl
