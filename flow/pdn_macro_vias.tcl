# Two via4 cuts under a met5 patch at every crossing of a met5 stripe with a macro supply ring
#
# The flow sources this file inside a procedure. The work runs in a procedure of its own namespace, so
# that no global variable of the flow is written.

namespace eval ::pdn_macro_vias {

proc note {text {shown 0}} {
    variable report
    variable summary
    puts $report $text
    if {$shown} {
        lappend summary $text
    }
}

proc stop {text} {
    variable report
    puts $report "ERROR: $text"
    close $report
    error "pdn_macro_vias: $text"
}

proc um {value} {
    variable block
    format %.3f [expr {$value / double([$block getDefUnits])}]
}

proc via_cuts {via} {
    set params [$via getViaParams]
    expr {[$params getNumCutRows] * [$params getNumCutCols]}
}

proc cut_via {box} {
    variable cut_layer
    if {![$box isVia]} {
        return NULL
    }
    set via [$box getBlockVia]
    if {$via eq "NULL" || [[$via getViaParams] getCutLayer] ne $cut_layer} {
        return NULL
    }
    return $via
}

# One via definition for every pair: two rows of one cut, as wide as the ring on both metals
proc pair_via {ring_width} {
    variable block
    variable lower
    variable upper
    variable cut_layer
    variable cut_size
    variable cut_pitch
    variable lower_enclosure
    variable pair_upper_enclosure
    variable patch_height
    variable rule
    set name "via5_6_${ring_width}_${patch_height}_2_1_${cut_pitch}_${cut_pitch}"
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer $lower
    $params setCutLayer $cut_layer
    $params setTopLayer $upper
    $params setXCutSize $cut_size
    $params setYCutSize $cut_size
    $params setXCutSpacing [expr {$cut_pitch - $cut_size}]
    $params setYCutSpacing [expr {$cut_pitch - $cut_size}]
    set across [expr {($ring_width - $cut_size) / 2}]
    $params setXBottomEnclosure $across
    $params setYBottomEnclosure $lower_enclosure
    $params setXTopEnclosure $across
    $params setYTopEnclosure $pair_upper_enclosure
    $params setNumCutRows 2
    $params setNumCutCols 1
    $via setViaParams $params
    $via setViaGenerateRule $rule
    return $via
}

proc run {} {
    variable block [ord::get_db_block]
    variable upper [[ord::get_db_tech] findLayer met5]
    variable lower [[ord::get_db_tech] findLayer met4]
    variable cut_layer [$upper getLowerLayer]
    variable summary {}
    file mkdir $::env(REPORTS_DIR)
    set report_path [file join $::env(REPORTS_DIR) 2_4_pdn_macro_vias.rpt]
    variable report [open $report_path w]
    variable rule
    variable cut_size
    variable cut_pitch
    variable lower_enclosure
    variable pair_upper_enclosure
    variable patch_height

    # Supply nets: met5 stripes and via4 boxes
    set supply_nets {}
    set stripes [dict create]
    set cut_boxes [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        lappend supply_nets $net
        dict set stripes [$net getName] {}
        dict set cut_boxes [$net getName] {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[cut_via $box] ne "NULL"} {
                    dict lappend cut_boxes [$net getName] $box
                } elseif {![$box isVia] && [$box getTechLayer] eq $upper && [$box getDX] > [$box getDY]} {
                    dict lappend stripes [$net getName] $box
                }
            }
        }
    }

    # Via rule and stripe width
    # The rule is taken from a single-cut via4 that pdngen has just placed, so the pairs follow the
    # same rule as the rest of the grid.
    set rule NULL
    set stripe_width 0
    foreach net $supply_nets {
        foreach box [dict get $cut_boxes [$net getName]] {
            set via [cut_via $box]
            if {$rule eq "NULL" && [via_cuts $via] == 1 && [$via getViaGenerateRule] ne "NULL"} {
                set rule [$via getViaGenerateRule]
            }
        }
        foreach box [dict get $stripes [$net getName]] {
            set stripe_width [expr {max($stripe_width, [$box getDY])}]
        }
    }
    if {$rule eq "NULL" || $stripe_width == 0} {
        stop "no single-cut via4 with a rule, or no met5 stripe on a supply net"
    }
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
        set layer_rule [$rule getViaLayerRule $index]
        set layer [$layer_rule getLayer]
        if {$layer eq $cut_layer} {
            set cut_rect [$layer_rule getRect]
            set cut_size [expr {[$cut_rect xMax] - [$cut_rect xMin]}]
            set cut_pitch [lindex [$layer_rule getSpacing] 1]
        } elseif {$layer eq $lower} {
            set lower_enclosure [tcl::mathfunc::max {*}[$layer_rule getEnclosure]]
        } elseif {$layer eq $upper} {
            set upper_enclosure [tcl::mathfunc::max {*}[$layer_rule getEnclosure]]
        }
    }
    note "via rule [$rule getName]: cut [um $cut_size] um at a pitch of [um $cut_pitch] um,\
    enclosure [um $lower_enclosure] um on [$lower getName] and [um $upper_enclosure] um on [$upper getName];\
    stripe width [um $stripe_width] um"

    # Each cut of the pair keeps the end enclosure that a single cut has in the stripe, so the patch
    # is the stripe's width plus one cut pitch high.
    set patch_height [expr {$stripe_width + $cut_pitch}]
    set pair_span [expr {$cut_pitch + $cut_size}]
    set pair_upper_enclosure [expr {($patch_height - $pair_span) / 2}]
    if {$pair_upper_enclosure < $upper_enclosure} {
        stop "a patch of [um $patch_height] um leaves [um $pair_upper_enclosure] um of met5 at the cut ends"
    }

    # Macro rings: the upright met4 shapes of the supply pins
    set rings {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set transform [$inst getTransform]
        set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                stop "[$inst getName] [$mterm getName] has no net"
            }
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] ne $lower} {
                        continue
                    }
                    set rect [odb::Rect]
                    $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                    $transform apply $rect
                    if {[$rect dy] <= [$rect dx]} {
                        continue
                    }
                    set side [expr {[$rect xCenter] < $middle ? "west" : "east"}]
                    lappend rings [list [$inst getName] [$mterm getName] $side $net \
                        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }
    if {$rings eq {}} {
        stop "no met4 supply ring on any macro"
    }
    note "macro supply rings: [llength $rings]" 1

    # Crossings
    # A stripe that lies partly over a ring end still gets its pair: the pair moves along the ring
    # until both cuts keep their met4, and the patch grows to reach it.
    set crossings {}
    set replaced 0
    set added 0
    set moved 0
    set ring_ends {}
    set cuts_after 0
    set destroyed [dict create]
    foreach ring $rings {
        lassign $ring inst_name pin side net rx1 ry1 rx2 ry2
        set net_name [$net getName]
        set ring_width [expr {$rx2 - $rx1}]
        set across [expr {($ring_width - $cut_size) / 2}]
        if {$across < $lower_enclosure || $across < $upper_enclosure} {
            stop "the $pin ring of $inst_name is [um $ring_width] um wide, too narrow for a cut"
        }
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL" || [$bterm getBPins] eq {}} {
            stop "no block pin of $net_name for the patches"
        }
        set bpin [lindex [$bterm getBPins] 0]
        set on_ring {}
        foreach box [dict get $cut_boxes $net_name] {
            if {[dict exists $destroyed $box]} {
                continue
            }
            lassign [$box getViaXY] vx vy
            if {$rx1 <= $vx && $vx <= $rx2 && $ry1 - $patch_height <= $vy && $vy <= $ry2 + $patch_height} {
                lappend on_ring $box
            }
        }
        foreach stripe [dict get $stripes $net_name] {
            if {[$stripe xMin] > $rx1 || [$stripe xMax] < $rx2 || [$stripe yMax] <= $ry1 || [$stripe yMin] >= $ry2} {
                continue
            }
            set y [expr {([$stripe yMin] + [$stripe yMax]) / 2}]
            set x [expr {($rx1 + $rx2) / 2}]
            set where "$inst_name $pin $net_name $side x [um $x] y [um $y]"
            set ring_end [expr {[$stripe yMin] < $ry1 || [$stripe yMax] > $ry2}]

            set found {}
            foreach box $on_ring {
                if {[dict exists $destroyed $box]} {
                    continue
                }
                lassign [$box getViaXY] vx vy
                if {[$stripe yMin] <= $vy && $vy <= [$stripe yMax]} {
                    lappend found $box
                }
            }
            if {[llength $found] > 1} {
                stop "$where holds [llength $found] vias"
            }

            set low_limit [expr {$ry1 + $lower_enclosure + $pair_span / 2}]
            set high_limit [expr {$ry2 - $lower_enclosure - $pair_span / 2}]
            if {$low_limit > $high_limit} {
                stop "$where: the ring is too short for two cuts"
            }
            set centre [expr {min(max($y, $low_limit), $high_limit)}]
            set py1 [expr {min($centre, $y) - $patch_height / 2}]
            set py2 [expr {max($centre, $y) + $patch_height / 2}]

            # Enclosures of both cuts, in the ring and in the stripe with its patch
            foreach cut_centre [list [expr {$centre - $cut_pitch / 2}] [expr {$centre + $cut_pitch / 2}]] {
                set cx1 [expr {$x - $cut_size / 2}]
                set cx2 [expr {$cx1 + $cut_size}]
                set cy1 [expr {$cut_centre - $cut_size / 2}]
                set cy2 [expr {$cy1 + $cut_size}]
                set met4 [expr {min($cx1 - $rx1, $rx2 - $cx2, $cy1 - $ry1, $ry2 - $cy2)}]
                set met5 [expr {min($cx1 - $rx1, $rx2 - $cx2, $cy1 - $py1, $py2 - $cy2)}]
                if {$met4 < $lower_enclosure || $met5 < $upper_enclosure} {
                    stop "$where: a cut keeps [um $met4] um of met4 and [um $met5] um of met5"
                }
            }

            if {$found ne {}} {
                set box [lindex $found 0]
                set swire [$box getSWire]
                dict set destroyed $box 1
                odb::dbSBox_destroy $box
                incr replaced
                set action "single cut replaced"
            } else {
                set swire [$stripe getSWire]
                incr added
                set action "no via from pdngen"
            }
            set via [pair_via $ring_width]
            odb::dbSBox_create $swire $via $x $centre STRIPE
            odb::dbSBox_create $swire $upper $rx1 $py1 $rx2 $py2 STRIPE
            odb::dbBox_create $bpin $upper $rx1 $py1 $rx2 $py2
            incr cuts_after [via_cuts $via]
            lappend crossings [list $ring $stripe]

            set text "crossing $where: 2 cuts at y [um $centre], patch [um $rx1] [um $py1] [um $rx2] [um $py2], $action"
            if {$centre != $y} {
                incr moved
                append text ", pair moved [um [expr {$centre - $y}]] um onto the ring"
            }
            if {$ring_end} {
                lappend ring_ends "$where: ring from y [um $ry1] to [um $ry2]"
            }
            note $text
        }
    }

    # Every crossing holds two cuts now, and no stripe lies over a ring end without a via.
    set ring_vias [dict create]
    foreach net $supply_nets {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set via [cut_via $box]
                if {$via eq "NULL"} {
                    continue
                }
                lassign [$box getViaXY] vx vy
                foreach ring $rings {
                    lassign $ring inst_name pin side ring_net rx1 ry1 rx2 ry2
                    if {$ring_net eq $net && $rx1 <= $vx && $vx <= $rx2 && \
                            $ry1 - $patch_height <= $vy && $vy <= $ry2 + $patch_height} {
                        dict lappend ring_vias $ring [list $vx $vy [via_cuts $via]]
                        if {[via_cuts $via] < 2 && $ry1 <= $vy && $vy <= $ry2} {
                            stop "the via at x [um $vx] y [um $vy] on $inst_name $pin has one cut"
                        }
                    }
                }
            }
        }
    }
    foreach ring $rings {
        lassign $ring inst_name pin side net rx1 ry1 rx2 ry2
        set net_name [$net getName]
        set vias [expr {[dict exists $ring_vias $ring] ? [dict get $ring_vias $ring] : {}}]
        foreach stripe [dict get $stripes $net_name] {
            if {[$stripe xMin] > $rx1 || [$stripe xMax] < $rx2 || [$stripe yMax] <= $ry1 || [$stripe yMin] >= $ry2} {
                continue
            }
            set wy1 [expr {[$stripe yMin] - $patch_height}]
            set wy2 [expr {[$stripe yMax] + $patch_height}]
            set cuts 0
            foreach entry $vias {
                lassign $entry vx vy count
                if {$wy1 <= $vy && $vy <= $wy2} {
                    incr cuts $count
                }
            }
            set where "$inst_name $pin $net_name at y [um [expr {([$stripe yMin] + [$stripe yMax]) / 2}]]"
            if {$cuts == 0 && ([$stripe yMin] < $ry1 || [$stripe yMax] > $ry2)} {
                stop "the met5 stripe over the end of the ring $where has no via"
            }
            if {$cuts < 2} {
                stop "the crossing $where holds $cuts via4 cuts, fewer than two"
            }
        }
    }

    # Summary
    note "crossings: [llength $crossings], $replaced single cuts replaced, $added pairs where pdngen placed no via,\
    $moved pairs moved along the ring" 1
    note "via4 cuts at the crossings: $cuts_after" 1
    note "ring-end crossings: [llength $ring_ends]" 1
    foreach line $ring_ends {
        note "  $line" 1
    }
    close $report
    foreach line $summary {
        puts "pdn_macro_vias: $line"
    }
    puts "pdn_macro_vias: report in $report_path"
}

}

::pdn_macro_vias::run
namespace delete ::pdn_macro_vias
