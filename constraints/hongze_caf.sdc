# hongze_caf constraints for the modes func and shift, and for the flow
#
# SIGNOFF_MODE selects the mode. Without it (in the flow) the clocks are those of
# func and scan_en and scan_mode stay free, so that repair sees the shift paths too.

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set shift [expr {$mode eq "shift"}]

# Clocks
if {$shift} {
    set core_period 40.0
    set sample_period 40.0
    set apb_period 40.0
} else {
    set core_period 12.0
    set sample_period 40.0
    set apb_period 20.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]

foreach clock {clk_core clk_sample clk_apb} {
    set period [get_property [get_clocks $clock] period]
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode pins
if {$mode eq "func"} {
    # Functional mode: scan multiplexers pass functional data and resets go through their synchronizers.
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode: no shift, and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$shift} {
    # Shift mode: the reset ports drive the flops directly, past their synchronizers.
    set_case_analysis 1 [get_ports scan_mode]
    # Shift mode: every flop takes its chain input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Drivers and loads
set clock_ports [get_ports {clk_core clk_sample clk_apb}]
set data_inputs [get_ports {
    rst_core_n rst_sample_n rst_apb_n
    sample_a_valid sample_a_data[*] sample_b_valid sample_b_data[*]
    result_ready
    apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
    scan_en scan_mode scan_in[*]
}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# Sample ports, clk_sample
set sample_clock [at_mean_arrival clk_sample]
set sample_inputs [get_ports {sample_a_valid sample_a_data[*] sample_b_valid sample_b_data[*]}]
set sample_outputs [get_ports {sample_a_ready sample_b_ready}]
set_input_delay {*}$sample_clock -max 18.0 $sample_inputs
set_input_delay {*}$sample_clock -min 0.0 $sample_inputs
set_output_delay {*}$sample_clock -max 18.0 $sample_outputs
set_output_delay {*}$sample_clock -min 0.0 $sample_outputs

# Result port, clk_core
set core_clock [at_mean_arrival clk_core]
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core_clock -max 6.0 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs
set_input_delay {*}$core_clock -max 5.4 [get_ports result_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports result_ready]

# APB, clk_apb
set apb_clock [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan ports
# Chains 0 to 5 shift on clk_core, chain 6 on clk_sample and chain 7 on clk_apb.
# Each scan port gets a fifth of its clock's period outside the block.
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_sample clk_apb}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max [expr {0.2 * $core_period}] $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs

# Resets
# The resets are asserted asynchronously and released through reset synchronizers,
# so their paths get a bound of one core period instead of a clocked check.
set reset_ports [get_ports {rst_core_n rst_sample_n rst_apb_n}]
set_max_delay -ignore_clock_latency 12.0 -from $reset_ports
# No hold check on the asynchronous resets: the synchronizers' second stage covers release.
set_false_path -hold -from $reset_ports

# Clock-domain crossings
# clk_core and clk_sample are asynchronous. The FIFO's Gray pointers and the arm
# handshake cross through two-flop synchronizers, so we bound the wire and skew to one core period.
set_max_delay -ignore_clock_latency 12.0 -from [get_clocks clk_sample] -to [get_clocks clk_core]
# No hold check between asynchronous clocks: the synchronizers resolve any phase.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Read pointer, capture window and the core's reset level into clk_sample: the same bound.
set_max_delay -ignore_clock_latency 12.0 -from [get_clocks clk_core] -to [get_clocks clk_sample]
# No hold check between asynchronous clocks: the synchronizers resolve any phase.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
# clk_apb and clk_core are asynchronous. The bridge's four-phase request crosses through
# synchronizers and its address and data are held while it is visible, so one core period bounds them.
set_max_delay -ignore_clock_latency 12.0 -from [get_clocks clk_apb] -to [get_clocks clk_core]
# No hold check between asynchronous clocks: the synchronizers resolve any phase.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Acknowledge, read data and interrupt level back to clk_apb: the same bound.
set_max_delay -ignore_clock_latency 12.0 -from [get_clocks clk_core] -to [get_clocks clk_apb]
# No hold check between asynchronous clocks: the synchronizers resolve any phase.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
