import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from png_note import add_note

# the changed nets of a metal-only change over the other wires of a window,
# on M1 to M4, with the spare islands' cells outlined

WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24}
CHANGED = {"M1": 0xFF4040, "M2": 0xFFD000, "M3": 0x40FF40, "M4": 0x40C0FF}
OTHER = 0x383838
CELL = 0x484848
SPARE = 0xFF40FF
BACKGROUND = 0x000000


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def statements(lines):
    """Yield (net, layer, text) for each wiring statement of the NETS section."""
    inside = False
    net = None
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            return
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            net = stripped.split()[1].replace("\\", "")
            continue
        match = re.match(r"(?:\+ ROUTED|NEW) (\S+) (.*)", stripped)
        if match:
            yield net, match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser(description="picture of a metal-only change")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--nets", required=True, help="the changed nets, one with its pin count a line")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--spares", nargs="+", default=[], help="name prefixes of the spare cells to outline")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--note", default="")
    args = parser.parse_args()

    changed = set()
    with open(args.nets) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2:
                changed.add(fields[0].replace("\\", ""))
    if not changed:
        fail(f"no nets in {args.nets}")
    sizes = cell_sizes(args.lef)

    with open(args.layout) as stream:
        lines = stream.readlines()
    units = None
    for line in lines[:200]:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
    if units is None:
        fail(f"{args.layout} gives no units")
    x1, y1, x2, y2 = (round(value * units) for value in args.window)
    window = db.Box(x1, y1, x2, y2)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    # cells
    components = False
    spare_count = 0
    for line in lines:
        if line.startswith("COMPONENTS"):
            components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not components:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        if not box.overlaps(window):
            continue
        name = name.replace("\\", "")
        if any(name.startswith(prefix) for prefix in args.spares):
            top.shapes(layer("spare")).insert(box)
            spare_count += 1
        else:
            top.shapes(layer("cell")).insert(box)

    # wires and vias
    drawn = 0
    for net, metal, text in statements(lines):
        if metal not in WIDTHS:
            continue
        points = []
        last = None
        for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", text):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            last = (x, y)
            points.append(last)
        if not points:
            continue
        half = WIDTHS[metal] // 2
        shapes = []
        if len(points) >= 2:
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                shapes.append(db.Box(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))
        else:
            x, y = points[0]
            shapes.append(db.Box(x - 2 * half, y - 2 * half, x + 2 * half, y + 2 * half))
        key = ("changed", metal) if net in changed else "other"
        for box in shapes:
            if box.overlaps(window):
                top.shapes(layer(key)).insert(box)
                if key != "other":
                    drawn += 1
    if not drawn:
        fail("no wire of a changed net lies in the window")
    if args.spares and not spare_count:
        fail("no spare cell lies in the window")

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"

    def show(key, colour, dither, frame=None, width=1):
        if key not in layers:
            return
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layers[key])
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour if frame is None else frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for metal in ("M4", "M3", "M2", "M1"):
        show(("changed", metal), CHANGED[metal], 0, width=2)
    show("spare", SPARE, 1, width=2)
    show("other", OTHER, 0, width=0)
    show("cell", CELL, 1, width=1)
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.max_hier()
    height = round(args.width * (y2 - y1) / (x2 - x1))
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0,
                                 db.DBox(args.window[0], args.window[1], args.window[2], args.window[3]), False)
    if args.note:
        add_note(args.png, args.png, args.note)
    print(f"wrote {args.png}, {args.width} x {height} px: {drawn} shapes of {len(changed)} changed nets, "
          f"{spare_count} spare cells")


if __name__ == "__main__":
    main()
