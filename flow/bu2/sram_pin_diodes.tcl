# Diode at each SRAM input whose net also reaches another SRAM
# The sign-off antenna check counts the driver's diffusion for only one macro pin of such a net, so
# a long met4 run to the other pin broke the rule (R30: two din0 nets of the B memories) while the
# router's own check passed. Every such pin gets its own diode within reach.

source $::env(FLOW_SCRIPTS)/site_search.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_reach [expr {round(20 * $dbu)}]
set rows [site_rows $block]
set taken [site_taken $block]

# Macro input pins by net
set macro_pins [dict create]
foreach macro [$block getInsts] {
    if {![string match sky130_sram_* [[$macro getMaster] getName]]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        set mterm [$iterm getMTerm]
        if {$net eq "NULL" || $net eq "" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
                || [$mterm getSigType] eq "CLOCK" || [string match clk* [$mterm getName]]} {
            continue
        }
        dict lappend macro_pins [$net getName] $iterm
    }
}

set requests {}
set targets {}
dict for {net_name iterms} $macro_pins {
    set macros [lsort -unique [lmap iterm $iterms {[$iterm getInst] getName}]]
    if {[llength $macros] < 2} {
        continue
    }
    foreach iterm $iterms {
        regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ name
        set box [$iterm getBBox]
        lappend requests [list $name $diode_master DIODE \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend targets [list $name [$iterm getNet]]
    }
}
if {[llength $targets] == 0} {
    utl::error FLW 941 "no SRAM input net reaches two macros"
}

set found [site_assign $rows taken $requests $diode_reach]
foreach target $targets {
    lassign $target name net
    if {![dict exists $found $name]} {
        utl::error FLW 942 "no free site for the diode of $name"
    }
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$name"]
    site_place $diode [dict get $found $name]
    [$diode findITerm DIODE] connect $net
    $diode setDoNotTouch 1
}
utl::info FLW 943 "[llength $targets] SRAM pins on nets to two macros given a diode"
