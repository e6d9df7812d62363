# Clock-pin slew of the routed block at one corner, with parasitics extracted from its wires
set kit $::env(PDK_ROOT)/sky130A
set limit $::env(CLOCK_SLEW_LIMIT_NS)
set corner $::env(CLOCK_SLEW_CORNER)

proc fail {message} {
    puts "FAIL clock slew: $message"
    exit 1
}

lassign [dict get {
    slow {sky130_fd_sc_hd__ss_100C_1v60 max}
    typical {sky130_fd_sc_hd__tt_025C_1v80 nom}
} $corner] cells rules
read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/$cells.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(VIEWS_DIR)/${macro}_TT_1p8V_25C.lib
}
read_db $::env(LAYOUT_IN)

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(CLOCK_SLEW_OUT)/hongze_caf_slew_$corner.spef
read_spef $::env(CLOCK_SLEW_OUT)/hongze_caf_slew_$corner.spef

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CAF_SDC)

# Clock pins by class: register clock pins, clock gate inputs and SRAM clock pins
set classes [dict create registers {} gates {} srams {}]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
        dict lappend classes registers $pin
    }
}
foreach cell [get_cells -hierarchical *] {
    set master [get_lib_cells -quiet -of_objects $cell]
    if {$master eq ""} {
        continue
    }
    if {[get_property $master is_clock_gate]} {
        dict lappend classes gates [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif {[get_property $master is_memory]} {
        foreach name {clk0 clk1} {
            dict lappend classes srams [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
        }
    }
}

# Kind of the cell that drives a clock pin
proc driver_kind {name} {
    if {[regexp {^capture_clock_} $name]} {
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

puts "clock-slew corner $corner, pins counted over $limit ns, the sign-off limit at the typical corner"
puts [format "%-10s %6s %9s %6s  %s" class pins "worst ns" over "worst pin, driven by"]
set drivers [dict create]
set kinds [dict create]
dict for {class pins} $classes {
    if {![llength $pins]} {
        fail "no $class clock pins"
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew > 1e6} {
            fail "no slew at [get_full_name $pin]"
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set kind [driver_kind [get_full_name [get_cells -of_objects $driver]]]
        if {$class ne "srams" && (![dict exists $kinds $kind] || [lindex [dict get $kinds $kind] 0] < $slew)} {
            dict set kinds $kind [list $slew [get_full_name $pin]]
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
        if {$slew > $limit} {
            incr over
        }
        if {$slew > $limit && $corner eq "typical"} {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set key "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"
            if {![dict exists $drivers $key] || [dict get $drivers $key] < $slew} {
                dict set drivers $key $slew
            }
        }
    }
    set driver [get_pins -of_objects [get_nets -of_objects $worst_pin] -filter "direction == output"]
    puts [format "%-10s %6d %9.4f %6d  %s, %s" $class [llength $pins] $worst $over [get_full_name $worst_pin] \
        [get_full_name $driver]]
}

# Worst register or gate clock pin by the kind of its driver
dict for {kind worst} $kinds {
    puts [format "driver %-15s worst %.4f ns at %s" $kind {*}$worst]
}

# Nets whose clock pins exceed the limit at the typical corner, by driver
foreach {key slew} [lsort -stride 2 -index 1 -real -decreasing $drivers] {
    puts [format "over %.4f ns behind %s" $slew $key]
}
