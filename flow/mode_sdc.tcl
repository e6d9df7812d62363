# Constraints of one mode as the block's integrator reads them, with the tree built
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_IN)
set ::SIGNOFF_MODE $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(CAF_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)/hongze_caf_$::env(VIEW_MODE).sdc
