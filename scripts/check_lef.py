#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="the hand-off abstract against the netlist's ports and the reserved bands")
parser.add_argument("lef")
parser.add_argument("--netlist", required=True, help="routed netlist, for the port list")
parser.add_argument("--bands", required=True, help="reserved bands, one 'x0 x1' line each")
parser.add_argument("--reserved-layer", default="M7")
parser.add_argument("--supply-layer", default="M9")
parser.add_argument("--closed", default="M1 M2 M3 M4 M5 M6", help="layers that must be closed over the die")
args = parser.parse_args()

errors = []


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


try:
    lef = open(args.lef).read()
    netlist_head = open(args.netlist).read(200000)
    band_text = open(args.bands).read()
except OSError as error:
    fail(str(error))

# ports of the netlist
ports = {}
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", netlist_head, re.M):
    if msb:
        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
            ports[f"{name}[{bit}]"] = direction
    else:
        ports[name] = direction
if not ports:
    fail(f"no port declarations in {args.netlist}")

bands = [tuple(map(float, line.split())) for line in band_text.splitlines() if line.strip()]
if not bands:
    fail(f"no bands in {args.bands}")

# the abstract
macro = re.search(r"^MACRO (\S+)(.*?)^END \1\s*$", lef, re.S | re.M)
if not macro:
    fail("no MACRO in the abstract")
body = macro.group(2)
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
if not size:
    fail("no SIZE")
width, height = float(size.group(1)), float(size.group(2))


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) < 6:
                errors.append(f"unparsed shape line: {line.strip()}")
                continue
            x0, y0, x1, y1 = map(float, words[1:5])
            found.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words and words[0] not in ("PORT", "END", "#", "CLASS", "DIRECTION", "USE", "SHAPE"):
            errors.append(f"unparsed line: {line.strip()}")
    return found


pins = {}
for name, text in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
    direction = re.search(r"DIRECTION (\w+)", text)
    use = re.search(r"USE (\w+)", text)
    ports_text = "\n".join(re.findall(r"PORT\n(.*?)END", text, re.S))
    pins[name] = {"direction": direction.group(1).lower() if direction else None,
                  "use": use.group(1) if use else None, "shapes": shapes(ports_text)}
obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.S | re.M)
if not obstruction:
    fail("no OBS")
obstructions = shapes(obstruction.group(1))

# every signal port, on the die's edge
for name, direction in sorted(ports.items()):
    pin = pins.get(name)
    if pin is None:
        errors.append(f"port {name} has no pin")
        continue
    if pin["use"] != "SIGNAL" or pin["direction"] != direction:
        errors.append(f"pin {name} is {pin['use']} {pin['direction']}, the netlist has a signal {direction}")
    if not pin["shapes"]:
        errors.append(f"pin {name} has no shape")
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        if min(x0, y0) > 1e-6 and x1 < width - 1e-6 and y1 < height - 1e-6:
            errors.append(f"pin {name} on {layer} does not reach the die's edge")
for name, pin in pins.items():
    if pin["use"] == "SIGNAL" and name not in ports:
        errors.append(f"pin {name} is no port of the netlist")

# supply pins on the top layer
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = pins.get(net)
    if pin is None or pin["use"] != use:
        errors.append(f"no {use} pin {net}")
    elif not any(shape[0] == args.supply_layer for shape in pin["shapes"]):
        errors.append(f"{net} has no shape on {args.supply_layer}")

# the reserved bands stay open
for layer, x0, y0, x1, y1 in obstructions + [shape for pin in pins.values() for shape in pin["shapes"]]:
    if layer != args.reserved_layer:
        continue
    for band_x0, band_x1 in bands:
        if x0 < band_x1 - 1e-6 and x1 > band_x0 + 1e-6:
            errors.append(f"{layer} shape {x0} {y0} {x1} {y1} lies over the band {band_x0} to {band_x1}")
if not any(shape[0] == args.reserved_layer for shape in obstructions):
    errors.append(f"no obstruction on {args.reserved_layer} between the bands")
for layer in args.closed.split():
    closed = [s for s in obstructions if s[0] == layer]
    if not any(s[1] <= 0 and s[2] <= 0 and s[3] >= width and s[4] >= height for s in closed):
        errors.append(f"{layer} is not closed over the die")

# bump sites, each over a strap of its own rail
sites = re.search(r'PROPERTY bump_sites "([^"]*)" ;', body)
pad = re.search(r"PROPERTY bump_pad ([\d.]+) ;", body)
if not sites or not pad:
    errors.append("no bump_sites or bump_pad property")
else:
    words = sites.group(1).split()
    half = float(pad.group(1)) / 2
    if not words or len(words) % 3:
        errors.append("bump_sites is not a list of net, x and y")
    for index in range(0, len(words) - 2, 3):
        net, x, y = words[index], float(words[index + 1]), float(words[index + 2])
        straps = [s for s in pins.get(net, {"shapes": []})["shapes"] if s[0] == args.supply_layer]
        if not any(s[1] < x + half and s[3] > x - half and s[2] < y + half and s[4] > y - half for s in straps):
            errors.append(f"bump site {net} at {x} {y} has no {net} strap under its pad")

for error in errors[:30]:
    print(f"FAIL: {error}")
if errors:
    print(f"FAIL: {len(errors)} faults in {args.lef}")
    sys.exit(1)
print(f"abstract: {len(ports)} signal pins, {len(bands)} bands open on {args.reserved_layer}, "
      f"{len(sites.group(1).split()) // 3} bump sites on {args.supply_layer} straps: pass")
