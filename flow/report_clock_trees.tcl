# Clock trees of the routed block at one corner: insertion delay, skew, sinks and depth
set corner $::env(CLOCK_TREE_CORNER)
set kit $::env(PDK_ROOT)/sky130A
set cells [dict get {
    slow sky130_fd_sc_hd__ss_100C_1v60
    fast sky130_fd_sc_hd__ff_n40C_1v95
    typical sky130_fd_sc_hd__tt_025C_1v80
} $corner]
set rules [dict get {slow max fast min typical nom} $corner]

proc fail {message} {
    puts "FAIL clock trees: $message"
    exit 1
}

read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/$cells.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(VIEWS_DIR)/${macro}_TT_1p8V_25C.lib
}
read_db $::env(LAYOUT_IN)

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(CLOCK_TREE_OUT)/hongze_caf_$corner.spef
read_spef $::env(CLOCK_TREE_OUT)/hongze_caf_$corner.spef

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CAF_SDC)

puts "clock-trees corner $corner cells $cells macros TT_1p8V_25C parasitics $rules"

# Register classes
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
    dict set latches [get_full_name $cell] 1
}
set flop_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set flop_clock_pins [get_full_name $pin] 1
}

# Walk each tree from its port
# A sink's arrival is read on the edge that the port's rising edge becomes there, so the
# inverters met on the way are counted.
set owner {}
foreach clock {clk_core clk_sample clk_apb} {
    set port [get_ports $clock]
    set start [get_property $port arrival_max_rise]
    if {![string is double -strict $start] || abs($start) > 1e6} {
        fail "$clock has no arrival at its port"
    }
    set tree {buffer 0 inverter 0 gate 0 logic 0 latch 0}
    set sinks {flops {} srams {}}
    set others {}
    set seen {}
    set frontier [list [list [get_nets -of_objects $port] 0 0]]
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item net depth inverted
            if {[dict exists $seen [get_full_name $net]]} {
                continue
            }
            dict set seen [get_full_name $net] 1
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set name [get_full_name $pin]
                set cell [get_cells -of_objects $pin]
                set master [get_lib_cells -of_objects $cell]
                if {[get_property $master is_memory]} {
                    if {[get_property $pin lib_pin_name] in {clk0 clk1}} {
                        dict lappend sinks srams [list $name $depth $inverted]
                    } else {
                        lappend others $name
                    }
                    continue
                }
                if {[dict exists $flop_clock_pins $name]} {
                    dict lappend sinks flops [list $name $depth $inverted]
                    continue
                }
                if {[dict exists $latches [get_full_name $cell]]} {
                    dict incr tree latch
                    continue
                }
                set outputs {}
                foreach edge [get_timing_edges -from $pin] {
                    set sense [get_property $edge sense]
                    set to [get_property $edge to_pin]
                    # An output without a net, as on an antenna load cell, leads nowhere.
                    set out_net [get_nets -quiet -of_objects $to]
                    if {[get_property $to direction] ne "output" || $out_net eq "" || $out_net eq "NULL"} {
                        continue
                    }
                    if {$sense eq "positive_unate"} {
                        lappend outputs [list $to $inverted]
                    } elseif {$sense eq "negative_unate"} {
                        lappend outputs [list $to [expr {!$inverted}]]
                    } elseif {$sense eq "non_unate"} {
                        fail "$clock passes $name ([get_property $cell ref_name]) with no known sense"
                    }
                }
                if {![llength $outputs]} {
                    lappend others $name
                    continue
                }
                if {[get_property $master is_clock_gate]} {
                    dict incr tree gate
                } elseif {[get_property $master is_buffer]} {
                    dict incr tree buffer
                } elseif {[get_property $master is_inverter]} {
                    dict incr tree inverter
                } else {
                    dict incr tree logic
                }
                foreach output $outputs {
                    lassign $output to sense
                    lappend next [list [get_nets -of_objects $to] [expr {$depth + 1}] $sense]
                }
            }
        }
        set frontier $next
    }

    puts [format "tree %s buffers %d inverters %d gates %d logic %d latches %d" $clock \
        [dict get $tree buffer] [dict get $tree inverter] [dict get $tree gate] \
        [dict get $tree logic] [dict get $tree latch]]
    puts "loads $clock other [llength $others]"
    foreach name $others {
        puts "other $clock $name"
    }

    # Insertion delay, skew and depth by kind of sink
    foreach kind {flops srams} {
        set entries {}
        foreach sink [dict get $sinks $kind] {
            lassign $sink name depth inverted
            if {[dict exists $owner $name]} {
                fail "$name is reached by [dict get $owner $name] and $clock"
            }
            dict set owner $name $clock
            set pin [get_pins $name]
            if {$clock ni [lmap found [get_property $pin clocks] {get_full_name $found}]} {
                fail "the timer has no $clock at $name"
            }
            set edge [expr {$inverted ? "fall" : "rise"}]
            set arrival [get_property $pin arrival_max_$edge]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                fail "no $edge arrival at $name"
            }
            lappend entries [list [expr {$arrival - $start}] $depth $name]
        }
        if {![llength $entries]} {
            if {$kind eq "flops"} {
                fail "$clock reaches no flop"
            }
            puts "sinks $clock $kind count 0"
            continue
        }
        set entries [lsort -real -index 0 $entries]
        set total 0.0
        foreach entry $entries {
            set total [expr {$total + [lindex $entry 0]}]
        }
        set depths [lsort -integer [lmap entry $entries {lindex $entry 1}]]
        set least [lindex $entries 0]
        set most [lindex $entries end]
        puts [format "sinks %s %s count %d insertion %.3f %.3f %.3f skew %.3f depth %d %d" \
            $clock $kind [llength $entries] [lindex $least 0] [expr {$total / [llength $entries]}] \
            [lindex $most 0] [expr {[lindex $most 0] - [lindex $least 0]}] \
            [lindex $depths 0] [lindex $depths end]]
        puts [format "earliest %s %s %.3f %s" $clock $kind [lindex $least 0] [lindex $least 2]]
        puts [format "latest %s %s %.3f %s" $clock $kind [lindex $most 0] [lindex $most 2]]
        if {$kind eq "srams"} {
            foreach entry [lsort -index 2 $entries] {
                puts [format "sram %s %s insertion %.3f depth %d" $clock [lindex $entry 2] \
                    [lindex $entry 0] [lindex $entry 1]]
            }
        }
    }
}

# Every flop and SRAM clock pin must hang on one of the trees
set missing {}
foreach name [dict keys $flop_clock_pins] {
    if {![dict exists $owner $name]} {
        lappend missing $name
    }
}
foreach macro [get_cells -filter "ref_name =~ sky130_sram_*" *] {
    foreach port {clk0 clk1} {
        set name [get_full_name $macro]/$port
        if {![dict exists $owner $name] && [lsearch -exact $missing $name] < 0} {
            lappend missing $name
        }
    }
}
if {[llength $missing]} {
    fail "[llength $missing] clock pins on no tree, such as [lindex $missing 0]"
}
puts "clock-trees done"
