#!/bin/bash
set -euo pipefail

netlist=$(realpath "$1")
folder=$2
stages=$3
scan_ports=$4
shift 4
libraries=()
while [ "$1" != "--" ]; do
    libraries+=("$1")
    shift
done
shift
sources=("$@")
top=${SYNTH_TOP:-klt_tracker}
wall=${EQCHECK_WALL_S:-3600}
threads=${EQCHECK_THREADS:-4}
clocks=${EQCHECK_CLOCKS:-core_clk reg_clk tck}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/result.txt"
mkdir -p "$work/in"

# A netlist with stitched chains is compared in functional mode: scan_en is
# held at 0 and scan_out is left out on both sides.
remove=()
if [ "$scan_ports" = 1 ]; then
    remove=(--remove-port scan_out)
    python3 tools/remove_ports.py scan_out < "$netlist" > "$work/in/netlist.v"
else
    cp "$netlist" "$work/in/netlist.v"
fi

library_flags=()
quoted=()
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
    quoted+=("'$library'")
done
gatesyn ref --top "$top" "${library_flags[@]}" "${remove[@]}" \
    -o "$work/in/reference.v" --findings "$work/in/reference.findings" "${sources[@]}"

# Unknown values in the RTL (a unique case without a default, a read past an
# end) may take any value in the netlist, and the pass line says so.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings" >&2
fi
if grep -Eq '^z ' "$work/in/reference.findings"; then
    echo "the RTL reads a high-impedance value" >&2
    exit 1
fi

hints=""
# The third argument lists the synthesis stages that guide the search, one
# folder for each synthesis whose cells the netlist holds: an ECO's netlist
# holds its base's and its own. A folder that is named but missing fails.
hint_list=()
for dir in $stages; do
    name=stages
    [ ${#hint_list[@]} = 0 ] || name=stages_$(( ${#hint_list[@]} + 1 ))
    if [ ! -d "$dir" ]; then
        echo "no synthesis stages $dir" >&2
        exit 1
    fi
    cp -r "$dir" "$work/in/$name"
    hint_list+=("'in/$name'")
done
if [ ${#hint_list[@]} -gt 0 ]; then
    hints="hints: [$(IFS=,; echo "${hint_list[*]}")]"
fi

library_list=$(IFS=,; echo "${quoted[*]}")
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$library_list]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [${clock_list%, }]"
    echo "control_rule: off"
    if [ "$scan_ports" = 1 ]; then
        echo "constants: {scan_en: 0}"
    fi
    if [ -n "$hints" ]; then
        echo "$hints"
    fi
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "budget_wall_s: $wall"
    echo "threads: $threads"
} > "$work/job.yaml"

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
summary="eqcheck exit $status after $(( $(date +%s) - start )) s"
echo "$summary"
# The outcome in the project's words, which a row of the pending list quotes
# where a run stands as a miss (scripts/listed_miss.py).
python3 - "$work/report.json" "$status" <<'OUTCOME'
import json
import sys

path, status = sys.argv[1], sys.argv[2]
try:
    with open(path) as stream:
        report = json.load(stream)
except (OSError, ValueError):
    print(f"equivalence: no report (exit {status})")
    sys.exit()
verdicts = {"EQUIVALENT": "proved", "INCONCLUSIVE": "no answer"}
causes = {"no-proof": "neither proved nor refuted", "budget-exhausted": "budget used up"}
verdict = report.get("verdict")
words = verdicts.get(verdict, f"verdict {verdict}")
found = [causes.get(reason.get("code"), f"cause {reason.get('code')}") for reason in report.get("reasons") or []]
print(f"equivalence: {words} (exit {status})" + (f": {'; '.join(found)}" if found else ""))
OUTCOME
if [ "$status" = 0 ]; then
    echo "$summary" > "$work/result.txt"
fi
exit "$status"
