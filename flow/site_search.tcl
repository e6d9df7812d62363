# Free sites near a point, for cells that are placed by script before global placement

# Rows as {x0 y0 x1 y1 orientation site_width}
proc site_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    return $rows
}

# Spans taken by placed cells, by row bottom
proc site_taken {block} {
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $taken
}

proc site_take {takenVar y x0 x1} {
    upvar $takenVar taken
    dict lappend taken $y [list $x0 $x1]
}

# Nearest free site for a master, by Manhattan distance from the centre of its pin to the point.
# Returns {distance x y orientation}, or {} if nothing is free within reach.
proc site_nearest {rows taken master pin_name point_x point_y reach} {
    set width [$master getWidth]
    set height [$master getHeight]
    set pin_box [[$master findMTerm $pin_name] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    foreach row $rows {
        lassign $row row_x0 row_y0 row_x1 row_y1 orientation site
        set offset_y [expr {$orientation eq "MX" ? $height - $pin_y : $pin_y}]
        set vertical [expr {abs($row_y0 + $offset_y - $point_y)}]
        if {$vertical > $reach} {
            continue
        }
        set lowest [expr {max($row_x0, $point_x - $pin_x - ($reach - $vertical))}]
        set highest [expr {min($row_x1 - $width, $point_x - $pin_x + ($reach - $vertical))}]
        if {$lowest > $highest} {
            continue
        }
        set near {}
        if {[dict exists $taken $row_y0]} {
            foreach span [dict get $taken $row_y0] {
                if {[lindex $span 1] > $lowest && [lindex $span 0] < $highest + $width} {
                    lappend near $span
                }
            }
        }
        set x [expr {$row_x0 + (($lowest - $row_x0 + $site - 1) / $site) * $site}]
        for {} {$x <= $highest} {incr x $site} {
            set distance [expr {$vertical + abs($x + $pin_x - $point_x)}]
            if {$best ne {} && $distance >= [lindex $best 0]} {
                continue
            }
            set free 1
            foreach span $near {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best [list $distance $x $row_y0 $orientation]
            }
        }
    }
    return $best
}

# Sites for many cells at once: {key master pin x y} each. The cell whose nearest free site is
# farthest goes first, so that crowded pins are served before their neighbours take the room.
# Returns a dict of key -> {distance x y orientation}; a key with no site within four times the
# reach is left out.
proc site_assign {rows takenVar requests reach} {
    upvar $takenVar taken
    set best [dict create]
    foreach request $requests {
        lassign $request key master pin x y
        dict set best $key [site_nearest $rows $taken $master $pin $x $y $reach]
    }
    set spots [dict create]
    set open $requests
    while {[llength $open]} {
        set worst -1
        set chosen -1
        for {set index 0} {$index < [llength $open]} {incr index} {
            set spot [dict get $best [lindex $open $index 0]]
            set distance [expr {$spot eq {} ? 1e12 : [lindex $spot 0]}]
            if {$distance > $worst} {
                set worst $distance
                set chosen $index
            }
        }
        lassign [lindex $open $chosen] key master pin x y
        set spot [site_nearest $rows $taken $master $pin $x $y $reach]
        if {$spot eq {}} {
            set spot [site_nearest $rows $taken $master $pin $x $y [expr {4 * $reach}]]
        }
        if {$spot ne [dict get $best $key] && $spot ne {} && [dict get $best $key] ne {}} {
            # its site went to a neighbour: rank it again
            dict set best $key $spot
            continue
        }
        set open [lreplace $open $chosen $chosen]
        if {$spot eq {}} {
            continue
        }
        dict set spots $key $spot
        lassign $spot - site_x site_y
        site_take taken $site_y $site_x [expr {$site_x + [$master getWidth]}]
    }
    return $spots
}

proc site_place {inst spot} {
    lassign $spot - x y orientation
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
