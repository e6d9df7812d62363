# Final netlist twice: every instance with its supply pins, and without the physical-only cells
read_db $::env(LAYOUT_IN)
write_verilog -include_pwr_gnd $::env(VIEW_OUT)/hongze_caf_physical.v

# Masters with no signal pin: taps, fill and decaps. Antenna diodes have one and stay, because they
# load their nets and the parasitics name them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
puts "physical-only cells left out: [lsort $physical]"
write_verilog -remove_cells $physical $::env(VIEW_OUT)/hongze_caf_logic.v
