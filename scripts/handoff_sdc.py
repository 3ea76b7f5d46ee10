#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description="stand-alone hand-off constraints of one mode, from its traced constraints")
parser.add_argument("--mode", required=True)
parser.add_argument("--slow", required=True, help="trace of the SS session")
parser.add_argument("--fast", required=True, help="trace of the FF session")
parser.add_argument("--sdc", required=True, help="the mode's own constraints")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


def read_trace(path):
    try:
        with open(path) as stream:
            return [json.loads(line) for line in stream if line.strip()]
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")


slow = read_trace(args.slow)
fast = read_trace(args.fast)
if [(r["file"], r["line"]) for r in slow] != [(r["file"], r["line"]) for r in fast]:
    fail("the SS and FF sessions traced different constraints")
if not slow:
    fail(f"no constraints traced in {args.slow}")

sources = {}
for record in slow:
    if record["file"] not in sources:
        try:
            with open(record["file"]) as stream:
                sources[record["file"]] = stream.read().split("\n")
        except OSError as error:
            fail(str(error))

periods = {}
for record in slow:
    if record["command"] == "create_clock":
        name = re.search(r"-name (\S+)", record["text"])
        period = re.search(r"-period (\S+)", record["text"])
        if name and period:
            periods[name.group(1)] = period.group(1)

BUDGET_NOTE = [
    "# budgets from the clock ports",
    "# The block's budgets count from the clock's mean arrival at its port",
    "# registers. Each number here adds that arrival, taken at a reference",
    "# register of the routed layout: at SS for -max (late for inputs, early for",
    "# outputs) and at FF for -min (early for inputs, late for outputs). Common",
    "# clock path credit between that register and the launching one is left out.",
]
DRIVER_NOTE = [
    "# The block was closed with {cell} driving every input. Its timing models",
    "# count from the ports, so no driving cell is set here.",
]
DERATE_NOTE = [
    "# on-chip variation",
    "# The block was signed off with derates of 5% early and late on cells and",
    "# wires and 10% on the memory macros. Its timing models are written without",
    "# them, so the chip's own derates apply to the models.",
]
INSIDE_NOTE = "# The pin lies inside the block: its timing models already hold it, so this applies only where the netlist is read."
DROPPED = {"set_driving_cell", "set_timing_derate"}


def is_comment(line):
    return line.lstrip().startswith("#")


def is_label(line):
    words = line.lstrip("# ").split()
    return 0 < len(words) <= 5 and not line.rstrip().endswith(".")


def next_code(lines, index):
    while index < len(lines):
        text = lines[index].strip()
        if text and not text.startswith("#"):
            return index, text
        index += 1
    return index, ""


def comments_before(lines, start, stop, record_lines):
    """comment blocks in lines[start:stop], kept where they speak of constraints"""
    kept = []
    index = start
    while index < stop:
        if not is_comment(lines[index]):
            index += 1
            continue
        block = []
        while index < stop and is_comment(lines[index]):
            block.append(lines[index].strip())
            index += 1
        code_index, code = next_code(lines, index)
        if code.startswith("source") and "sdc.tcl" in code:
            kept.append(("budget", []))
        elif code.startswith("source"):
            continue
        elif code_index + 1 in record_lines or code.startswith(("set outside", "set here")):
            kept.append(("text", block))
        elif is_label(block[0]):
            kept.append(("text", block[:1]))
    return kept


def number(value):
    return f"{value:.1f}"


def budget(record_slow, record_fast):
    """the delay of one set_input_delay or set_output_delay, counted from the clock port"""
    record = record_slow if record_slow["side"] == "max" else record_fast
    if "reference" not in record:
        fail(f"{record['file']}:{record['line']}: no reference register, so the clock tree is not built")
    output = record["command"] == "set_output_delay"
    if record["side"] == "max":
        arrival = record["early"] if output else record["late"]
    else:
        arrival = record["late"] if output else record["early"]
    return record["value"] - arrival if output else record["value"] + arrival


def rewrite(record_slow, record_fast):
    text = record_slow["text"].strip()
    command = record_slow["command"]
    if command in ("set_input_delay", "set_output_delay"):
        if "{*}$outside" not in text:
            fail(f"{record_slow['file']}:{record_slow['line']}: no {{*}}$outside in {text}")
        text = text.replace("{*}$outside", f"-clock {record_slow['clock']}")
        side = record_slow["side"]
        text, count = re.subn(rf"-{side} \S+", f"-{side} {number(budget(record_slow, record_fast))}", text, count=1)
        if count != 1:
            fail(f"{record_slow['file']}:{record_slow['line']}: no -{side} value in {text}")

    def period(match):
        if match.group(1) not in periods:
            fail(f"no period for clock {match.group(1)}")
        return periods[match.group(1)]

    text = re.sub(r"\[get_property \[get_clocks (\w+)\] period\]", period, text)
    if "$" in text.replace("$*", "").replace("$_", ""):
        fail(f"{record_slow['file']}:{record_slow['line']}: a variable is left in {text}")
    inside = re.search(r"\[get_(pins|cells|nets) (\{[^}]*\}|\S+)\]", text)
    if inside:
        return [INSIDE_NOTE,
                f"if {{[llength [get_{inside.group(1)} -quiet {inside.group(2)}]]}} {{",
                f"    {text}",
                "}"]
    return [text]


output = [f"# generated by make handoff (scripts/handoff_sdc.py) from the {args.mode} constraints on the routed layout",
          "# times in ps, loads in fF"]
done = {}
try:
    with open(args.sdc) as stream:
        mode_lines = stream.read().split("\n")
except OSError as error:
    fail(str(error))
head = []
for line in mode_lines:
    if not is_comment(line):
        break
    head.append(line.strip())
if head:
    output.append("")
    output.extend(head)
    done[args.sdc] = len(head)
record_lines = {}
for record in slow:
    record_lines.setdefault(record["file"], set()).add(record["line"])
notes = set()
seen = set()
for record_slow, record_fast in zip(slow, fast):
    path = record_slow["file"]
    line = record_slow["line"]
    lines = sources[path]
    if line < 1 or line > len(lines):
        fail(f"{path}:{line}: no such line")
    start = done.get(path, 0)
    if start >= line:
        start = 0
    if path not in seen:
        seen.add(path)
        output.append("")
    command = record_slow["command"]
    if command in DROPPED:
        done[path] = line
        if command in notes:
            continue
        notes.add(command)
        if command == "set_driving_cell":
            cell = re.search(r"-lib_cell (\S+)", record_slow["text"])
            output.extend(note.format(cell=cell.group(1) if cell else "a driving cell") for note in DRIVER_NOTE)
        else:
            output.extend(DERATE_NOTE)
        continue
    for kind, block in comments_before(lines, start, line - 1, record_lines[path]):
        if kind == "budget":
            if "budget" not in notes:
                notes.add("budget")
                output.extend(BUDGET_NOTE)
        else:
            output.extend(block)
    output.extend(rewrite(record_slow, record_fast))
    done[path] = line

text = "\n".join(output).rstrip("\n") + "\n"
text = re.sub(r"\n{3,}", "\n\n", text)
with open(args.output, "w") as stream:
    stream.write(text)
print(f"wrote {args.output}: {len(slow)} constraints traced")
