#!/bin/sh
# Runs scripts/listed_miss.py on good and bad inputs; prints one line per case and a total.
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/listed}
mkdir -p "$build"
passed=0
failed=0
tab=$(printf '\t')
printf '# a comment\nproof\t2\tVerdict: no answer, the search ran out\tthe search finds no relation\nother\t1\tbad figure 3.5 ps\tanother check\n' > "$build/listed.txt"
printf 'proof\t2\tVerdict: no answer\n' > "$build/short.txt"
printf 'proof\t0\tVerdict: no answer\tzero\n' > "$build/zero.txt"
: > "$build/empty.txt"

# case name, expected exit status (0 or "fail"), list, check, command
run_case() {
  name=$1 expected=$2 list=$3 check=$4
  shift 4
  python3 "$root/scripts/listed_miss.py" --listed "$build/$list" --check "$check" -- "$@" > "$build/$name.log" 2>&1
  status=$?
  if { [ "$expected" = 0 ] && [ "$status" = 0 ]; } || { [ "$expected" = fail ] && [ "$status" != 0 ]; }; then
    echo "pass $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected $expected (see $build/$name.log)"
    failed=$((failed + 1))
  fi
}

run_case listed_miss 0 listed.txt proof sh -c 'echo "Verdict: no answer, the search ran out after 12 s"; exit 2'
run_case other_status fail listed.txt proof sh -c 'echo "Verdict: no answer, the search ran out"; exit 1'
run_case other_text fail listed.txt proof sh -c 'echo "Verdict: not equal"; exit 2'
run_case other_figure fail listed.txt other sh -c 'echo "bad figure 3.6 ps"; exit 1'
run_case unlisted_check fail listed.txt third sh -c 'echo "Verdict: no answer, the search ran out"; exit 2'
run_case pass_unlisted 0 listed.txt third sh -c 'echo fine'
run_case pass_while_listed fail listed.txt proof sh -c 'echo fine'
run_case short_line fail short.txt proof sh -c 'echo "Verdict: no answer"; exit 2'
run_case zero_status fail zero.txt proof sh -c 'echo "Verdict: no answer"; exit 2'
run_case missing_list fail absent.txt proof sh -c 'exit 0'
run_case no_command fail empty.txt proof
run_case command_missing fail empty.txt proof "$build/no_such_command"
run_case killed fail listed.txt proof sh -c 'echo "Verdict: no answer, the search ran out"; kill -9 $$'

echo "listed misses: $passed passed, $failed failed"
[ "$failed" = 0 ]
