# clk_core branches evened out after the tree, then the release's repair
# The tree builder builds each group net of the trunks on its own, and the planned nets above the
# group taps have repeaters where their loads are far, so the branches end at different latencies.
# Delay buffers go in front of the early ones, at the spine taps where every group of a tap is early
# and then at the group taps, until each group's mean arrival, gated registers and macro pins
# included, is within half a buffer of the latest.

source $::env(FLOW_SCRIPTS)/site_search.tcl

set block [ord::get_db_block]

# Hooks run inside a procedure, so the procedures below share these by name.
global delay_rows delay_taken delay_serial delay_master delay_name delay_estimate delay_slew
set delay_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set delay_slew 0.12
set delay_name delay
set delay_estimate -placement
source $::env(FLOW_SCRIPTS)/bu2_power/clock_delays.tcl

# Spine taps and their group taps, each with the clock pins below it
estimate_parasitics -placement
set spine_taps [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*_tap_[ew][0-9]+_[0-9]+)_[0-9]+$} [$inst getName] - spine]} {
        dict lappend spine_taps $spine [list $inst [sink_pins [[$inst findITerm X] getNet]]]
    }
}
set target 0
dict for {spine loads} $spine_taps {
    foreach load $loads {
        set target [expr {max($target, [mean_arrival [lindex $load 1]])}]
    }
}

set delay_rows [site_rows $block]
set delay_taken [site_taken $block]
set delay_serial 0
set added 0
foreach pass {1 2} {
    dict for {spine loads} $spine_taps {
        set inst [$block findInst $spine]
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

set_max_transition -clock_path 0.150 [all_clocks]

source $::env(FLOW_SCRIPTS)/post_cts.tcl
