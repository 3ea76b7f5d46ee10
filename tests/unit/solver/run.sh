#!/bin/bash
# Unit bench of the solver: fp_fma, fp_rsqrt and cholesky_solver against the reference model's vectors
# and the bench's own exact arithmetic.
# Usage: run.sh [CASE_FOLDER]   (default tests/cases)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=${1:-$root/tests/cases}
work=${SOLVER_BUILD:-$root/build/solver/unit}
random=${RANDOM_COUNT:-200000}

for file in fma/count fma/vectors rsqrt/count rsqrt/vectors solver/count solver/snap solver/expect; do
  if [ ! -f "$cases/$file.hex" ]; then
    echo "missing $cases/$file.hex"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

mkdir -p "$work"
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_solver -Mdir "$work/obj" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.v" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/fp_leading_zeros.sv" \
  "$root/rtl/fp_fma.sv" \
  "$root/rtl/fp_rsqrt.sv" \
  "$root/rtl/fp_convert.sv" \
  "$root/rtl/fp_increment.sv" \
  "$root/rtl/solver_registers.sv" \
  "$root/rtl/solver_sequencer.sv" \
  "$root/rtl/cholesky_solver.sv" \
  "$root/tests/unit/solver/tb_solver.sv" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

passed=0
failed=0

# the arithmetic units and every solver vector, bit for bit
if "$work/obj/Vtb_solver" +cases="$cases" +random="$random" > "$work/vectors.log" 2>&1 \
   && grep -q "^[0-9]* passed, 0 failed" "$work/vectors.log"; then
  passed=$((passed + 1))
  grep -E "^(pass|solve cycles)" "$work/vectors.log"
else
  failed=$((failed + 1))
  grep -m 20 -E "FAIL|Fatal|Error" "$work/vectors.log" || tail -5 "$work/vectors.log"
fi

# the comparison itself: the lowest bit of the m21 increment of vector 0 flipped must fail
status=0
"$work/obj/Vtb_solver" +cases="$cases" +solver_only +flip=4 > "$work/flipped.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] && grep -q "vector 0: increment 3" "$work/flipped.log"; then
  passed=$((passed + 1))
  echo "flipped expected value rejected (exit $status): $(grep -m 1 'vector 0: increment 3' "$work/flipped.log")"
else
  failed=$((failed + 1))
  echo "flipped expected value not rejected (exit $status)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
