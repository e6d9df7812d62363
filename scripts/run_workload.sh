#!/bin/bash
# Sustained workload with a given number of butterfly units (default 2, the
# size the block is not built with): cycles per hypothesis
#
# The bench never overrides a parameter, and the simulator sets parameters
# only on its top module, so we build from a copy of the top-level RTL whose
# BUTTERFLY_UNITS default is the number asked for. The bench and every other
# file are used as they are in the repository.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
units=${1:-2}
out=build/workload_units_$units
rm -rf "$out"
mkdir -p "$out"

sed "s/parameter int BUTTERFLY_UNITS = [0-9][0-9]*/parameter int BUTTERFLY_UNITS = $units/" rtl/hongze_caf.sv > "$out/hongze_caf.sv"
if ! grep -q "parameter int BUTTERFLY_UNITS = $units" "$out/hongze_caf.sv"; then
  echo "run_workload: BUTTERFLY_UNITS default not found in rtl/hongze_caf.sv" >&2
  exit 1
fi

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rtl=${rtl/rtl\/hongze_caf.sv/$out/hongze_caf.sv}
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# The clock gate cell takes the kit's functional model, cut from the library file.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
awk '/^`ifndef SKY130_FD_SC_HD__SDLCLKP_4_V/,/^`endif  \/\/ SKY130_FD_SC_HD__SDLCLKP_4_V/' \
  "$cells/sky130_fd_sc_hd.v" > "$out/clock_gate_cell.v"
if ! grep -q 'module sky130_fd_sc_hd__sdlclkp_4' "$out/clock_gate_cell.v"; then
  echo "run_workload: clock gate model not found in the kit" >&2
  exit 1
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 \
  --output-groups 8 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module hongze_caf_tb -Mdir "$out/obj" \
  $rtl tb/models/*.v $bench "$cells/primitives.v" "$out/clock_gate_cell.v" > "$out/build.log" 2>&1 || {
  grep -E '%Error' "$out/build.log" | head -20 >&2
  exit 1
}

"$out/obj/Vhongze_caf_tb" +test=workload +period_ns=12.0 | tee "$out/workload.log"
grep -q '^BENCH PASS$' "$out/workload.log" || { echo "run_workload: workload failed" >&2; exit 1; }
grep '^FIGURE cycles_per_hypothesis' "$out/workload.log"
