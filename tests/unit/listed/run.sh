#!/bin/sh
# Runs scripts/listed_miss.py and scripts/check_pending.py on good and bad
# pending lists; prints one line per case and a total.
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/listed}
mkdir -p "$build"
passed=0
failed=0
cat > "$build/pending" <<'LIST'
# a comment
klt:slack:setup/*  a row of the sign-off command, not the project's
proof  "equivalence: no answer (exit 2): neither proved nor refuted"  the search relates no registers
other/port[3]  "bad figure 3.5 ps"  another check, one item of it
LIST
printf 'proof  "equivalence: no answer (exit 2)"\n' > "$build/no_reason"
printf 'proof  "equivalence: no answer (exit 2)"  too short\n' > "$build/short_reason"
printf 'proof  equivalence: no answer (exit 2)  the figure unquoted here\n' > "$build/unquoted"
printf 'proof  "no answer"  the first row here\nproof  "no answer"  the same key again\n' > "$build/twice"
: > "$build/empty"

# case name, expected exit status (0 or "fail"), list, key, command
run_case() {
  name=$1 expected=$2 list=$3 key=$4
  shift 4
  python3 "$root/scripts/listed_miss.py" --pending "$build/$list" --key "$key" -- "$@" > "$build/$name.log" 2>&1
  judge "$name" "$expected" $?
}
judge() {
  if { [ "$2" = 0 ] && [ "$3" = 0 ]; } || { [ "$2" = fail ] && [ "$3" != 0 ]; }; then
    echo "pass $1: exit $3"
    passed=$((passed + 1))
  else
    echo "FAIL $1: exit $3, expected $2 (see $build/$1.log)"
    failed=$((failed + 1))
  fi
}

miss='echo "equivalence: no answer (exit 2): neither proved nor refuted"; exit 2'
run_case listed_miss 0 pending proof sh -c "$miss"
run_case listed_item 0 pending other sh -c 'echo "bad figure 3.5 ps"; exit 1'
run_case other_text fail pending proof sh -c 'echo "equivalence: no answer (exit 2): budget used up"; exit 2'
run_case other_figure fail pending other sh -c 'echo "bad figure 3.6 ps"; exit 1'
run_case unlisted_key fail pending third sh -c "$miss"
run_case prefix_only fail pending pro sh -c "$miss"
run_case pass_unlisted 0 pending third sh -c 'echo fine'
run_case pass_while_listed fail pending proof sh -c 'echo fine'
run_case no_reason fail no_reason proof sh -c "$miss"
run_case short_reason fail short_reason proof sh -c "$miss"
run_case unquoted fail unquoted proof sh -c "$miss"
run_case key_twice fail twice proof sh -c 'echo "no answer"; exit 2'
run_case missing_list fail absent proof sh -c 'exit 0'
run_case no_command fail empty proof
run_case command_missing fail empty proof "$build/no_such_command"
run_case killed fail pending proof sh -c 'echo "equivalence: no answer (exit 2): neither proved nor refuted"; kill -9 $$'

# every own row must stand under a key that an own check consults
python3 "$root/scripts/check_pending.py" "$build/pending" --checks proof other > "$build/keys_known.log" 2>&1
judge keys_known 0 $?
python3 "$root/scripts/check_pending.py" "$build/pending" --checks proof > "$build/key_stray.log" 2>&1
judge key_stray fail $?
python3 "$root/scripts/check_pending.py" "$build/pending" --checks proof other/port > "$build/key_part_of_item.log" 2>&1
judge key_part_of_item fail $?
python3 "$root/scripts/check_pending.py" "$build/unquoted" --checks proof > "$build/keys_unread.log" 2>&1
judge keys_unread fail $?

echo "listed misses: $passed passed, $failed failed"
[ "$failed" = 0 ]
