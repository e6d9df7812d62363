# Scan chains stitched by location
# Chains 0 to 5 take the clk_core flops, chain 6 those of clk_sample and chain 7 those of clk_apb.
# A flop whose Q feeds only the D pin of another flop of its domain (a synchronizer stage,
# a shift register) keeps that flop as its successor, so no chain ends on such a stage and
# the first stage of a synchronizer feeds nothing but the second. Flops that take the
# falling edge come first in each chain, so that every edge change is falling to rising.

set block [ord::get_db_block]
set chain_count {clk_core 6 clk_sample 1 clk_apb 1}
set first_chain {clk_core 0 clk_sample 6 clk_apb 7}

proc stitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock root and edge of a clock pin: through buffers, inverters and clock gates
proc stitch_clock_root {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] [expr {$inversions % 2}]]
            }
        }
        set driver [stitch_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set cell [[[$driver getInst] getMaster] getName]
        set inst [$driver getInst]
        if {[regexp {__(clk)?inv_|__bufinv_} $cell]} {
            incr inversions
            set iterm [$inst findITerm A]
        } elseif {[regexp {__(clk)?buf_|__bufbuf_|__clkdlybuf|__dlygate|__dlymetal} $cell]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {__s?dlclkp} $cell]} {
            set iterm [$inst findITerm CLK]
        } else {
            return {}
        }
    }
    return {}
}

# Scan flops by domain
set flops {}
set domain_of [dict create]
set falling [dict create]
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || $scan_in eq ""} {
        continue
    }
    set root [stitch_clock_root [$inst findITerm CLK]]
    if {$root eq {} || ![dict exists $chain_count [lindex $root 0]]} {
        utl::warn FLW 920 "[$inst getName] has no clock port that a chain serves"
        continue
    }
    dict set domain_of $inst [lindex $root 0]
    dict set falling $inst [lindex $root 1]
    lappend flops $inst
}

# Successors that must follow directly
set next [dict create]
set has_previous [dict create]
foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || $net eq "" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    set successor [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain_of $successor]
            || [dict get $domain_of $successor] ne [dict get $domain_of $inst]
            || [dict exists $has_previous $successor] || $successor eq $inst} {
        continue
    }
    dict set next $inst $successor
    dict set has_previous $successor 1
}

# Segments: a head and its forced successors
set segments {}
foreach inst $flops {
    if {[dict exists $has_previous $inst]} {
        continue
    }
    set members [list $inst]
    set edge [dict get $falling $inst]
    while {[dict exists $next [lindex $members end]]} {
        set member [dict get $next [lindex $members end]]
        lappend members $member
        set edge [expr {$edge || [dict get $falling $member]}]
    }
    set box [$inst getBBox]
    lappend segments [list [dict get $domain_of $inst] $edge [$box xMin] [$box yMin] [llength $members] $members]
}

# Chains: vertical stripes of equal flop count, snaked through bands 50 um high
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {50 * $dbu}]
set chains [dict create]
dict for {domain count} $chain_count {
    set mine [lsort -integer -index 2 [lsearch -all -inline -index 0 $segments $domain]]
    set total 0
    foreach segment $mine {
        incr total [lindex $segment 4]
    }
    set stripe 0
    set filled 0
    set groups [dict create]
    foreach segment $mine {
        if {$filled >= ($stripe + 1) * double($total) / $count && $stripe < $count - 1} {
            incr stripe
        }
        dict lappend groups $stripe $segment
        incr filled [lindex $segment 4]
    }
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set order {}
        if {[dict exists $groups $stripe]} {
            foreach edge {1 0} {
                set keyed {}
                foreach segment [lsearch -all -inline -index 1 [dict get $groups $stripe] $edge] {
                    set row [expr {[lindex $segment 3] / $band}]
                    set x [lindex $segment 2]
                    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $segment]
                }
                foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
                    lappend order {*}[lindex $item 2 5]
                }
            }
        }
        dict set chains [expr {[dict get $first_chain $domain] + $stripe}] $order
    }
}

# Wiring
proc stitch_port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc stitch_output_net {block inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

dict for {chain members} $chains {
    if {![llength $members]} {
        utl::warn FLW 921 "scan chain $chain has no flops"
        continue
    }
    set source [stitch_port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $source
        set source [stitch_output_net $block $inst]
    }

    # scan_out leaves its tie and takes the last flop's Q
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $source
    if {$old ne "NULL" && $old ne ""} {
        if {[llength [$old getBTerms]] == 0} {
            set drivers {}
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers $iterm
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach iterm $drivers {
                    set tie [$iterm getInst]
                    $iterm disconnect
                    set used 0
                    foreach other [$tie getITerms] {
                        if {[[$other getMTerm] getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" && [$other getNet] ne ""} {
                            set used 1
                        }
                    }
                    if {!$used} {
                        odb::dbInst_destroy $tie
                    }
                }
                odb::dbNet_destroy $old
            }
        }
    }
    utl::info FLW 922 "scan chain $chain: [llength $members] flops"
}
