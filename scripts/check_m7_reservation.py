#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="routed M7 wires and vias against the reserved bands")
parser.add_argument("def_path", help="routed DEF")
parser.add_argument("--bands", type=int, default=10, help="number of reserved M7 bands expected")
args = parser.parse_args()

try:
    text = open(args.def_path).read()
except OSError as error:
    print(f"FAIL: {error}")
    sys.exit(2)

units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    print("FAIL: no UNITS DISTANCE MICRONS in the DEF")
    sys.exit(2)
scale = int(units.group(1))

# reserved bands
section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
bands = []
if section:
    for match in re.finditer(r"LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        x0, y0, x1, y1 = map(int, match.groups())
        bands.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
if len(bands) != args.bands:
    print(f"FAIL: {len(bands)} M7 routing blockages, expected {args.bands}")
    sys.exit(1)

# layer widths and which vias reach M7
widths = {}
for match in re.finditer(r"LAYER (M\d) WIDTH (\d+)", text):
    widths.setdefault(match.group(1), int(match.group(2)))
default_width = widths.get("M7", 32)
m7_vias = set()
for match in re.finditer(r"^\s*- (\S+) .*?LAYERS (\S+) \S+ (\S+)", text, re.M):
    if "M7" in (match.group(2), match.group(3)):
        m7_vias.add(match.group(1))


def inside_band(x0, y0, x1, y1):
    for bx0, by0, bx1, by1 in bands:
        if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
            return True
    return False


violations = []
segments = 0
vias = 0
for kind in ("SPECIALNETS", "NETS"):
    section = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", text, re.S | re.M)
    if not section:
        print(f"FAIL: no {kind} section")
        sys.exit(2)
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        net = name.group(1) if name else "?"
        for wire in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            tokens = wire.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            width = default_width
            if kind == "SPECIALNETS" and len(tokens) > 1 and tokens[1].isdigit():
                width = int(tokens[1])
            points = []
            index = 0
            patches = []
            while index < len(tokens):
                if tokens[index] == "RECT" and index + 1 < len(tokens) and tokens[index + 1] == "(":
                    # a patch relative to the last point
                    close = tokens.index(")", index + 1)
                    dx0, dy0, dx1, dy1 = map(int, tokens[index + 2:close])
                    if points:
                        x, y = points[-1]
                        patches.append((x + dx0, y + dy0, x + dx1, y + dy1))
                    index = close + 1
                    continue
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    x = tokens[index + 1]
                    y = tokens[index + 2]
                    previous = points[-1] if points else (0, 0)
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    points.append((x, y))
                    index = close + 1
                    continue
                if tokens[index] in m7_vias and points:
                    vias += 1
                    x, y = points[-1]
                    if inside_band(x - width, y - width, x + width, y + width):
                        violations.append(f"{net}: via {tokens[index]} at ({x / scale:.3f}, {y / scale:.3f})")
                index += 1
            if layer != "M7":
                continue
            for box in patches:
                if inside_band(*box):
                    violations.append(f"{net}: M7 patch at ({box[0] / scale:.3f}, {box[1] / scale:.3f})")
            half = width // 2
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                segments += 1
                box = (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)
                if inside_band(*box):
                    violations.append(f"{net}: M7 wire ({xa / scale:.3f}, {ya / scale:.3f}) to ({xb / scale:.3f}, {yb / scale:.3f})")

print(f"reserved M7 bands {len(bands)}, M7 wire segments {segments}, vias touching M7 {vias}")
for line in violations[:20]:
    print(f"  in a band: {line}")
if violations:
    print(f"FAIL: {len(violations)} wires or vias inside the reserved M7 bands")
    sys.exit(1)
print("PASS: no wire or via inside the reserved M7 bands")
