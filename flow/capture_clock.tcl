# One clock branch for each SRAM read port and its capture flops
# The macro holds dout only briefly after the capturing edge, and a capture flop whose clock leaves
# the tree far from the macro's own branch gets the whole on-chip variation of the split paths on top
# of its lag. Each read port therefore gets its own buffer, on the net that drove the macro's clock
# pin, which clocks the macro and all of its capture flops.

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

# The net at the top of a pin's clock path, above every buffer: a gate's output or the clock port
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set branches 0
set moved 0
set emptied [dict create]
foreach macro [$block getInsts] {
    if {![string match sky130_sram_* [[$macro getMaster] getName]]} {
        continue
    }
    foreach port {0 1} {
        set clock_pin [$macro findITerm clk$port]
        set leaf_net [$clock_pin getNet]
        set sinks {}
        foreach iterm [$macro getITerms] {
            if {![regexp "^dout$port\\\[\\d+\\\]$" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
                    lappend sinks [[$load getInst] findITerm CLK]
                }
            }
        }
        if {![llength $sinks]} {
            continue
        }

        # The branch hangs where the macro's clock pin hung: above its buffer if a tree is built,
        # else on the clock net itself
        set leaf [net_driver $leaf_net]
        set trunk $leaf_net
        if {$leaf ne "" && [[$leaf getInst] findITerm A] ne "NULL"} {
            set trunk [[[$leaf getInst] findITerm A] getNet]
        }

        # A flop behind another gate than the macro's must keep its own clock.
        set root [clock_root $clock_pin]
        foreach sink $sinks {
            if {[clock_root $sink] ne $root} {
                utl::error FLW 913 "[[$sink getInst] getName] is clocked from [clock_root $sink], the macro [$macro getName] from $root"
            }
        }

        # Its buffer sits at the middle of its sinks
        lappend sinks $clock_pin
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
            dict set emptied [[$sink getNet] getName] 1
            $sink disconnect
            $sink connect $branch
        }
        incr branches
        incr moved [llength $sinks]
    }
}

# Tree buffers left without loads, from the leaves upwards
set removed 0
while {[dict size $emptied]} {
    set name [lindex [dict keys $emptied] 0]
    dict unset emptied $name
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    dict set emptied [$input getName] 1
}
utl::info FLW 912 "$branches SRAM read ports given their own clock branch, $moved clock pins moved, $removed emptied tree buffers removed"
