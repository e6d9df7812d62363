# LEF abstract of the routed block
read_db $::env(LAYOUT_IN)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/hongze_caf.lef
