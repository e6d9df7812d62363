# Inverter at each SRAM address and mask pin
# Expects pin_inverter, drive_inverter, isolating_buffer and reach (um) from the caller.

source $::env(FLOW_SCRIPTS)/site_search.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach_dbu [expr {round($reach * $dbu)}]
set rows [site_rows $block]
set taken [site_taken $block]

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

# Sites
# Every pin inverter first, so that no other stage takes a spot next to a pin. Distances are
# Manhattan, from the output pin of each cell to the input it drives.
set stages {pin drive buffer}
set masters [dict create pin [$db findMaster $pin_inverter] drive [$db findMaster $drive_inverter] \
    buffer [$db findMaster $isolating_buffer]]
set outputs {pin Y drive Y buffer X}
set spots [dict create]
set previous ""
foreach stage $stages {
    set master [dict get $masters $stage]
    set requests {}
    foreach target $targets {
        lassign $target iterm net name point_x point_y
        if {$previous ne ""} {
            lassign [dict get $spots $previous $name] - x y orientation
            set previous_master [dict get $masters $previous]
            set input_box [[$previous_master findMTerm A] getBBox]
            set point_x [expr {$x + ([$input_box xMin] + [$input_box xMax]) / 2}]
            set point_y [expr {$y + [$previous_master getHeight] / 2}]
        }
        lappend requests [list $name $master [dict get $outputs $stage] $point_x $point_y]
    }
    set limit [expr {$stage eq "pin" ? $reach_dbu : 4 * $reach_dbu}]
    set found [site_assign $rows taken $requests $limit]
    foreach target $targets {
        set name [lindex $target 2]
        if {![dict exists $found $name]} {
            utl::error FLW 901 "no free site for the $stage cell of $name"
        }
        dict set spots $stage $name [dict get $found $name]
    }
    set previous $stage
}

set far 0
set worst 0
dict for {name spot} [dict get $spots pin] {
    set distance [expr {[lindex $spot 0] / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
    if {[lindex $spot 0] > $reach_dbu} {
        incr far
    }
}

# Chain: net -> buffer -> drive inverter -> pin inverter -> macro pin
foreach target $targets {
    lassign $target iterm net name
    set cells {}
    foreach stage {buffer drive pin} {
        set inst [odb::dbInst_create $block [dict get $masters $stage] "sram_${stage}_$name"]
        site_place $inst [dict get $spots $stage $name]
        lappend cells $inst
    }
    lassign $cells buffer drive pin
    $iterm disconnect
    [$buffer findITerm A] connect $net
    foreach from [list $buffer $drive $pin] to [list $drive $pin ""] stage {buffer drive pin} {
        set output [odb::dbNet_create $block "sram_${stage}_${name}_out"]
        [$from findITerm [dict get $outputs $stage]] connect $output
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
utl::info FLW 902 "[llength $targets] SRAM pins given an inverter, $far of them beyond $reach um, worst [format %.2f $worst] um"
