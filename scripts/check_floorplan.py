#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import subprocess
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from own_pending import PendingError, own_rows, under  # noqa: E402

SETTINGS = [
    "tech_lef", "cell_lefs", "macro_lefs", "target_utilization", "growth_after_placement",
    "hold_buffer_area", "patch_wrappers", "template_wrappers", "macro_instance", "pin_channel",
    "macro_halo", "pin_sides", "reserved_layer", "reserved_band", "reserved_pitch",
    "signal_layers", "clock_layers", "row_height", "site_width",
]
ORIENTATION = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
SIGNAL_STACK = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOLERANCE = 0.002


def read_settings(paths):
    script = "".join(f"source {{{path}}}\n" for path in paths)
    for name in SETTINGS:
        script += "puts [list %s [string map {\\n { }} [set %s]]]\n" % (name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"reading {' '.join(paths)}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, value = tcl_list(line)
        settings[name] = value
    return settings


def tcl_list(text):
    """Split one level of a Tcl list."""
    items, depth, word, quoted = [], 0, "", False
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            else:
                quoted = True
        elif char.isspace() and depth == 0:
            if word or quoted:
                items.append(word)
            word, quoted = "", False
        else:
            word += char
    if word or quoted:
        items.append(word)
    return items


def read_lef_masters(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
    return sizes, blocks


class Def:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.units for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
            self.rows.append((x, y, x + count_x * step_x, y + count_y))
        self.sections = {}
        for name in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
            body = match.group(1) if match else ""
            self.sections[name] = [s.strip() for s in body.split(";") if s.strip().startswith("-")]

    def microns(self, value):
        return int(value) / self.units


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


class Check:
    def __init__(self):
        self.faults = []

    def fail(self, message):
        self.faults.append(message)
        print(f"FAIL {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, nargs="+", help="shared settings, then a release's own")
    parser.add_argument("--pending", help="the pending list, whose rows under --key are misses that stand")
    parser.add_argument("--key", help="the release's key for this check in the pending list")
    args = parser.parse_args()
    if bool(args.pending) != bool(args.key):
        parser.error("--pending and --key go together")

    try:
        settings = read_settings(args.settings)
        design = Def(args.def_path)
        sizes, blocks = read_lef_masters([settings["tech_lef"]] + tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"]))
    except (OSError, RuntimeError, AttributeError) as error:
        print(f"FAIL cannot run: {error}")
        return 2

    check = Check()
    units = design.units
    row_height = float(settings["row_height"])
    site_width = float(settings["site_width"])
    core = [min(r[0] for r in design.rows) / units, min(r[1] for r in design.rows) / units,
            max(r[2] for r in design.rows) / units, max(r[1] for r in design.rows) / units + row_height]
    components = {}
    for statement in design.sections["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": design.microns(place.group(2)) if place else None,
            "y": design.microns(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [design.microns(v) for v in halo.groups()] if halo else None,
        }
        if master not in sizes:
            check.fail(f"no LEF size for {master}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization
    # Cells, taps and macros over the core, plus the growth that the floorplan
    # budgets after placement (clock tree, timing repair, hold buffers).
    cell_area = macro_area = 0.0
    for component in components.values():
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if component["master"] in blocks:
            macro_area += width * height
        else:
            cell_area += width * height
    placed_pct = 100.0 * (cell_area + macro_area) / core_area
    growth = cell_area * float(settings["growth_after_placement"]) + float(settings["hold_buffer_area"])
    projected_pct = 100.0 * (cell_area + growth + macro_area) / core_area
    target_pct = 100.0 * float(settings["target_utilization"])
    print(f"utilization {placed_pct:.2f}% placed, {projected_pct:.2f}% with the budgeted growth, target {target_pct:.0f}%")
    if abs(projected_pct - target_pct) > 2.0:
        check.fail(f"utilization {projected_pct:.2f}% is more than 2 points off {target_pct:.0f}%")
    unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
    if unplaced:
        check.fail(f"{len(unplaced)} instances are unplaced, such as {unplaced[0]}")

    # macros
    plan = {}
    for lane in tcl_list(settings["patch_wrappers"]):
        wrappers = tcl_list(lane)
        for index, wrapper in enumerate(wrappers):
            plan[wrapper] = ("MY" if index % 2 == 0 else "R0", wrappers[index + 1] if index % 2 == 0 else None)
    templates = tcl_list(settings["template_wrappers"])
    plan[templates[0]] = ("MY", templates[1])
    plan[templates[1]] = ("R0", None)
    macro_name = settings["macro_instance"]
    boxes = {}
    for wrapper, (orientation, partner) in plan.items():
        pattern = re.compile(rf"(^|[./]){re.escape(wrapper)}[./]{re.escape(macro_name)}$")
        found = [n for n in components if pattern.search(n.replace("\\", ""))]
        if len(found) != 1:
            check.fail(f"wrapper {wrapper} has {len(found)} macros")
            continue
        component = components[found[0]]
        if component["status"] not in ("FIXED", "PLACED", "COVER"):
            check.fail(f"macro {found[0]} is unplaced")
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        boxes[wrapper] = box
        if component["orient"] != ORIENTATION[orientation]:
            check.fail(f"macro {found[0]} is {component['orient']}, planned {ORIENTATION[orientation]}")
        if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE:
            check.fail(f"macro {found[0]} leaves the core")
        if abs(((box[0] - core[0]) / site_width) - round((box[0] - core[0]) / site_width)) > 0.01 or \
                abs(((box[1] - core[1]) / row_height) - round((box[1] - core[1]) / row_height)) > 0.01:
            check.fail(f"macro {found[0]} is off the placement grid")
        halo = component["halo"]
        if halo is None or min(halo) < float(settings["macro_halo"]) - TOLERANCE:
            check.fail(f"macro {found[0]} has no halo of {settings['macro_halo']} um")
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlaps(boxes[a], boxes[b]):
                check.fail(f"macros of {a} and {b} overlap")
    for wrapper, (orientation, partner) in plan.items():
        if partner and wrapper in boxes and partner in boxes:
            channel = boxes[partner][0] - boxes[wrapper][2]
            if abs(channel - float(settings["pin_channel"])) > 1.0:
                check.fail(f"pin channel between {wrapper} and {partner} is {channel:.2f} um")

    # pin sides
    die = design.die
    sides = {}
    side_words = tcl_list(settings["pin_sides"])
    for side, patterns in zip(side_words[0::2], side_words[1::2]):
        for pattern in tcl_list(patterns):
            sides[pattern] = side
    stack = SIGNAL_STACK
    for statement in design.sections["PINS"]:
        name = statement.split()[1]
        if "+ SPECIAL" in statement or "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        if not place:
            check.fail(f"pin {name} is unplaced")
            continue
        x, y = design.microns(place.group(2)), design.microns(place.group(3))
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        wanted = [s for p, s in sides.items() if fnmatch.fnmatchcase(name, p)]
        if not wanted:
            check.fail(f"pin {name} has no planned side")
        elif side != wanted[0]:
            check.fail(f"pin {name} is on the {side} edge, planned {wanted[0]}")
        if layer and layer.group(1) not in stack:
            check.fail(f"pin {name} is on {layer.group(1)}, outside M1 to M7")

    # chip bus reservation
    reserved = settings["reserved_layer"]
    band, pitch = float(settings["reserved_band"]), float(settings["reserved_pitch"])
    bands = []
    for statement in design.sections["BLOCKAGES"]:
        match = re.search(rf"LAYER {reserved}\b.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match and "PLACEMENT" not in statement:
            bands.append([design.microns(v) for v in match.groups()])
    bands.sort()
    width = die[2] - die[0]
    expected = int(math.floor((width - band) / pitch)) + 1
    if len(bands) != expected:
        check.fail(f"{reserved} reservation has {len(bands)} bands, {expected} expected")
    for index, box in enumerate(bands):
        if abs(box[2] - box[0] - band) > TOLERANCE:
            check.fail(f"{reserved} band at x {box[0]:.3f} is {box[2] - box[0]:.3f} um wide")
        if box[1] > die[1] + TOLERANCE or box[3] < die[3] - TOLERANCE:
            check.fail(f"{reserved} band at x {box[0]:.3f} does not span the die")
        if index and abs(box[0] - bands[index - 1][0] - pitch) > TOLERANCE:
            check.fail(f"{reserved} band at x {box[0]:.3f} is off the {pitch} um pitch")
    if bands and (bands[0][0] - die[0] > pitch - band + TOLERANCE or die[2] - bands[-1][2] > pitch - band + TOLERANCE):
        check.fail(f"{reserved} reservation leaves an edge of the die unreserved")

    via_boxes = via_extents(design, reserved)
    crossings = 0
    for section in ("SPECIALNETS", "NETS"):
        for statement in design.sections[section]:
            net = statement.split()[1]
            for shape in wire_shapes(design, statement, reserved, via_boxes):
                if any(overlaps(shape, b) for b in bands):
                    crossings += 1
                    if crossings <= 5:
                        check.fail(f"{net} has a {reserved} shape at x {shape[0]:.3f} to {shape[2]:.3f} in a reserved band")
    if crossings > 5:
        check.fail(f"{crossings} {reserved} shapes in reserved bands in all")

    # routing layers
    for kind in ("signal_layers", "clock_layers"):
        low, high = tcl_list(settings[kind])
        if low not in stack or high != stack[-1]:
            check.fail(f"{kind} {low} to {high}, not within M1 to M7 and up to M7")
    for statement in design.sections["NETS"]:
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            if layer not in stack:
                check.fail(f"net {statement.split()[1]} is routed on {layer}")
                break

    # A miss that the pending list gives under the release's key, with the very
    # figure, is reported and does not stop the flow; any other fault does, and
    # so does a row whose fault no longer occurs.
    listed = {}
    if args.pending:
        try:
            listed = {figure: (key, reason, number)
                      for key, figure, reason, number in under(own_rows(args.pending), args.key)}
        except PendingError as error:
            print(f"FAIL cannot run: {error}")
            return 2
    unlisted = [fault for fault in check.faults if fault not in listed]
    for fault in check.faults:
        if fault in listed:
            key, reason, _ = listed[fault]
            print(f'MISS {key}: "{fault}"; {reason}')
    stale = [(figure, number) for figure, (_, _, number) in listed.items() if figure not in check.faults]
    for figure, number in stale:
        print(f"FAIL {args.pending}:{number} lists a fault that no longer occurs: {figure}")
    if unlisted or stale:
        print(f"check_floorplan: {len(check.faults)} faults, {len(unlisted)} not listed, {len(stale)} rows that no longer hold")
        return 1
    if check.faults:
        print(f"check_floorplan: {len(check.faults)} faults, each a listed miss")
        return 0
    print("check_floorplan: passed")
    return 0


def via_extents(design, layer):
    """Extent on the layer of each via that has metal there, centred on the via's origin."""
    extents = {}
    for statement in design.sections["VIAS"]:
        name = statement.split()[1]
        rects = re.findall(rf"\+ RECT {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        for rect in rects:
            box = [design.microns(v) for v in rect]
            extents.setdefault(name, []).append(box)
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+) .*\+ LAYERS (\S+) \S+ (\S+) .*\+ CUTSPACING (\d+) (\d+) .*"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*\+ ROWCOL (\d+) (\d+)", statement)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows, columns = rule.groups()
            if layer not in (bottom, top):
                continue
            ex, ey = (bx, by) if layer == bottom else (tx, ty)
            half_x = (int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)) / 2 + int(ex)
            half_y = (int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)) / 2 + int(ey)
            extents.setdefault(name, []).append([-half_x / design.units, -half_y / design.units,
                                                 half_x / design.units, half_y / design.units])
    return extents


def wire_shapes(design, statement, layer, via_boxes):
    """Boxes of a net's wires and vias on one layer."""
    shapes = []
    for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        words = segment.split()
        if not words:
            continue
        points = [(a, b) for a, b in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", segment)]
        # a wire without its own width is taken as its centre line
        width = int(words[1]) / design.units if len(words) > 1 and words[1].isdigit() else 0.002
        coordinates = []
        for x, y in points:
            px = coordinates[-1][0] if x == "*" else design.microns(x)
            py = coordinates[-1][1] if y == "*" else design.microns(y)
            coordinates.append((px, py))
        if words[0] == layer and len(coordinates) >= 2 and width > 0:
            for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                half = width / 2
                shapes.append([min(x0, x1) - (half if y0 != y1 else 0), min(y0, y1) - (half if x0 != x1 else 0),
                               max(x0, x1) + (half if y0 != y1 else 0), max(y0, y1) + (half if x0 != x1 else 0)])
                if x0 == x1 and y0 == y1:
                    shapes[-1] = [x0 - half, y0 - half, x0 + half, y0 + half]
        for name, boxes in via_boxes.items():
            if re.search(rf"\) {re.escape(name)}\b", segment) and coordinates:
                x, y = coordinates[-1]
                shapes.extend([x + b[0], y + b[1], x + b[2], y + b[3]] for b in boxes)
    return shapes


if __name__ == "__main__":
    sys.exit(main())
