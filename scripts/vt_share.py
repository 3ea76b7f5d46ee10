import argparse
import collections
import re
import sys

# ASAP7 names each cell's threshold flavour in its suffix.
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"\b\w+_ASAP7_75t_(SL|SRAM|L|R)\b")


def masters(path):
    """The master of every instance, from a structural Verilog netlist or a DEF."""
    text = open(path, errors="replace").read()
    if path.endswith(".def"):
        components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not components:
            sys.exit(f"{path}: no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M)
    return re.findall(r"^\s*(\w+)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)


parser = argparse.ArgumentParser(description="cells by threshold flavour")
parser.add_argument("layout", help="netlist (.v) or DEF")
parser.add_argument("--max-share", type=float, default=0.32, help="largest SLVT share of the cells")
arguments = parser.parse_args()

counts = collections.Counter()
for master in masters(arguments.layout):
    match = CELL.fullmatch(master)
    if match:
        counts[FLAVOURS[match.group(1)]] += 1
total = sum(counts.values())
if not total:
    sys.exit(f"{arguments.layout}: no ASAP7 cells found")

for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
    print(f"{flavour:5} {counts[flavour]:8} {100 * counts[flavour] / total:6.2f}%")
print(f"cells {total:8}")
share = counts["SLVT"] / total
if share >= arguments.max_share:
    print(f"FAIL: SLVT is {100 * share:.2f}% of the cells, at least {100 * arguments.max_share:g}%")
    sys.exit(1)
print(f"PASS: SLVT under {100 * arguments.max_share:g}% of the cells")
