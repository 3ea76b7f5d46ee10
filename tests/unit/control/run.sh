#!/bin/sh
# Builds and runs the control unit tests; prints one line per test and a total.
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/control}
tests=${*:-"reset_sync register_port load_controller convergence_controller"}
passed=0
failed=0

for test in $tests; do
  case $test in
    reset_sync) sources="rtl/sync_cell.sv rtl/reset_sync.sv" ;;
    register_port) sources="rtl/sync_cell.sv rtl/reset_sync.sv rtl/register_port.sv" ;;
    load_controller) sources="rtl/load_controller.sv" ;;
    convergence_controller) sources="rtl/convergence_controller.sv" ;;
    *) echo "unknown test $test"; failed=$((failed + 1)); continue ;;
  esac
  mkdir -p "$build/$test"
  log=$build/$test/run.log
  if (cd "$root" && verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module "${test}_tb" -Mdir "$build/$test/obj" \
        $sources "tests/unit/control/${test}_tb.sv") > "$build/$test/build.log" 2>&1 &&
     (cd "$root" && "$build/$test/obj/V${test}_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-7}) > "$log" 2>&1 &&
     grep -q "^TEST PASS" "$log" && ! grep -q "^check failed" "$log"; then
    echo "pass $test: $(grep "^TEST PASS" "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $test (see $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
