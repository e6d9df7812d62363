# Inverter at each SRAM address and mask pin
# Expects pin_inverter, drive_inverter, isolating_buffer and reach (um) from the caller.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_master [$db findMaster $pin_inverter]
set drive_master [$db findMaster $drive_inverter]
set buffer_master [$db findMaster $isolating_buffer]
set reach_dbu [expr {round($reach * $dbu)}]

# Free space by row
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc sram_pin_spot_free {taken y x0 x1} {
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# Nearest free site: {distance x y orientation}, distance from the cell's centre to the point
proc sram_pin_nearest_spot {rows taken point_x point_y width reach} {
    set best {}
    foreach row $rows {
        lassign $row row_x0 row_y0 row_x1 row_y1 orientation site
        set center_y [expr {($row_y0 + $row_y1) / 2}]
        if {abs($center_y - $point_y) > $reach + ($row_y1 - $row_y0)} {
            continue
        }
        set lowest [expr {max($row_x0, $point_x - $reach - $width)}]
        set highest [expr {min($row_x1 - $width, $point_x + $reach)}]
        set x [expr {$row_x0 + (($lowest - $row_x0 + $site - 1) / $site) * $site}]
        for {} {$x <= $highest} {incr x $site} {
            set distance [expr {hypot($x + $width / 2 - $point_x, $center_y - $point_y)}]
            if {$best ne {} && $distance >= [lindex $best 0]} {
                continue
            }
            if {[sram_pin_spot_free $taken $row_y0 $x [expr {$x + $width}]]} {
                set best [list $distance $x $row_y0 $orientation]
            }
        }
    }
    return $best
}

# Macro pins with their nets
set targets {}
foreach macro [$block getInsts] {
    if {![string match sky130_sram_* [[$macro getMaster] getName]]} {
        continue
    }
    regsub -all {[^A-Za-z0-9]+} [$macro getName] _ prefix
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(addr[01]|wmask0)\[(\d+)\]$} $pin -> bus bit]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        set box [$iterm getBBox]
        lappend targets [list $iterm $net "${prefix}_${bus}_${bit}" \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Sites: every pin inverter first, so that no other stage takes a spot next to a pin
set far 0
set spots [dict create]
foreach stage {pin drive buffer} master [list $pin_master $drive_master $buffer_master] \
        limit [list $reach_dbu [expr {4 * $reach_dbu}] [expr {4 * $reach_dbu}]] {
    set width [$master getWidth]
    foreach target $targets {
        lassign $target iterm net name point_x point_y
        if {$stage ne "pin"} {
            lassign [dict get $spots $name $previous] - x y
            set point_x [expr {$x + [$previous_master getWidth] / 2}]
            set point_y [expr {$y + 1}]
        }
        set spot [sram_pin_nearest_spot $rows $taken $point_x $point_y $width $limit]
        if {$spot eq {}} {
            set spot [sram_pin_nearest_spot $rows $taken $point_x $point_y $width [expr {4 * $limit}]]
        }
        if {$spot eq {}} {
            utl::error FLW 901 "no free site for the $stage cell of $name"
        }
        if {$stage eq "pin" && [lindex $spot 0] > $reach_dbu} {
            incr far
        }
        dict set spots $name $stage $spot
        lassign $spot - x y
        dict lappend taken $y [list $x [expr {$x + $width}]]
    }
    set previous $stage
    set previous_master $master
}

# Chain: net -> buffer -> drive inverter -> pin inverter -> macro pin
foreach target $targets {
    lassign $target iterm net name
    set cells {}
    foreach stage {buffer drive pin} master [list $buffer_master $drive_master $pin_master] {
        set inst [odb::dbInst_create $block $master "sram_${stage}_$name"]
        lassign [dict get $spots $name $stage] - x y orientation
        $inst setOrient $orientation
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend cells $inst
    }
    lassign $cells buffer drive pin
    $iterm disconnect
    [$buffer findITerm A] connect $net
    foreach from [list $buffer $drive $pin] to [list $drive $pin ""] stage {buffer drive pin} {
        set output [odb::dbNet_create $block "sram_${stage}_$name"]
        [$from findITerm [expr {$stage eq "buffer" ? "X" : "Y"}]] connect $output
        if {$to ne ""} {
            [$to findITerm A] connect $output
        } else {
            $iterm connect $output
        }
        $output setDoNotTouch 1
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
}
utl::info FLW 902 "[llength $targets] SRAM pins given an inverter, $far of them beyond $reach um"
