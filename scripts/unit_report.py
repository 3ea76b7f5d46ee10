#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# cells, Vt and hold buffers of each unit of a final netlist
# Buffers that the layout adds (hold, repair, clock and port buffers) have no
# unit of their own and count with the unit of the first cell they drive, so
# a hold buffer is counted where its register is.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def unit_of(name):
    name = name.lstrip("\\")
    if "." not in name.split("$")[0]:
        return None
    first = name.split(".")[0]
    if first.startswith(("u_patch_l0", "u_lane0")):
        return "u_lane0"
    if first.startswith(("u_patch_l1", "u_lane1")):
        return "u_lane1"
    if first.startswith("u_template_"):
        return "u_template"
    return first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit("Error: %s" % error)
    cells = {}
    drives = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        cells[name] = master
        for pin, net in PIN.findall(body):
            net = net.strip()
            if pin in OUTPUTS:
                drives[name] = net
            else:
                loads[net].append(name)
    if len(cells) < 1000:
        sys.exit("Error: only %d cells read from %s" % (len(cells), args.netlist))

    resolved = {}

    def resolve(name, depth=0):
        if name in resolved:
            return resolved[name]
        unit = unit_of(name)
        if unit is None and depth < 20:
            for load in loads.get(drives.get(name, ""), []):
                unit = resolve(load, depth + 1)
                if unit:
                    break
        resolved[name] = unit
        return unit

    table = collections.defaultdict(collections.Counter)
    for name, master in cells.items():
        unit = resolve(name) or "top level"
        match = VT.search(master)
        table[unit]["cells"] += 1
        if match:
            table[unit][VT_NAMES[match.group(1)]] += 1
        if re.fullmatch(r"hold\d+", name):
            table[unit]["hold"] += 1
    total = collections.Counter()
    lines = ["%-14s %7s %7s %7s %7s %6s %6s" % ("unit", "cells", "RVT", "LVT", "SLVT", "SLVT%", "hold")]
    for unit in sorted(table, key=lambda unit: -table[unit]["cells"]):
        row = table[unit]
        total.update(row)
        lines.append("%-14s %7d %7d %7d %7d %5.1f%% %6d" % (unit, row["cells"], row["RVT"], row["LVT"], row["SLVT"],
                                                         100.0 * row["SLVT"] / row["cells"], row["hold"]))
    lines.append("%-14s %7d %7d %7d %7d %5.1f%% %6d" % ("all", total["cells"], total["RVT"], total["LVT"], total["SLVT"],
                                                     100.0 * total["SLVT"] / total["cells"], total["hold"]))
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
