# Hold of the SRAM read-capture flops against the time dout stays valid, at one corner
# The macros' Liberty has no arc for dout turning invalid after the rising clock edge, so the timer
# never checks this hold. Every capture flop must sample within the window after its macro's clock:
# (latest clock at the flop) - (earliest clock at the macro) - (the late-early spread on their shared
# clock path) + the flop's hold + uncertainty. The shared path cannot be early and late at once, so its
# spread is credited as the timer's reconvergence pessimism removal does.

proc fail {message} {
    puts "capture hold FAIL: $message"
    exit 1
}

# A figure read from the timer, or a failure where there is none
proc figure {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no value for $what (read '$value')"
    }
    return $value
}

# Corner
foreach name {CAPTURE_CORNER LAYOUT_IN CAF_SDC VIEWS_DIR CAPTURE_OUT CAPTURE_WINDOW_NS CAPTURE_UNCERTAINTY_NS CAPTURE_FLOPS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CAPTURE_CORNER)
set corners {
    slow {sky130_fd_sc_hd__ss_100C_1v60 max}
    typical {sky130_fd_sc_hd__tt_025C_1v80 nom}
    fast {sky130_fd_sc_hd__ff_n40C_1v95 min}
}
if {![dict exists $corners $corner]} {
    fail "unknown corner '$corner', expected one of [dict keys $corners]"
}
lassign [dict get $corners $corner] cells rules
set window [figure $::env(CAPTURE_WINDOW_NS) "the window"]
set uncertainty [figure $::env(CAPTURE_UNCERTAINTY_NS) "the uncertainty"]
set expected $::env(CAPTURE_FLOPS)

# Libraries and layout
set kit $::env(PDK_ROOT)/sky130A
read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/$cells.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(VIEWS_DIR)/${macro}_TT_1p8V_25C.lib
}
read_db $::env(LAYOUT_IN)

# Parasitics of this corner
set spef $::env(CAPTURE_OUT)/hongze_caf_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $spef
read_spef $spef

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CAF_SDC)

# Hold requirement of a capture flop: the larger of the rising and falling D checks, taken from the
# timer's min path out of the macro, so the table is looked up at the slews of this layout.
proc library_hold {data_pin macro clock} {
    set flop [get_full_name [get_cells -of_objects $data_pin]]
    set holds {}
    foreach edge {-rise_to -fall_to} {
        with_output_to_variable text [list report_checks -path_delay min $edge $data_pin -digits 4]
        if {![regexp -line "^Startpoint: (\\S+)\\s*\n\\s*\\(falling edge-triggered flip-flop clocked by (\\S+)\\)" \
                $text -> start launch]} {
            fail "no hold path $edge $flop/D"
        }
        if {$start ne $macro || $launch ne $clock} {
            fail "hold path to $flop/D starts at $start on $launch, not at $macro on $clock"
        }
        if {![regexp -line "\\(rising edge-triggered flip-flop clocked by (\\S+)\\)" $text -> capture]
                || $capture ne $clock} {
            fail "$flop is not a rising-edge flop on $clock"
        }
        if {![regexp -line {^\s*(\S+)\s+\S+\s+library hold time$} $text -> hold]} {
            fail "no library hold time $edge $flop/D"
        }
        lappend holds [figure $hold "the hold of $flop $edge"]
    }
    return [tcl::mathfunc::max {*}$holds]
}

# Clock path of a pin back to the clock port, as the driving pins of each stage
proc clock_drivers {pin} {
    set drivers {}
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return $drivers
        }
        lappend drivers [get_full_name $driver]
        set inputs {}
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            return $drivers
        }
        set pin [lindex $inputs 0]
    }
}

# Capture flops of a dout pin, through buffers and inverters
proc capture_flops {dout} {
    set flops {}
    set pending [list $dout]
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend pending [get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[get_property $cell is_sequential] && [get_property $load lib_pin_name] eq "D"} {
                lappend flops $load
            } else {
                fail "[get_full_name $dout] drives [get_full_name $load] ([get_property $cell ref_name]), which this check does not cover"
            }
        }
    }
    return $flops
}

puts "capture hold $corner: cells $cells, parasitics extracted with the $rules rules into $spef"
puts "capture hold $corner: need = lag + hold + $uncertainty ns, the lag net of the shared path's spread, against a window of $window ns"
puts [format "%-4s %-44s %-62s %8s %8s %8s %8s %8s" "" "macro port" flop lag hold need margin shared]

set total 0
set worst_margin 1e9
set worst_port ""
set failed_ports 0
set macros [lmap cell [get_cells -filter "ref_name =~ sky130_sram_*" *] {get_full_name $cell}]
foreach macro [lsort $macros] {
    foreach port {0 1} {
        set label "$macro clk$port"
        set macro_clock [get_pins $macro/clk$port]
        set clocks [get_property $macro_clock clocks]
        if {[llength $clocks] != 1} {
            fail "$label is reached by [llength $clocks] clocks"
        }
        set clock [get_property [lindex $clocks 0] name]
        set launch [figure [get_property $macro_clock arrival_min_rise] "the earliest clock at $label"]
        set macro_path [clock_drivers $macro_clock]

        set douts [get_pins $macro/dout$port*]
        set loaded [get_pins -quiet -of_objects [get_nets -quiet -of_objects $douts] -filter "direction == input"]
        if {![llength $loaded]} {
            puts [format "port %-44s no loads on dout%d, not read" $label $port]
            continue
        }
        set rows {}
        foreach dout $douts {
            foreach data_pin [capture_flops $dout] {
                set flop [get_cells -of_objects $data_pin]
                set name [get_full_name $flop]
                set flop_clock [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
                if {[llength $flop_clock] != 1} {
                    fail "$name has no single CLK pin"
                }
                set capture [figure [get_property $flop_clock arrival_max_rise] "the latest clock at $name"]
                set hold [library_hold $data_pin $macro $clock]

                # Late minus early on the shared part of the two clock paths
                set common 0.0
                foreach driver [clock_drivers $flop_clock] {
                    if {$driver in $macro_path} {
                        set pin [get_pins $driver]
                        set common [expr {[figure [get_property $pin arrival_max_rise] "the clock at $driver"]
                            - [figure [get_property $pin arrival_min_rise] "the clock at $driver"]}]
                        break
                    }
                }
                set lag [expr {$capture - $launch - $common}]
                set need [expr {$lag + $hold + $uncertainty}]
                lappend rows [list $need $name $lag $hold $common]
                puts [format "flop %-44s %-62s %8.4f %8.4f %8.4f %+8.4f %8.4f" \
                    $label $name $lag $hold $need [expr {$window - $need}] $common]
            }
        }
        if {![llength $rows]} {
            fail "$label has loads on dout$port but no capture flop"
        }
        lassign [lindex [lsort -real -decreasing -index 0 $rows] 0] need name lag hold common
        set margin [expr {$window - $need}]
        set verdict [expr {$margin < 0 ? "FAIL" : "ok"}]
        if {$margin < 0} {
            incr failed_ports
        }
        puts [format "port %-44s %2d flops, worst need %.3f ns (lag %+.3f, hold %+.3f), margin %+.3f ns %s at %s, shared path spread credited %.3f ns" \
            $label [llength $rows] $need $lag $hold $margin $verdict $name $common]
        incr total [llength $rows]
        if {$margin < $worst_margin} {
            set worst_margin $margin
            set worst_port $label
        }
    }
}

if {$total != $expected} {
    fail "$total capture flops found, $expected expected"
}
puts [format "capture hold %s: worst margin %+.3f ns at %s, %d capture flops, ports over the window: %d" \
    $corner $worst_margin $worst_port $total $failed_ports]
if {$failed_ports} {
    puts "capture hold $corner: FAIL"
    exit 1
}
puts "capture hold $corner: PASS"
