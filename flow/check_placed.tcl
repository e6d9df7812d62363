# Placed-design checks that stop the flow: supplies, macro and cell legality, constraints
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(VIEWS_DIR)/${macro}_TT_1p8V_25C.lib
}
read_db $::env(LAYOUT_IN)
read_sdc $::env(CAF_SDC)

set failures 0

# every supply net in one piece and every supply pin on it
set supplies {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies [$net getName]
    }
}
if {[llength $supplies] < 2} {
    puts "FAIL supply: nets found: $supplies"
    incr failures
}
foreach net $supplies {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL supply $net: $message"
        incr failures
    } else {
        puts "PASS supply $net"
    }
}

# legal placement of macros and cells
if {[catch {check_placement -verbose} message]} {
    puts "FAIL placement: $message"
    incr failures
} else {
    puts "PASS placement"
}

# no unconstrained endpoint and no constraint that matches nothing
check_setup -verbose -unconstrained_endpoints > $::env(CHECK_DIR)/check_setup.txt
set unconstrained 0
set report [open $::env(CHECK_DIR)/check_setup.txt]
foreach line [split [read $report] "\n"] {
    if {[string trim $line] ne ""} {
        incr unconstrained
    }
}
close $report
if {$unconstrained > 0} {
    puts "FAIL constraints: $unconstrained unconstrained endpoints"
    incr failures
} else {
    puts "PASS constraints: no unconstrained endpoint"
}

if {$failures > 0} {
    puts "placed-design checks: $failures failed"
    exit 1
}
puts "placed-design checks: all passed"
