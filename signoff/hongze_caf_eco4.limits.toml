# Hongze-CAF sign-off limits for the functional ECO of the APB bridge reply on release 1.3, the same as the release's, from the specification
kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# functional ports
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# sustained workload, one butterfly unit (the size set at the first synthesis)
[[goal]]
figure = "bench_cycles_per_hypothesis"
max = 12600

# outline fixed at RTL freeze: 2,721.82 x 1,944.80 um, 45% starting utilization on 1.4 : 1
[[goal]]
figure = "die_area_um2"
min = 5293300
max = 5293500
