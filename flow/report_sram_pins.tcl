# Slew at every SRAM address and mask pin and at its driver, at one corner
set corner $::env(SRAM_PIN_CORNER)
set cells [dict get {
    slow sky130_fd_sc_hd__ss_100C_1v60
    typical sky130_fd_sc_hd__tt_025C_1v80
    fast sky130_fd_sc_hd__ff_n40C_1v95
} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cells.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(VIEWS_DIR)/${macro}_TT_1p8V_25C.lib
}
read_db $::env(LAYOUT_IN)

# Parasitics
# A placed layout has no SPEF, so its wires are estimated with the platform's layer values.
set spef [expr {[info exists ::env(SPEF_IN)] ? $::env(SPEF_IN) : ""}]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "from [file tail $spef]"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CAF_SDC)

# Limits
# The macro's view measures slew between 10% and 90% and holds these pins to 0.040 ns. The timer
# gives the slew at the macro pin in those terms, but at the driver in the cells' terms, 20% to
# 80%, so the same edge is held there to 0.040 x 0.6 / 0.8 = 0.030 ns.
set pin_limit 0.040
set cell_terms [expr {(80 - 20) / double(90 - 10)}]
set driver_limit [expr {$pin_limit * $cell_terms}]
# Eight macros: four of 9 + 9 + 4 pins and four of 8 + 8 + 4.
set expected_pins 168
# floorplan's aim for the pin inverter, reported only
set reach 10.0

proc net_drivers {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    return [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
        [get_ports -quiet -of_objects $net -filter "direction == input"]]
}

# The cell or port that feeds the buffer of a pin's chain
proc chain_source {pin} {
    set drivers [net_drivers $pin]
    while {[llength $drivers] == 1 && ![get_property $drivers is_port]} {
        set cell [get_cells -of_objects $drivers]
        if {![regexp {^sram_(pin|drive|buffer)_} [get_full_name $cell]]} {
            break
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            break
        }
        set drivers [net_drivers $inputs]
    }
    return $drivers
}

proc centre {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc slew {pin} {
    set value [get_property $pin slew_max]
    if {![string is double -strict $value]} {
        return ""
    }
    return $value
}

proc shown {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.4f $value]
}

# Pins
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pins {}
foreach macro [get_cells -filter "ref_name =~ sky130_sram_*" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[regexp {/(addr[01]|wmask0)\[\d+\]$} [get_full_name $pin]]} {
            dict set pins [get_full_name $pin] $pin
        }
    }
}

puts [format "%-40s %-48s %-10s %8s %8s %7s  %s" pin driver master "driver" "pin" um verdict]
puts [format "%-40s %-48s %-10s %8s %8s" "" "" "" "20-80%" "10-90%"]
set failures 0
set driven 0
set tied 0
set worst_pin {0.0 -}
set worst_driver {0.0 -}
set worst_distance {0.0 -}
set far 0
foreach name [lsort -dictionary [dict keys $pins]] {
    set pin [dict get $pins $name]
    set drivers [net_drivers $pin]
    if {[llength $drivers] != 1 || [get_property $drivers is_port]} {
        set driver [expr {[llength $drivers] ? [join [get_full_name $drivers]] : "-"}]
        puts [format "%-40s %-48s %-10s %8s %8s %7s  FAIL %s" $name $driver - - - - \
            [expr {[llength $drivers] ? "not driven by one cell" : "undriven"}]]
        incr failures
        continue
    }

    set cell [get_cells -of_objects $drivers]
    set driver [get_full_name $cell]
    set master [string map {sky130_fd_sc_hd__ ""} [get_property $cell ref_name]]
    set driver_slew [slew $drivers]
    set pin_slew [slew $pin]
    lassign [centre $drivers] driver_x driver_y
    lassign [centre $pin] pin_x pin_y
    set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}]
    if {$distance > [lindex $worst_distance 0]} {
        set worst_distance [list $distance $name]
    }
    if {$distance > $reach} {
        incr far
    }
    set row [format "%-40s %-48s %-10s %8s %8s %7.2f" $name $driver $master \
        [shown $driver_slew] [shown $pin_slew] $distance]

    # Constant pins
    # Only a mask pin may be tied, and only by a tie cell at the head of its chain.
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
        set source [chain_source $pin]
        set function ""
        if {[llength $source] == 1 && ![get_property $source is_port]} {
            set source_cell [get_cells -of_objects $source]
            set library_pin [get_lib_pins -quiet \
                */[get_property $source_cell ref_name]/[get_property $source lib_pin_name]]
            if {$library_pin ne ""} {
                set function [get_property $library_pin function]
            }
            set source [format "%s (%s)" [get_full_name $source_cell] \
                [string map {sky130_fd_sc_hd__ ""} [get_property $source_cell ref_name]]]
        } elseif {[llength $source]} {
            set source [join [get_full_name $source]]
        } else {
            set source "nothing"
        }
        if {[string match */wmask0* $name] && $function eq $value} {
            puts "$row  tied $value by $source"
            incr tied
        } else {
            puts "$row  FAIL constant $value from $source"
            incr failures
        }
        continue
    }

    incr driven
    set problems {}
    if {$driver_slew eq "" || $pin_slew eq "" || $driver_slew <= 0 || $pin_slew <= 0} {
        lappend problems "no slew"
    } else {
        if {$pin_slew > [lindex $worst_pin 0]} {
            set worst_pin [list $pin_slew $name]
        }
        if {$driver_slew > [lindex $worst_driver 0]} {
            set worst_driver [list $driver_slew $name]
        }
        if {$pin_slew > $pin_limit} {
            lappend problems [format "pin slew over %.3f ns" $pin_limit]
        }
        if {$driver_slew > $driver_limit} {
            lappend problems [format "driver slew over %.3f ns" $driver_limit]
        }
    }
    if {[llength $problems]} {
        puts "$row  FAIL [join $problems {, }]"
        incr failures
    } else {
        puts "$row  ok"
    }
}

# Summary
set count [dict size $pins]
puts ""
puts "sram pins corner $corner ($cells), parasitics $parasitics"
puts [format "sram pins %d: %d driven, %d tied, %d failing" $count $driven $tied $failures]
lassign $worst_pin slew name
puts [format "sram pins worst at the pin %.4f ns (10-90%%), %.4f ns (20-80%%), limit %.3f ns (10-90%%), %s" \
    $slew [expr {$slew * $cell_terms}] $pin_limit $name]
lassign $worst_driver slew name
puts [format "sram pins worst at the driver %.4f ns (20-80%%), %.4f ns (10-90%%), limit %.3f ns (20-80%%), %s" \
    $slew [expr {$slew / $cell_terms}] $driver_limit $name]
lassign $worst_distance distance name
puts [format "sram pins distance from driver to pin %.2f um at most (%s), %d over %.0f um, not judged" \
    $distance $name $far $reach]
if {$count != $expected_pins || $failures > 0} {
    puts "FAIL sram pins $corner: $failures of $count pins failing, $expected_pins pins expected"
    exit 1
}
puts "PASS sram pins $corner: every driven pin within its slew limits"
