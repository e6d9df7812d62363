#!/usr/bin/env bash
# Builds and runs the front end unit testbench against the reference model.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/frontend}
mkdir -p "$build"

# The kit's memory model prints every access unless VERBOSE is 0, and
# Verilator cannot set a parameter two levels down, so we run a copy.
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  > "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v"

count=$(python3 "$root/tests/unit/front_end_model.py" --out "$build/cases" --seed "${SEED:-1}")

verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module front_end_tb -Mdir "$build/obj" \
  "$root/rtl/caf_sram_512x32.sv" \
  "$root/rtl/caf_delay_accumulator.sv" \
  "$root/rtl/caf_farrow.sv" \
  "$root/rtl/caf_sine_table.sv" \
  "$root/rtl/caf_nco.sv" \
  "$root/rtl/caf_complex_multiplier.sv" \
  "$root/rtl/caf_decimator.sv" \
  "$root/rtl/caf_front_end.sv" \
  "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$root/tests/unit/front_end_tb.sv" > "$build/verilator.log"

"$build/obj/Vfront_end_tb" +cases="$build/cases" +count="$count"
"$build/obj/Vfront_end_tb" +cases="$build/cases" +count="$count" +gated
