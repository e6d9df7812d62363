# Synthesis of one top with the approved cell list, run by gatesyn

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

# approved cells
source [setting CELLS_TCL]
set_thread_count [setting SYNTH_THREADS 4]

# libraries: the slow corner first sets the units, the macros' typical views last
read_liberty -dont_use $dont_use_cells [setting SLOW_LIB]
foreach lib [setting MACRO_LIBS none] {
    if {$lib ne "none"} {
        read_liberty $lib
    }
}
read_lef -tech [setting TECH_LEF]
read_lef [setting CELL_LEF]
foreach lef [setting MACRO_LEFS none] {
    if {$lef ne "none"} {
        read_lef $lef
    }
}

# design rules
set_tie_cells -high [list $tie_high_cell $tie_high_pin] -low [list $tie_low_cell $tie_low_pin]
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set read_options [list -top $top]
foreach parameter [setting SYNTH_PARAMETERS none] {
    if {$parameter ne "none"} {
        lappend read_options -parameter $parameter
    }
}
read_rtl {*}$read_options {*}[setting SYNTH_SOURCES]
link_design $top

# An always-enabled clock gate is only kept under dont_touch. Registers are
# left out of the search because they have no cell before mapping.
set leaves [delete_from_list [get_cells -hierarchical -filter "is_hierarchical == false" *] [all_registers -cells]]
set gates {}
foreach cell $leaves {
    if {[lsearch -exact $clock_gate_cells [get_property $cell ref_name]] >= 0} {
        lappend gates $cell
    }
}
if {[llength $gates] > 0} {
    set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gates kept"

# The SDC sources the sign-off helper from its own folder.
set sdc_options {}
foreach folder [setting SYNTH_SDC_DIRS none] {
    if {$folder ne "none"} {
        lappend sdc_options -read_dir $folder
    }
}
read_sdc {*}$sdc_options [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages
write_netlist $out/$top.v

# reports
report_results > $out/results.rpt
report_estimate -path_count 5 > $out/estimate.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 > $out/hold.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
report_cell_usage -flat > $out/cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.rpt
report_self_check > $out/self_check.rpt
