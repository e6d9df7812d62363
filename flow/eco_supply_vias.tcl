# Metal-only ECO on the routed release 1.1: two via4 cuts and a met5 patch at every macro supply crossing
#
# Each macro has its vccd1 and vssd1 pins as met4 rings up both side edges, and a met5 strap of the
# same net lands on a ring through one cut. Where a strap crosses a ring and a via lies there, the
# single-cut via is replaced by one of two cuts stacked along the ring, under a met5 patch as wide
# as the ring. Nothing below via4 changes.

read_db $::env(ECO_START)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
    puts $text
    puts $::report $text
}

proc um {value} {
    format %.3f [expr {$value / double([$::block getDefUnits])}]
}

# Layers and the via rule of the released vias
set upper [$tech findLayer met5]
set lower [$tech findLayer met4]
set cut_layer [$upper getLowerLayer]

proc via_cuts {via} {
    set params [$via getViaParams]
    expr {[$params getNumCutRows] * [$params getNumCutCols]}
}

proc cut_via {box} {
    if {![$box isVia]} {
        return NULL
    }
    set via [$box getBlockVia]
    if {$via eq "NULL" || [[$via getViaParams] getCutLayer] ne $::cut_layer} {
        return NULL
    }
    return $via
}

# Supply nets: met5 straps and via4 boxes
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets $net
    }
}
set straps [dict create]
set cut_boxes [dict create]
foreach net $supply_nets {
    dict set straps [$net getName] {}
    dict set cut_boxes [$net getName] {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[cut_via $box] ne "NULL"} {
                dict lappend cut_boxes [$net getName] [list $box {*}[$box getViaXY]]
            } elseif {![$box isVia] && [$box getTechLayer] eq $upper && [$box getDX] > [$box getDY]} {
                dict lappend straps [$net getName] $box
            }
        }
    }
}

# The rule and the strap width come from a via that joins a strap to a macro ring today.
set rule NULL
set strap_width 0
foreach net $supply_nets {
    foreach entry [dict get $cut_boxes [$net getName]] {
        set via [cut_via [lindex $entry 0]]
        if {[via_cuts $via] == 1 && [$via getViaGenerateRule] ne "NULL"} {
            set rule [$via getViaGenerateRule]
            break
        }
    }
    foreach box [dict get $straps [$net getName]] {
        set strap_width [expr {max($strap_width, [$box getDY])}]
    }
}
if {$rule eq "NULL" || $strap_width == 0} {
    error "ECO: no single-cut via4 with a rule, or no met5 strap"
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
strap width [um $strap_width] um"

# Each cut of the pair keeps the end enclosure that the single cut had in the strap, so the patch
# is the strap's width plus one cut pitch high.
set patch_height [expr {$strap_width + $cut_pitch}]
set pair_span [expr {$cut_pitch + $cut_size}]
set pair_upper_enclosure [expr {($patch_height - $pair_span) / 2}]
if {$pair_upper_enclosure < $upper_enclosure} {
    error "ECO: a patch of [um $patch_height] um leaves [um $pair_upper_enclosure] um of met5 at the cut ends"
}

# Macro rings: the met4 shapes of the supply pins that run up the side edges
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
            error "ECO: [$inst getName] [$mterm getName] has no net"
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
note "macro supply rings: [llength $rings]"

# One via definition for every pair: two rows of one cut, as wide as the ring on both metals
proc pair_via {ring_width} {
    set name "via5_6_${ring_width}_$::patch_height\_2_1_$::cut_pitch\_$::cut_pitch"
    set via [$::block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $::block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer $::lower
    $params setCutLayer $::cut_layer
    $params setTopLayer $::upper
    $params setXCutSize $::cut_size
    $params setYCutSize $::cut_size
    $params setXCutSpacing [expr {$::cut_pitch - $::cut_size}]
    $params setYCutSpacing [expr {$::cut_pitch - $::cut_size}]
    set across [expr {($ring_width - $::cut_size) / 2}]
    $params setXBottomEnclosure $across
    $params setYBottomEnclosure $::lower_enclosure
    $params setXTopEnclosure $across
    $params setYTopEnclosure $::pair_upper_enclosure
    $params setNumCutRows 2
    $params setNumCutCols 1
    $via setViaParams $params
    $via setViaGenerateRule $::rule
    return $via
}

proc inside {x y x1 y1 x2 y2} {
    expr {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2}
}

# Crossings
set cuts_before 0
set cuts_after 0
set counts [dict create]
set ring_ends {}
set replaced [dict create]
foreach ring $rings {
    lassign $ring inst_name pin side net rx1 ry1 rx2 ry2
    set net_name [$net getName]
    set ring_width [expr {$rx2 - $rx1}]
    set across [expr {($ring_width - $cut_size) / 2}]
    if {$across < $lower_enclosure || $across < $upper_enclosure} {
        error "ECO: the $pin ring of $inst_name is [um $ring_width] um wide, too narrow for a cut"
    }
    set bpin [lindex [[$block findBTerm $net_name] getBPins] 0]
    foreach strap [dict get $straps $net_name] {
        if {[$strap xMin] > $rx1 || [$strap xMax] < $rx2 || [$strap yMax] <= $ry1 || [$strap yMin] >= $ry2} {
            continue
        }
        set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
        set where "$inst_name $pin $net_name $side x [um [expr {($rx1 + $rx2) / 2}]] y [um $y]"
        set key "$inst_name $net_name"
        if {![dict exists $counts $key]} {
            dict set counts $key {found 0 patched 0 left 0}
        }
        dict with counts $key {
            incr found
        }
        set found_vias {}
        foreach entry [dict get $cut_boxes $net_name] {
            lassign $entry box vx vy
            if {![dict exists $replaced $box] && [inside $vx $vy $rx1 [$strap yMin] $rx2 [$strap yMax]]} {
                lappend found_vias $box
            }
        }
        set ring_end [expr {[$strap yMin] < $ry1 || [$strap yMax] > $ry2}]
        if {$found_vias eq {}} {
            dict with counts $key {
                incr left
            }
            set reason [expr {$ring_end ? "ring end at y [um [expr {[$strap yMax] > $ry2 ? $ry2 : $ry1}]]" : "no via"}]
            note "crossing $where: left as it is, no via today ($reason)"
            if {$ring_end} {
                lappend ring_ends "$where: left, no via today"
            }
            continue
        }
        if {[llength $found_vias] > 1} {
            error "ECO: $where holds [llength $found_vias] vias"
        }
        set box [lindex $found_vias 0]
        set old_via [cut_via $box]
        incr cuts_before [via_cuts $old_via]
        set swire [$box getSWire]

        # The pair is centred on the strap, or moved along the ring until both cuts keep their met4.
        set centre $y
        set low_limit [expr {$ry1 + $lower_enclosure + $pair_span / 2}]
        set high_limit [expr {$ry2 - $lower_enclosure - $pair_span / 2}]
        if {$low_limit > $high_limit} {
            error "ECO: $where: the ring is too short for two cuts"
        }
        set centre [expr {min(max($centre, $low_limit), $high_limit)}]
        set moved [expr {$centre != $y}]
        set via [pair_via $ring_width]
        set px1 $rx1
        set px2 $rx2
        set py1 [expr {min($centre - $patch_height / 2, $y - $patch_height / 2)}]
        set py2 [expr {max($centre + $patch_height / 2, $y + $patch_height / 2)}]

        # Enclosures of both cuts, in the ring and in the strap with its patch
        foreach cut_centre [list [expr {$centre - $cut_pitch / 2}] [expr {$centre + $cut_pitch / 2}]] {
            set cx1 [expr {($rx1 + $rx2) / 2 - $cut_size / 2}]
            set cx2 [expr {$cx1 + $cut_size}]
            set cy1 [expr {$cut_centre - $cut_size / 2}]
            set cy2 [expr {$cy1 + $cut_size}]
            set met4 [expr {min($cx1 - $rx1, $rx2 - $cx2, $cy1 - $ry1, $ry2 - $cy2)}]
            set met5 [expr {min($cx1 - $px1, $px2 - $cx2, $cy1 - $py1, $py2 - $cy2)}]
            if {$met4 < $lower_enclosure || $met5 < $upper_enclosure} {
                error "ECO: $where: a cut keeps [um $met4] um of met4 and [um $met5] um of met5"
            }
        }

        dict set replaced $box 1
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $via [expr {($rx1 + $rx2) / 2}] $centre STRIPE
        odb::dbSBox_create $swire $upper $px1 $py1 $px2 $py2 STRIPE
        odb::dbBox_create $bpin $upper $px1 $py1 $px2 $py2
        incr cuts_after [via_cuts $via]
        dict with counts $key {
            incr patched
        }
        set text "crossing $where: 2 cuts at y [um $centre], patch [um $px1] [um $py1] [um $px2] [um $py2]"
        if {$moved || $ring_end} {
            append text ", pair moved [um [expr {$centre - $y}]] um onto the ring"
            lappend ring_ends "$where: pair moved onto the ring"
        }
        note $text
    }
}

# Summary
note "crossings by macro and net:"
set found_all 0
set patched_all 0
foreach key [lsort [dict keys $counts]] {
    dict with counts $key {
        note "  $key: $found found, $patched patched, $left left"
        incr found_all $found
        incr patched_all $patched
    }
}
note "crossings: $found_all found, $patched_all patched, [expr {$found_all - $patched_all}] left"
note "via4 cuts at the crossings: $cuts_before before, $cuts_after after"
note "ring-end crossings: [llength $ring_ends]"
foreach line $ring_ends {
    note "  $line"
}

# Every crossing that had a via holds two cuts now.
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
                if {$ring_net eq $net && [inside $vx $vy $rx1 $ry1 $rx2 $ry2] && [via_cuts $via] < 2} {
                    error "ECO: the via at x [um $vx] y [um $vy] on $inst_name $pin has [via_cuts $via] cut"
                }
            }
        }
    }
}
if {$patched_all == 0 || $cuts_after != 2 * $patched_all} {
    error "ECO: $patched_all crossings patched with $cuts_after cuts"
}
close $report
write_db $::env(ECO_OUT)
