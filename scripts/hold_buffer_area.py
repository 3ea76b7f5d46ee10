import argparse
import os
import re
import sys

# Hold repair names its buffers hold<N>; fill, taps and decaps are not cells
# of the logic and stay out of the total, as do the macros.
HOLD = re.compile(r"hold\d+")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)\w*")


def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
            classes[name] = kind.group(1) if kind else ""
    return sizes, classes


def components(path):
    text = open(path, errors="replace").read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"Error: {path} has no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(found) != int(section.group(1)):
        sys.exit(f"Error: {path} declares {section.group(1)} components and lists {len(found)}")
    return found


parser = argparse.ArgumentParser(description="hold buffers' share of the cell area")
parser.add_argument("layout", help="DEF of the routed block")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
parser.add_argument("--limit", type=float, default=8.0, help="largest share in percent")
parser.add_argument("--output", help="file for the figures")
parser.add_argument("--prefix", nargs="*", default=[], help="prefixes of ECOs' own hold buffers, counted too")
arguments = parser.parse_args()

if arguments.prefix:
    HOLD = re.compile(rf"(?:{'|'.join(re.escape(prefix) for prefix in arguments.prefix)})?hold\d+")
sizes, classes = lef_sizes(arguments.lef)
cell_area = 0.0
hold_area = 0.0
hold_count = 0
unknown = set()
for name, master in components(arguments.layout):
    if master not in sizes:
        unknown.add(master)
        continue
    if classes[master] == "BLOCK" or PHYSICAL.fullmatch(master):
        continue
    cell_area += sizes[master]
    if HOLD.fullmatch(name.replace("\\", "")):
        hold_count += 1
        hold_area += sizes[master]
if unknown:
    sys.exit(f"Error: no LEF size for {' '.join(sorted(unknown)[:10])}")
if cell_area == 0:
    sys.exit(f"Error: {arguments.layout} places no cells")

share = 100 * hold_area / cell_area
lines = [
    f"layout {os.path.basename(arguments.layout)}",
    f"hold buffers {hold_count}",
    f"hold buffer area {hold_area:.1f} um2",
    f"cell area {cell_area:.1f} um2",
    f"share {share:.2f}% (limit {arguments.limit:g}%)",
]
report = "\n".join(lines) + "\n"
if arguments.output:
    with open(arguments.output, "w") as stream:
        stream.write(report)
print(report, end="")
if share >= arguments.limit:
    sys.exit(f"Error: hold buffers take {share:.2f}% of the cell area, the limit is {arguments.limit:g}%")
