# Timing view and parasitics of the routed block at one corner
# One corner is loaded in each session, because with several loaded the fast view gets the slow
# clock-to-output. The SDC given has no set_driving_cell, which would add the driver's delay to every arc.
set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/sky130A
set cells [dict get {
    slow sky130_fd_sc_hd__ss_100C_1v60
    fast sky130_fd_sc_hd__ff_n40C_1v95
    typical sky130_fd_sc_hd__tt_025C_1v80
} $corner]
set rules [dict get {slow max fast min typical nom} $corner]

read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/$cells.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(VIEWS_DIR)/${macro}_TT_1p8V_25C.lib
}
read_db $::env(LAYOUT_IN)

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(VIEW_OUT)/hongze_caf_$corner.spef
read_spef $::env(VIEW_OUT)/hongze_caf_$corner.spef

# Timing model
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name hongze_caf_$corner $::env(VIEW_OUT)/hongze_caf_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
