# Setup at the slow corner after placement
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $cells
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(VIEWS_DIR)/${macro}_TT_1p8V_25C.lib
}
read_db $::env(LAYOUT_IN)
read_sdc $::env(CAF_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -format end -group_path_count 1 -digits 3

# SRAM address and mask pins
set worst 0.0
set count 0
set sram_cells [get_cells -filter "ref_name =~ sky130_sram_*" *]
foreach pin [get_pins -of_objects $sram_cells -filter "direction == input"] {
    if {![regexp {/(addr[01]|wmask0)\[\d+\]$} [get_full_name $pin]]} {
        continue
    }
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 0.04} {
        incr count
        puts "sram pin over 0.04 ns: [get_full_name $pin] [format %.4f $slew]"
    }
}
puts "sram pins over 0.04 ns: $count, worst slew [format %.4f $worst] ns"

# SRAM reads and writes
report_checks -path_delay max -from $sram_cells -format end -group_path_count 3 -digits 3
report_checks -path_delay max -to $sram_cells -format end -group_path_count 3 -digits 3
