#!/bin/sh
# Builds and runs the search controller testbench.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top/controller}
mkdir -p "$build"
verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module search_controller_tb -Mdir "$build/obj" \
  "$root/rtl/caf_search_controller.sv" "$root/tests/unit/search_controller_tb.sv" > "$build/build.log" 2>&1
"$build/obj/Vsearch_controller_tb" "$@" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
