#!/bin/sh
# Unit test of memory_bist and jtag_tap, from the repository root or anywhere.
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/test_logic"
build="$root/build/test_logic"
mkdir -p "$build"

rtl="$root/rtl/sync_cell.sv $root/rtl/tap_controller.sv $root/rtl/jtag_tap.sv $root/rtl/memory_bist.sv"

# lint the units alone with every warning, then build the bench
verilator --lint-only -Wall --top-module jtag_tap $rtl
verilator --lint-only -Wall --top-module memory_bist $rtl

verilator --binary --timing -j 2 --timescale 1ps/1ps \
  --top-module tb_test_logic --Mdir "$build/obj" -o tb_test_logic \
  "$root/models/ram_fault_pkg.sv" \
  "$root/models/fakeram_256x64.sv" \
  "$root/models/fakeram7_256x32.sv" \
  $rtl \
  "$here/patch_ram_stub.sv" \
  "$here/template_ram_stub.sv" \
  "$here/tb_test_logic.sv" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/obj/tb_test_logic" | tee "$build/run.log"
grep -q '^PASS test_logic' "$build/run.log"
