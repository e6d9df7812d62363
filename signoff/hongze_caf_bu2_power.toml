# Hongze-CAF sign-off configuration of release 2.1, the derivative with every SRAM port clock-gated
include = ["signoff/hongze_caf_bu2_power.limits.toml", "signoff/power_sources_bu2.toml"]
design = "build/bu2p/design.json"

# The kit's macro models print every read and would fill the bench logs with
# millions of lines and slow every run. These quiet models keep the same pins
# and the same timing (read data 3 ns after the falling edge, invalid 1 ns
# after the rising edge). The layout uses run-time copies of the SRAM LEFs
# that give every input pin an antenna gate area (flow/sram_views.py).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/bu2p/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/bu2p/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Power over the steady part of the sustained workload
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Modes: one SDC, the mode comes from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/hongze_caf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hongze_caf.sdc"]

# Scan is added by the layout flow: flops swapped after the floorplan, chains stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sample_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset is released through caf_reset_synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_sample_n", "rst_apb_n"]
modes = ["shift"]
reason = "in shift mode scan_mode lets the reset ports drive the flops directly, past their synchronizers, and the tester holds them inactive while shifting"

# Crossings between the three clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge", "u_apb_bridge.request", "u_registers.irq", "u_sample_fifo.arm_acknowledge", "u_sample_fifo.arm_request", "u_sample_fifo.read_gray", "u_sample_fifo.write_gray"]
reason = "four-phase request and acknowledge levels, the Gray-coded FIFO pointers and the interrupt level, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_bridge.core_alive", "u_sample_fifo.core_alive", "u_sample_fifo.sample_alive"]
modes = ["func"]
reason = "levels that are low while their own domain is in reset; the other domain takes them through a two-flop synchronizer and clears its half of the crossing on its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage"]
to = ["u_sample_fifo.pair_data"]
reason = "FIFO words, each loaded on the clk_sample edge that moves the Gray write pointer, which reaches clk_core through four flops, and held until the read pointer returns through two flops to free the entry"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_address", "u_apb_bridge.held_write", "u_apb_bridge.held_write_data"]
to = ["u_apb_bridge.reg_address", "u_apb_bridge.reg_write", "u_apb_bridge.reg_write_data"]
reason = "APB request fields, loaded on the clk_apb edge that raises the request, which reaches clk_core through two flops, and held until the acknowledge returns; they have no reset, and an APB reset lasts longer than the fall of the request takes to cross"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
to = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr"]
reason = "register reply, loaded on the clk_core edge that raises the acknowledge, which reaches clk_apb through two flops, and held until the request falls; a core reset clears its error bit, so a refused access that the core answered just before the reset can complete without apb_pslverr (mended in releases 1.4 and 2.0.1)"

# Synthesis and layout outputs of make bu2p-synth and make bu2p-final
[files]
synth = "build/bu2p/synth/hongze_caf.v"
def = "build/bu2p/flow/work/results/sky130hd/hongze_caf/base/6_final.def"
gds = "build/bu2p/flow/work/results/sky130hd/hongze_caf/base/6_final.gds"

# No [[timing.macro_pin]]: every SRAM address and mask pin must meet its own 0.04 ns limit through the
# inverter chain that the floorplan places at it. A pin that routing pushes over goes on that list with
# its measured slew as the reason.

# Port drivers, loads and the budgets that the specification leaves to the project.
# Scan ports get a fifth of their chain's clock period: chains 0 to 5 clk_core, 6 clk_sample, 7 clk_apb.
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "sample_*"
output_ns = [0.0, 18.0]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*[6]"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*[7]"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
