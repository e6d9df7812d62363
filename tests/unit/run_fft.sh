#!/bin/sh
# Builds and runs the sine table and FFT engine unit testbenches, the latter for one and two butterfly units.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/fft}
model=${SRAM_MODEL:-$root/tests/unit/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv}
python3 "$root/tests/unit/fft_reference.py" "$build/cases" "${SEED:-1}"
verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal --top-module sine_table_tb \
  -Mdir "$build/obj_sine" "$root/tests/unit/sine_table_tb.sv" "$root/rtl/caf_sine_table.sv" > "$build/build_sine.log" 2>&1
"$build/obj_sine/Vsine_table_tb" +cases="$build/cases" | tee "$build/run_sine.log"
grep -q '^PASS' "$build/run_sine.log"
for units in ${UNITS:-1 2}; do
  verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-TIMESCALEMOD \
    -GBUTTERFLY_UNITS=$units --top-module fft_engine_tb -Mdir "$build/obj_$units" \
    "$root/tests/unit/fft_engine_tb.sv" "$model" \
    "$root"/rtl/caf_fft_engine.sv "$root"/rtl/caf_fft_sequencer.sv "$root"/rtl/caf_bank_crossbar.sv \
    "$root"/rtl/caf_butterfly.sv "$root"/rtl/caf_sine_table.sv "$root"/rtl/caf_sram_256x32.sv \
    "$root"/rtl/caf_peak_unit.sv > "$build/build_$units.log" 2>&1
  "$build/obj_$units/Vfft_engine_tb" +cases="$build/cases" | tee "$build/run_$units.log"
  grep -q '^PASS' "$build/run_$units.log"
done
