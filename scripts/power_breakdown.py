import argparse
import collections
import csv
import re
import sys

# Breakdown of a sign-off power table by unit and by kind. Cells that the
# layout flow added (hold, repair and port buffers) carry no unit in their
# names, so each is given the unit of the first named cell that its output
# reaches. Registers whose outputs do not toggle in the power window are
# counted apart, because a clock gate can save their clock pins.

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)\w*")
MACRO = re.compile(r"fakeram\w*")
HOLD = re.compile(r"hold\d+")
TREE = re.compile(r"(clkbuf_|clknet_clone|clone_)\S*")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)\w*")
KINDS = ["clock tree", "clock gates", "idle registers", "registers", "logic", "hold buffers", "macro views",
         "leakage"]


def read_netlist(path):
    text = open(path, errors="replace").read()
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = master
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip().lstrip("\\").strip()
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[name] = drivers.get(name, []) + [net]
            else:
                loads[net].append(name)
    if not cells:
        sys.exit(f"Error: no cells read from {path}")
    return cells, drivers, loads


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        if not line.startswith("set "):
            continue
        match = pattern.match(line.strip())
        if not match:
            sys.exit(f"Error: unparsed activity line: {line.strip()[:120]}")
        name = match.group(1).replace("\\", "")
        rates[name] = float(match.group(2))
    if not rates:
        sys.exit(f"Error: no pin activity in {path}")
    return rates


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else ""


def owner(name, drivers, loads, cache):
    if unit_of(name):
        return unit_of(name)
    if name in cache:
        return cache[name]
    cache[name] = "(top)"
    seen = {name}
    frontier = [name]
    for _ in range(12):
        following = []
        for cell in frontier:
            for net in drivers.get(cell, []):
                for load in loads.get(net, []):
                    if unit_of(load):
                        cache[name] = unit_of(load)
                        return cache[name]
                    if load not in seen:
                        seen.add(load)
                        following.append(load)
        frontier = following
        if not frontier:
            break
    return cache[name]


parser = argparse.ArgumentParser(description="sign-off power by unit and kind")
parser.add_argument("--instances", required=True, help="per-instance power table of the power check")
parser.add_argument("--activity", required=True, help="pin activity of the power check")
parser.add_argument("--netlist", required=True, help="netlist of the layout")
parser.add_argument("--added-mw", type=float, default=0.0, help="assumed macro figures that sign-off adds")
parser.add_argument("--output", help="file for the table")
arguments = parser.parse_args()

cells, drivers, loads = read_netlist(arguments.netlist)
rates = read_activity(arguments.activity)
cache = {}
table = collections.defaultdict(lambda: collections.defaultdict(float))
registers = collections.Counter()
idle_registers = collections.Counter()
missing = 0
rows = 0
with open(arguments.instances) as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        rows += 1
        name = row["instance"]
        master = row["cell"]
        if PHYSICAL.fullmatch(master):
            continue
        if name not in cells:
            missing += 1
            continue
        internal = float(row["internal_w"]) * 1e3
        switching = float(row["switching_w"]) * 1e3
        leakage = float(row["leakage_w"]) * 1e3
        dynamic = internal + switching
        if MACRO.fullmatch(master):
            unit = unit_of(name) or "(top)"
            kind = "macro views"
        elif master.startswith("ICG"):
            unit = unit_of(name) or "(top)"
            kind = "clock gates"
        elif TREE.fullmatch(name) or name.startswith("clkbuf"):
            unit = "(clock tree)"
            kind = "clock tree"
        elif REGISTER.fullmatch(master):
            unit = unit_of(name) or owner(name, drivers, loads, cache)
            registers[unit] += 1
            outputs = [pin for pin in ("Q", "QN") if f"{name}.{pin}" in rates]
            if not outputs:
                sys.exit(f"Error: no activity for the output of register {name}")
            if all(rates[f"{name}.{pin}"] == 0.0 for pin in outputs):
                idle_registers[unit] += 1
                kind = "idle registers"
            else:
                kind = "registers"
        elif HOLD.fullmatch(name):
            unit = owner(name, drivers, loads, cache)
            kind = "hold buffers"
        else:
            unit = unit_of(name) or owner(name, drivers, loads, cache)
            kind = "logic"
        table[unit][kind] += dynamic
        table[unit]["leakage"] += leakage
if missing:
    sys.exit(f"Error: {missing} instances of the power table are not in the netlist")
if rows == 0:
    sys.exit("Error: the power table is empty")

units = sorted(table, key=lambda unit: -sum(table[unit].values()))
lines = []
header = f"{'unit':<16}" + "".join(f"{kind:>15}" for kind in KINDS) + f"{'total':>10}{'registers':>11}{'idle':>7}"
lines.append("power in mW at the power check's corner and window; idle registers (their clock pins) do not toggle in it")
lines.append(header)
totals = collections.defaultdict(float)
for unit in units:
    values = table[unit]
    for kind in KINDS:
        totals[kind] += values[kind]
    lines.append(f"{unit:<16}" + "".join(f"{values[kind]:15.3f}" for kind in KINDS)
                 + f"{sum(values.values()):10.3f}{registers[unit]:11d}{idle_registers[unit]:7d}")
lines.append(f"{'total':<16}" + "".join(f"{totals[kind]:15.3f}" for kind in KINDS)
             + f"{sum(totals.values()):10.3f}{sum(registers.values()):11d}{sum(idle_registers.values()):7d}")
cells_total = sum(totals.values())
lines.append(f"cells, tree and macro views {cells_total:.2f} mW; assumed macro figures {arguments.added_mw:.2f} mW; "
             f"sum {cells_total + arguments.added_mw:.2f} mW")
text = "\n".join(lines) + "\n"
if arguments.output:
    open(arguments.output, "w").write(text)
print(text, end="")
