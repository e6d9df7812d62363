# LEF abstract of the routed block
# Obstructions follow the drawn shapes, bloated and merged, rather than covering each used
# layer whole: the process monitor's corner must stay free on met1 to met4 for the chip.
read_db $::env(LAYOUT_IN)
write_abstract_lef -bloat_factor 10 $::env(VIEW_OUT)/hongze_caf.lef
