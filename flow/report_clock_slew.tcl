# Slew at every pin of the clock trees of the routed block at one corner and mode, against the
# clock-path limits that the layout's final SDC states
set kit $::env(PDK_ROOT)/sky130A
set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
set limit_sdc $::env(CLOCK_SLEW_LIMIT_SDC)

proc fail {message} {
    puts "FAIL clock slew: $::corner $::mode: $message"
    exit 1
}

# Clock-path limits
# Only the form that write_sdc gives is read, one clock per line. Any other line that names
# -clock_path stops the check, since a limit it could not read would go unchecked.
set limits [dict create]
if {[catch {open $limit_sdc} file]} {
    fail "cannot read $limit_sdc"
}
foreach line [split [read $file] \n] {
    if {[string first -clock_path $line] < 0} {
        continue
    }
    if {![regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{?([A-Za-z0-9_]+)\}?\]\s*$} $line \
        -> value clock] || ![string is double -strict $value]} {
        fail "unparsed clock-path line in $limit_sdc: $line"
    }
    dict set limits $clock $value
}
close $file
set clocks {clk_core clk_sample clk_apb}
foreach clock $clocks {
    if {![dict exists $limits $clock]} {
        fail "$limit_sdc states no clock-path limit for $clock (CLOCK_SLEW_NO_LIMIT=1 for a release without one)"
    }
}

lassign [dict get {
    slow {sky130_fd_sc_hd__ss_100C_1v60 max}
    typical {sky130_fd_sc_hd__tt_025C_1v80 nom}
    fast {sky130_fd_sc_hd__ff_n40C_1v95 min}
} $corner] cells rules
read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/$cells.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(VIEWS_DIR)/${macro}_TT_1p8V_25C.lib
}
read_db $::env(LAYOUT_IN)

# Parasitics
# The first mode of a corner extracts, and the next reads what it wrote.
if {$::env(CLOCK_SLEW_SPEF_IN) eq ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(CLOCK_SLEW_OUT)/hongze_caf_slew_$corner.spef
    read_spef $::env(CLOCK_SLEW_OUT)/hongze_caf_slew_$corner.spef
} else {
    read_spef $::env(CLOCK_SLEW_SPEF_IN)
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(CAF_SDC)

puts "clock-slew corner $corner mode $mode cells $cells macros TT_1p8V_25C parasitics $rules"
puts "limits from $limit_sdc: [join [lmap clock $clocks {format "%s %.4f ns" $clock [dict get $limits $clock]}] {, }]"

# Kind of a cell in the tree, and of the cell that drives a net
proc cell_kind {cell} {
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_clock_gate]} {
        return gate
    } elseif {[regexp {dly} [get_name $master]]} {
        return "delay cell"
    } elseif {[get_property $master is_buffer]} {
        return buffer
    } elseif {[get_property $master is_inverter]} {
        return inverter
    }
    return logic
}

proc driver_kind {cell} {
    set name [get_full_name $cell]
    if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
        return "clock gate"
    } elseif {[regexp {_(route_)?delay_[0-9]+$} $name]} {
        return "delay buffer"
    } elseif {[regexp {^capture_clock_} $name]} {
        return "capture branch"
    } elseif {[regexp {^clk_core_(root|repeater)} $name]} {
        return "riser"
    } elseif {[regexp {^(clkbuf|clkload|clknet)} $name]} {
        return "tree builder"
    } elseif {[regexp {_tap_|_driver$|_center$} $name]} {
        return "trunk"
    }
    return "other"
}

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}

# Walk each tree from its port
# Every entry of pins is {clock class driver driver_kind} by pin name. A pin that two trees reach
# keeps the clock with the lower limit.
set pins [dict create]
proc take {name clock class driver kind} {
    global pins limits
    if {[dict exists $pins $name]} {
        set other [lindex [dict get $pins $name] 0]
        if {[dict get $limits $other] <= [dict get $limits $clock]} {
            return
        }
    }
    dict set pins $name [list $clock $class $driver $kind]
}

foreach clock $clocks {
    set port [get_ports $clock]
    set seen {}
    set frontier [list [list [get_nets -of_objects $port] $clock port]]
    set registers 0
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item net driver kind
            if {[dict exists $seen [get_full_name $net]]} {
                continue
            }
            dict set seen [get_full_name $net] 1
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set name [get_full_name $pin]
                set cell [get_cells -of_objects $pin]
                if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
                    take $name $clock [expr {[get_property $pin lib_pin_name] in {clk0 clk1} ? "SRAM clocks" : "other loads"}] \
                        $driver $kind
                    continue
                }
                if {[dict exists $register_clock_pins $name]} {
                    take $name $clock registers $driver $kind
                    incr registers
                    continue
                }
                set outputs {}
                foreach edge [get_timing_edges -from $pin] {
                    set to [get_property $edge to_pin]
                    set out_net [get_nets -quiet -of_objects $to]
                    if {[get_property $to direction] eq "output" && $out_net ne "" && $out_net ne "NULL"} {
                        lappend outputs $to $out_net
                    }
                }
                if {![llength $outputs]} {
                    take $name $clock "other loads" $driver $kind
                    continue
                }
                set class [cell_kind $cell]
                take $name $clock "$class inputs" $driver $kind
                set own_kind [driver_kind $cell]
                foreach {to out_net} $outputs {
                    take [get_full_name $to] $clock "$class outputs" [get_full_name $to] $own_kind
                    lappend next [list $out_net [get_full_name $to] $own_kind]
                }
            }
        }
        set frontier $next
    }
    if {!$registers} {
        fail "$clock reaches no register"
    }
}

# Slew at each pin
set entries {}
dict for {name entry} $pins {
    lassign $entry clock class driver kind
    set pin [get_pins $name]
    if {$clock ni [lmap found [get_property $pin clocks] {get_full_name $found}]} {
        fail "the timer has no $clock at $name"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0 || $slew > 1e6} {
        fail "no slew at $name"
    }
    set limit [dict get $limits $clock]
    lappend entries [list $name $clock $class $driver $kind $slew [expr {$slew - $limit}]]
}

# Worst slew and pins over the limit by group: $field 1 clock, 2 class, 4 driver kind
proc group_table {title field entries} {
    set groups [dict create]
    foreach entry $entries {
        dict lappend groups [lindex $entry $field] $entry
    }
    puts [format "%-18s %6s %9s %6s  %s" $title pins "worst ns" over "worst pin"]
    foreach group [lsort [dict keys $groups]] {
        set members [lsort -real -decreasing -index 5 [dict get $groups $group]]
        set over 0
        foreach entry $members {
            if {[lindex $entry 6] > 0} {
                incr over
            }
        }
        set worst [lindex $members 0]
        puts [format "%-18s %6d %9.4f %6d  %s" $group [llength $members] [lindex $worst 5] $over [lindex $worst 0]]
    }
}
group_table clock 1 $entries
group_table class 2 $entries
group_table "driver kind" 4 $entries

# Worst pins against their limits
set entries [lsort -real -decreasing -index 6 $entries]
foreach entry [lrange $entries 0 19] {
    lassign $entry name clock class driver kind slew margin
    set source [expr {$driver eq $name ? "" : ", driven by $driver"}]
    puts [format "worst %.4f ns %+.4f %s %s (%s, %s)%s" $slew $margin $clock $name $class $kind $source]
}

set over 0
foreach entry $entries {
    if {[lindex $entry 6] > 0} {
        incr over
    }
}
set worst [lindex [lsort -real -decreasing -index 5 $entries] 0]
puts [format "clock-slew verdict %s %s: %s %d of %d pins over the limit, worst %.4f ns at %s" $corner $mode \
    [expr {$over ? "FAIL" : "PASS"}] $over [llength $entries] [lindex $worst 5] [lindex $worst 0]]
exit [expr {$over > 0}]
