# One clock branch for each SRAM read port: its port gate and the gates of its capture flops
# The macro holds dout only briefly after the capturing edge, so the macro pin and its capture flops
# must part as low in the tree as they can. Each read port gets its own buffer on the net that clocks
# its gates. The port's gate drives the macro pin and each capture gate drives the four flops at its
# pins, so the macro and its flops part one cell above their pins. Write-only ports have no capture
# flops, and their gates stay sinks of the tree.

set block [ord::get_db_block]
set branch_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A gate at the middle of the clock pins that it drives, for the detailed placement to legalize
proc place_gate {gate} {
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    $gate setLocation [expr {$x / $count - [[$gate getMaster] getWidth] / 2}] [expr {$y / $count}]
    $gate setPlacementStatus PLACED
}

# The clock gate that drives a clock pin's net, or an error
proc pin_gate {iterm} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || [[$driver getInst] findITerm GCLK] eq "NULL"} {
        utl::error FLW 940 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    return [$driver getInst]
}

set branches 0
foreach macro [$block getInsts] {
    if {![string match sky130_sram_* [[$macro getMaster] getName]]} {
        continue
    }
    foreach port {0 1} {
        set port_gate [pin_gate [$macro findITerm clk$port]]
        place_gate $port_gate
        set gates [dict create]
        foreach iterm [$macro getITerms] {
            if {![regexp "^dout$port\\\[\\d+\\\]$" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set clock_pin [[$load getInst] findITerm CLK]
                if {[[$load getMTerm] getName] eq "D" && $clock_pin ne "NULL"} {
                    dict set gates [[pin_gate $clock_pin] getName] 1
                }
            }
        }
        if {![dict size $gates]} {
            continue
        }

        # The port's gate and its capture gates must hang on one net, the port's clock before gating.
        set trunk [[$port_gate findITerm CLK] getNet]
        set sinks [list [$port_gate findITerm CLK]]
        foreach name [dict keys $gates] {
            set clock_pin [[$block findInst $name] findITerm CLK]
            if {[$clock_pin getNet] ne $trunk} {
                utl::error FLW 941 "$name is clocked from [[$clock_pin getNet] getName], the port gate [$port_gate getName] from [$trunk getName]"
            }
            lappend sinks $clock_pin
        }

        # The placer leaves a gate between its enable and its clock pins, up to 0.5 mm from the pins,
        # and a gate drives no long wire within the clock-path slew limit. Each gate moves to the middle
        # of the pins that it clocks, as the port gates did above, and the branch buffer to the middle
        # of the gates.
        foreach sink [lrange $sinks 1 end] {
            place_gate [$sink getInst]
        }
        set x 0
        set y 0
        foreach sink $sinks {
            set box [$sink getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        regsub -all {[^A-Za-z0-9]+} [$macro getName] _ name
        set buffer [odb::dbInst_create $block $branch_master "capture_clock_buffer_${name}_$port"]
        $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "capture_clock_${name}_$port"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm X] connect $branch
        foreach sink $sinks {
            $sink disconnect
            $sink connect $branch
        }
        incr branches
        utl::info FLW 942 "[$buffer getName]: port gate and [dict size $gates] capture gates"
    }
}
utl::info FLW 943 "$branches SRAM read ports given their own clock branch"
