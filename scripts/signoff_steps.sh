#!/bin/bash
# Runs the steps of make signoff one after another: each release's sign-off
# run and its own checks. A failed step does not stop the later ones; the
# summary at the end names each step's outcome, the verdict of each sign-off
# run and every listed miss that the own checks printed.
#
#   scripts/signoff_steps.sh LOG_FOLDER STEP...
#
# A step whose name ends in -signoff, or is signoff-rel1 or signoff-eco1, is a
# sign-off run: it passes only with make's exit 0 and a last verdict line of
# SIGNOFF PASS. Any other step passes with make's exit 0. The script exits 0
# only if every step passed.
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

mv -f "$summary.new" "$summary"
echo
echo "make signoff: $# steps, $failed failed; listed misses are marked MISS"
cat "$summary"
[ "$failed" = 0 ]
