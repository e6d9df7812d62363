#!/bin/sh
# Builds and runs the top-level smoke test with the kit's macro and clock-gate models.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
mkdir -p "$build"
verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= -GUNITS=${UNITS:-2} --top-module top_smoke_tb -Mdir "$build/obj_${UNITS:-2}" \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$root"/rtl/*.sv "$root/tests/unit/top_smoke_tb.sv" > "$build/build.log" 2>&1
cd "$root"
# The kit's macro models print every access, so only our own lines are kept.
"$build/obj_${UNITS:-2}/Vtop_smoke_tb" "$@" | grep -v 'Reading\|Writing' | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
