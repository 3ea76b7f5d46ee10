#!/bin/bash
# Runs the steps of make signoff one after another: each release's sign-off
# run and its own checks. A failed step does not stop the later ones; the
# summary at the end names each step's outcome, the verdict of each sign-off
# run and every miss of the own checks that signoff/pending lists, then the
# rows of that list that no step printed. PENDING_CHECKS holds the keys that
# the own checks consult there.
#
#   scripts/signoff_steps.sh LOG_FOLDER STEP...
#
# A step whose name ends in -signoff, or is signoff-rel1 or signoff-eco1, is a
# sign-off run: it passes only with make's exit 0 and a last verdict line of
# SIGNOFF PASS. Any other step passes with make's exit 0. The script exits 0
# only if every step passed; its last line says signed off only when the steps
# were all of make signoff's (ALL_STEPS), and signoff/pending holds no row.
set -u

make_command=${MAKE:-make}
logs=$1
shift
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary.new"
failed=0

for step in "$@"; do
    log=$logs/$step.log
    echo "make signoff: step $step (log $log)"
    $make_command --no-print-directory "$step" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
    outcome=pass
    detail="exit $status"
    case $step in
        signoff-rel1|signoff-eco1|*-signoff)
            verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
            detail="exit $status, ${verdict:-no verdict line}"
            case $status:$verdict in
                "0:SIGNOFF PASS"*) ;;
                *) outcome=FAIL ;;
            esac
            ;;
        *)
            [ "$status" = 0 ] || outcome=FAIL
            ;;
    esac
    [ "$outcome" = pass ] || failed=$((failed + 1))
    printf '%-4s %-16s %s\n' "$outcome" "$step" "$detail" >> "$summary.new"
    grep -h '^MISS' "$log" | awk '!seen[$0]++ { print "       " $0 }' >> "$summary.new"
done

# the pending list's own rows against the MISS lines of these steps
logs_run=()
for step in "$@"; do logs_run+=("$logs/$step.log"); done
if python3 scripts/check_pending.py signoff/pending --checks ${PENDING_CHECKS:-} --misses "${logs_run[@]}" \
    > "$logs/pending.txt" 2>&1; then
    sed 's/^/     /' "$logs/pending.txt" >> "$summary.new"
else
    failed=$((failed + 1))
    printf '%-4s %-16s %s\n' FAIL pending "signoff/pending cannot be read or has a row under no check" >> "$summary.new"
    sed 's/^/     /' "$logs/pending.txt" >> "$summary.new"
fi

mv -f "$summary.new" "$summary"
echo
echo "make signoff: $# steps, $failed failed; misses that signoff/pending lists are marked MISS"
cat "$summary"
# Signed off only when every step passed and nothing stands in the pending list.
rows=$(grep -cv '^[[:space:]]*\(#\|$\)' signoff/pending 2>/dev/null || true)
if [ "$*" != "${ALL_STEPS:-}" ]; then
    echo "make signoff: not signed off: some steps only ($# of them, $failed failed), ${rows:-0} rows stand in signoff/pending"
elif [ "$failed" = 0 ] && [ "${rows:-0}" = 0 ]; then
    echo "make signoff: every step passed and nothing is pending: signed off"
else
    echo "make signoff: not signed off: $failed steps failed, ${rows:-0} rows stand in signoff/pending"
fi
[ "$failed" = 0 ]
