# Delay buffers on clk_core's branches, for the steps that even the branches out
# The including hook sets delay_rows, delay_taken, delay_serial, delay_name, delay_master,
# delay_slew (the largest slew that a delay cell may leave at its load) and delay_estimate (the
# parasitics: -placement or -global_routing), which
# the procedures share by name, since hooks run inside a procedure.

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
        } elseif {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
            lappend pins {*}[sink_pins [[$inst findITerm GCLK] getNet]]
        } else {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

# Slew at a pin, the largest over the corners loaded
proc iterm_slew {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
}

# Slew at a buffer's or gate's clock input
proc input_slew {inst} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK]
    }
    return [iterm_slew $iterm]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# One delay buffer in front of a cell's input, on the free site nearest it
proc add_delay {inst {master ""}} {
    global delay_rows delay_taken delay_master delay_serial delay_name
    if {$master eq ""} {
        set master $delay_master
    }
    set block [ord::get_db_block]
    set input [$inst findITerm A]
    set upper [$input getNet]
    set box [$inst getBBox]
    set spot [site_nearest $delay_rows $delay_taken $master A [$box xMin] [$box yMin] \
        [expr {200 * [$block getDbUnitsPerMicron]}]]
    if {$spot eq {}} {
        utl::error FLW 935 "no free site near [$inst getName] for a delay buffer"
    }
    set name [$inst getName]_${delay_name}_[incr delay_serial]
    set buffer [odb::dbInst_create $block $master $name]
    site_place $buffer $spot
    lassign $spot - x y
    site_take delay_taken $y $x [expr {$x + [$master getWidth]}]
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
    global delay_estimate delay_slew
    set added 0
    while {1} {
        set latest [tcl::mathfunc::max {*}[lmap pins $pin_sets {mean_arrival $pins}]]
        if {$target - $latest < 0.02} {
            return $added
        }
        set buffer [add_delay $inst]
        estimate_parasitics $delay_estimate
        set later [tcl::mathfunc::max {*}[lmap pins $pin_sets {mean_arrival $pins}]]
        if {$later - $target > $target - $latest || [input_slew $inst] > $delay_slew} {
            remove_delay $inst $buffer
            estimate_parasitics $delay_estimate
            return $added
        }
        incr added
    }
}
