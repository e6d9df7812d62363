# Timing repair after the clock tree
# The port budgets count from the tree's mean arrival, which exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(CAF_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
