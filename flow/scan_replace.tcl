# Scan flops in place of plain ones
# Each plain flop is swapped for the scan flop of the same kind and drive, its pins moved
# over one by one. SCE joins scan_en; SCD is left for the stitch after global placement.

set db [ord::get_db]
set block [ord::get_db_block]
set dont_use {}
if {[info exists ::env(DONT_USE_CELLS)]} {
    set dont_use $::env(DONT_USE_CELLS)
}

proc scan_master_for {db dont_use kind drive} {
    foreach size [list $drive 2 4 1] {
        set name "sky130_fd_sc_hd__s${kind}_${size}"
        set usable 1
        foreach pattern $dont_use {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        set master [$db findMaster $name]
        if {$usable && $master ne "NULL" && $master ne ""} {
            return $master
        }
    }
    return ""
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL" || $scan_enable eq ""} {
    set port [$block findBTerm scan_en]
    set scan_enable [odb::dbNet_create $block scan_en]
    $port connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(dfxtp|dfrtp|dfxbp|dfrbp)_(\d+)$} $master_name -> kind drive]} {
        continue
    }
    set scan_master [scan_master_for $db $dont_use $kind $drive]
    if {$scan_master eq ""} {
        incr kept
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {$dont_touch} {
        $scan_inst setDoNotTouch 1
    }
    incr swapped
}
utl::info FLW 910 "$swapped flops swapped for scan flops, $kept without a usable scan cell"
