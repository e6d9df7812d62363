# Copy of a layout with one instance given another master
read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]

set inst [$block findInst $::env(SWAP_INSTANCE)]
if {$inst eq "NULL"} {
    error "no instance $::env(SWAP_INSTANCE)"
}
set master [[ord::get_db] findMaster $::env(SWAP_MASTER)]
if {$master eq "NULL"} {
    error "no master $::env(SWAP_MASTER)"
}
set old [[$inst getMaster] getName]
# The floorplan keeps the SRAM pin chains do-not-touch, which also blocks a swap.
$inst setDoNotTouch 0
if {![$inst swapMaster $master]} {
    error "[$inst getName] cannot take $::env(SWAP_MASTER)"
}
puts "[$inst getName]: $old -> [[$inst getMaster] getName]"

write_db $::env(LAYOUT_OUT)
