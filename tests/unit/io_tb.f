rtl/caf_synchronizer.sv
rtl/caf_reset_synchronizer.sv
rtl/caf_clock_gate.sv
rtl/caf_sample_fifo.sv
rtl/caf_capture_writer.sv
rtl/caf_apb_bridge.sv
rtl/caf_registers.sv
rtl/caf_result_fifo.sv
tests/unit/io_tb.sv
