#!/bin/bash
# usage: run.sh [VECTOR_FOLDER], by default tests/cases/lane
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
vectors=${1:-$root/tests/cases/lane}
work=${DATAPATH_BUILD:-$root/build/datapath/unit}
seed=${SEED:-1}

for file in count params patch template sums samples; do
  if [ ! -f "$vectors/$file.hex" ]; then
    echo "missing $vectors/$file.hex"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

mkdir -p "$work"
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_datapath -Mdir "$work/obj" \
  "$root/models/ram_fault_pkg.sv" \
  "$root/models/fakeram_256x64.sv" \
  "$root/models/fakeram7_256x32.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.v" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/warp_generator.sv" \
  "$root/rtl/bilinear_channel.sv" \
  "$root/rtl/sample_lane.sv" \
  "$root/rtl/normal_accumulator.sv" \
  "$root/rtl/patch_ram.sv" \
  "$root/rtl/template_ram.sv" \
  "$root/tests/unit/datapath/tb_datapath.sv" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

passed=0
failed=0

# the lane vectors, sums and per-sample values compared bit for bit
if "$work/obj/Vtb_datapath" +cases="$vectors" +seed="$seed" > "$work/vectors.log" 2>&1 \
   && grep -q "^1 passed, 0 failed" "$work/vectors.log"; then
  passed=$((passed + 1))
  grep -E "^(iteration|snapshot|[0-9]+ checks)" "$work/vectors.log"
else
  failed=$((failed + 1))
  grep -m 10 -E "FAIL|Fatal|Error" "$work/vectors.log" || tail -5 "$work/vectors.log"
fi

# the comparison itself: one expected bit flipped must fail
status=0
"$work/obj/Vtb_datapath" +cases="$vectors" +seed="$seed" +flip=35 > "$work/flipped.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] && grep -q "entry 35:" "$work/flipped.log"; then
  passed=$((passed + 1))
  echo "flipped expected value rejected (exit $status): $(grep -m 1 'entry 35:' "$work/flipped.log")"
else
  failed=$((failed + 1))
  echo "flipped expected value not rejected (exit $status)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
