# LEF abstract of the final layout, with every used layer closed over the whole die
# flow/abstract_lef.py then opens the keep-out and the pins again. The shapes of write_abstract_lef's
# bloated mode run into the keep-out wherever wires pass near it, and they make an 18 MB file.
read_db $::env(LAYOUT_IN)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/hongze_caf_occupied.lef

# Routing obstructions of the layout, in database units
set block [ord::get_db_block]
set out [open $::env(VIEW_OUT)/keepout.txt w]
puts $out "units [$block getDbUnitsPerMicron]"
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $out "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
