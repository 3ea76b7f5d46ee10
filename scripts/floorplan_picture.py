#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

from png_note import add_note

# units by instance prefix, in legend order
UNITS = [
    ("lane 0", 0x1F5FBF, ("u_lane0.", "u_patch_l0_")),
    ("lane 1", 0x2BB5C8, ("u_lane1.", "u_patch_l1_")),
    ("warp generator", 0x8E44AD, ("u_warp.",)),
    ("normal accumulator", 0xF08C1C, ("u_accum.",)),
    ("Cholesky solver", 0xD7263D, ("u_solver.",)),
    ("control and load", 0x2E9E44, ("u_control.", "u_load.", "u_core_reset.")),
    ("register port", 0xB5B51F, ("u_regs.", "u_reg_reset.")),
    ("BIST and TAP", 0xE36FC0, ("u_bist.", "u_tap.", "u_tck_reset.")),
    ("templates", 0x8B5A2B, ("u_template_", "template_slot_q")),
]
CLOCK = ("clock tree", 0x202020)
BUFFERS = ("buffers, repair", 0xA8A8A8)

CLOCK_NAME = re.compile(r"clkbuf_|clkload|clock_u_\w+_buffer$|(core_clk|reg_clk|tck)_root$")
SCAN_NAME = re.compile(r"scan_|test_mode_port_buffer$")
BUFFER_NAME = re.compile(r"(hold|rebuffer|input|output|load_slew)\d+$")
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

MACRO_FILL = 0x3A3F47
HIGHLIGHT_COLOUR = 0x000001
BAND_COLOUR = 0x000000
PIN_COLOUR = 0x000000
TEXT_COLOUR = 0x000000
BACKGROUND = "#ffffff"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(error)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, kind, size = words[1], None, None
            elif name and words[0] == "CLASS":
                kind = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if kind is None or size is None:
                    fail(f"{path}: macro {name} has no CLASS or SIZE")
                masters[name] = size + (kind,)
                name = None
    if not masters:
        fail("no macros in the LEF files")
    return masters


def read_def(path):
    scale = None
    die = None
    components = []
    pins = []
    blockages = []
    rows = set()
    site = None
    section = None
    pin = None
    try:
        stream = open(path)
    except OSError as error:
        fail(error)
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                scale = int(words[3])
            elif head == "ROW":
                rows.add(int(words[4]))
                site = int(words[11]) if site is None else min(site, int(words[11]))
            elif head == "DIEAREA":
                die = tuple(int(words[index]) for index in (2, 3, 6, 7))
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = head
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif head in ("SPECIALNETS", "NETS"):
                break
            elif section == "COMPONENTS" and head == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    fail(f"unplaced component: {line.strip()}")
                components.append((words[1].replace("\\", ""), words[2],
                                   int(match.group(1)), int(match.group(2)), match.group(3)))
            elif section == "PINS":
                if head == "-":
                    pin = {"name": words[1], "special": "SPECIAL" in words}
                    pins.append(pin)
                elif head == "+" and len(words) > 1 and words[1] == "LAYER":
                    pin["rect"] = tuple(int(words[index]) for index in (4, 5, 8, 9))
                elif head == "+" and len(words) > 1 and words[1] in ("PLACED", "FIXED", "COVER"):
                    pin["at"] = (int(words[3]), int(words[4]))
                    pin["orient"] = words[6]
            elif section == "BLOCKAGES" and head == "-":
                match = re.match(r"\s*- LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    blockages.append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
    if scale is None or die is None or len(rows) < 2 or not components:
        fail(f"{path} lacks UNITS, DIEAREA, ROW or COMPONENTS")
    heights = sorted(rows)
    row = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return scale, die, (site / scale, row / scale), components, pins, blockages


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(error)
    connections = {}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.\w+\(\s*(\\\S+|[^()\s]+)\s*\)")
    for text_statement in text.split(";"):
        words = text_statement.split(None, 1)
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        match = statement.match(text_statement)
        if not match:
            continue
        name = match.group(2).replace("\\", "")
        connections[name] = [net.replace("\\", "") for net in pin.findall(match.group(3))]
    if not connections:
        fail(f"no instances in {path}")
    return connections


def unit_of_name(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


def label_units(names, connections, fanout_limit):
    # The netlist is flat and only registers and macros keep their unit's
    # name, so every other cell takes the unit that most of its nets lead to,
    # nearest named cells first. Clock, scan and wide nets take no part.
    labels = {}
    blocked = set()
    for name in names:
        unit = unit_of_name(name)
        if unit is not None:
            labels[name] = unit
        elif CLOCK_NAME.match(name) or SCAN_NAME.match(name):
            blocked.add(name)
    net_members = collections.defaultdict(list)
    for name, nets in connections.items():
        for net in nets:
            net_members[net].append(name)
    skipped_nets = set()
    for net, members in net_members.items():
        if len(members) > fanout_limit or any(member in blocked for member in members):
            skipped_nets.add(net)
    frontier = [name for name in labels if name in connections]
    while frontier:
        votes = collections.defaultdict(lambda: [0.0] * len(UNITS))
        for name in frontier:
            for net in connections[name]:
                if net in skipped_nets:
                    continue
                members = net_members[net]
                weight = 1.0 / len(members)
                for other in members:
                    if other not in labels and other not in blocked:
                        votes[other][labels[name]] += weight
        fresh = {}
        for name, tally in votes.items():
            fresh[name] = max(range(len(UNITS)), key=tally.__getitem__)
        labels.update(fresh)
        frontier = list(fresh)
    return labels


def footprint(x, y, orient, width, height):
    if orient in ("N", "S", "FN", "FS"):
        return x, y, x + width, y + height
    return x, y, x + height, y + width


def text_region(generator, text, scale, height, x, y, rotate=False):
    region = generator.text(text.upper(), 1.0 / scale, height / 0.7)
    box = region.bbox()
    if rotate:
        region.transform(db.Trans(db.Trans.R90, 0, 0))
        box = region.bbox()
    return region.moved(int(round(x * scale)) - box.left, int(round(y * scale)) - box.bottom)


def main():
    parser = argparse.ArgumentParser(description="floorplan picture of a routed layout, cells coloured by unit")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bands", required=True, help="reserved bands, one 'x0 x1' line each, in um")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--fanout-limit", type=int, default=24)
    parser.add_argument("--coverage", type=float, default=0.25,
                        help="least share of a pixel that cells must cover to be drawn")
    parser.add_argument("--window", type=int, default=1, help="pixels on each side that share a pixel's vote")
    parser.add_argument("--note", default="", help="PNG comment")
    parser.add_argument("--highlight", default="",
                        help="draw the cells whose names start with this prefix on top, in black")
    parser.add_argument("--highlight-label", default="highlighted cells", help="their legend entry")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    scale, die, (site, row), components, pins, blockages = read_def(args.def_path)
    connections = read_netlist(args.netlist)
    die_x0, die_y0, die_x1, die_y1 = (value / scale for value in die)

    # reserved bands, as listed and as blocked in the layout
    try:
        band_lines = [line.split() for line in open(args.bands) if line.strip()]
        bands = [(float(words[0]), float(words[1])) for words in band_lines]
    except (OSError, ValueError, IndexError) as error:
        fail(f"{args.bands}: {error}")
    blocked_bands = sorted((x0 / scale, x1 / scale) for layer, x0, _, x1, _ in blockages if layer == "M7")
    if not bands or [(round(a, 3), round(b, 3)) for a, b in sorted(bands)] != \
            [(round(a, 3), round(b, 3)) for a, b in blocked_bands]:
        fail(f"{len(bands)} bands in {args.bands} differ from the {len(blocked_bands)} M7 blockages in the DEF")

    # cells and macros
    cells = []
    macros = []
    for name, master, x, y, orient in components:
        if master not in masters:
            fail(f"{name}: master {master} is in no LEF")
        width, height, kind = masters[master]
        if kind.startswith(SKIPPED_CLASSES):
            continue
        box = footprint(x, y, orient, int(round(width * scale)), int(round(height * scale)))
        if kind.startswith("BLOCK"):
            macros.append((name, box))
        else:
            cells.append((name, box))
    missing = [name for name, _ in cells + macros if name not in connections]
    if missing:
        fail(f"{len(missing)} placed instances are not in {args.netlist}, such as {missing[0]}")
    labels = label_units([name for name, _ in cells + macros], connections, args.fanout_limit)

    clock_category = len(UNITS) + 1
    buffer_category = len(UNITS) + 2
    counts = collections.Counter()
    categories = []
    for name, box in cells:
        if CLOCK_NAME.match(name):
            category = clock_category
        elif SCAN_NAME.match(name) or BUFFER_NAME.match(name):
            category = buffer_category
        elif name in labels:
            category = labels[name] + 1
        else:
            category = buffer_category
            counts["unassigned"] += 1
        categories.append(category)
        counts["named" if unit_of_name(name) is not None else "by nets"] += category <= len(UNITS)
    legend_entries = [(label, colour) for label, colour, _ in UNITS] + [CLOCK, BUFFERS]
    per_category = collections.Counter(categories)
    for index, (label, _) in enumerate(legend_entries):
        print(f"{label:20s} {per_category[index + 1]:7d} cells")
    print(f"unit cells by name {counts['named']}, by nets {counts['by nets']}, unassigned {counts['unassigned']}")
    for name, box in macros:
        if unit_of_name(name) is None:
            fail(f"macro {name} belongs to no unit")

    # frame: margins for pins and their labels, legend below the die
    margin = 10.0
    pixel = (die_x1 - die_x0 + 2 * margin) / args.width
    legend_rows = 5
    row_pitch = 16 * pixel
    legend_height = legend_rows * row_pitch + 6 * pixel
    view_x0 = die_x0 - margin
    view_y0 = die_y0 - margin - legend_height
    height = int(numpy.ceil((die_y1 + 2.0 - view_y0) / pixel))
    view = db.DBox(view_x0, view_y0, view_x0 + args.width * pixel, view_y0 + height * pixel)

    # cells painted on the site grid, then each pixel takes its commonest unit
    columns = int(numpy.ceil((die_x1 - die_x0) / site))
    rows = int(numpy.ceil((die_y1 - die_y0) / row))
    grid = numpy.zeros((rows, columns), dtype=numpy.int8)
    for (name, box), category in zip(cells, categories):
        if category == clock_category:
            continue
        x0, y0, x1, y1 = (value / scale for value in box)
        grid[int(y0 / row + 1e-6):int(numpy.ceil(y1 / row - 1e-6)),
             int(x0 / site + 1e-6):int(numpy.ceil(x1 / site - 1e-6))] = category
    centre_x = die_x0 + (numpy.arange(columns) + 0.5) * site
    centre_y = die_y0 + (numpy.arange(rows) + 0.5) * row
    pixel_x = ((centre_x - view_x0) / pixel).astype(int)
    pixel_y = ((centre_y - view_y0) / pixel).astype(int)
    pixel_index = (pixel_y[:, None] * args.width + pixel_x[None, :]).ravel()
    category_count = len(legend_entries) + 1
    tally = numpy.bincount(pixel_index * category_count + grid.ravel().astype(int),
                           minlength=args.width * height * category_count)
    tally = tally.reshape(height, args.width, category_count)
    # A pixel holds one or two rows, so single rows of filler would show as
    # white lines: the vote takes the pixels around it too.
    window = numpy.zeros_like(tally)
    padded = numpy.pad(tally, ((args.window, args.window), (args.window, args.window), (0, 0)))
    for dy in range(2 * args.window + 1):
        for dx in range(2 * args.window + 1):
            window += padded[dy:dy + height, dx:dx + args.width]
    total = window.sum(axis=2)
    covered = window[:, :, 1:].sum(axis=2)
    winner = window[:, :, 1:].argmax(axis=2) + 1
    winner[(tally.sum(axis=2) == 0) | (covered < args.coverage * numpy.maximum(total, 1))] = 0

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("picture")
    layer_of = {}

    def layer(key):
        if key not in layer_of:
            layer_of[key] = layout.layer(len(layer_of) + 1, 0)
        return layer_of[key]

    for line in range(height):
        values = winner[line]
        edges = numpy.flatnonzero(numpy.diff(values)) + 1
        starts = numpy.concatenate(([0], edges))
        ends = numpy.concatenate((edges, [args.width]))
        for start, end in zip(starts, ends):
            if values[start]:
                top.shapes(layer(("unit", int(values[start])))).insert(db.DBox(
                    view_x0 + start * pixel, view_y0 + line * pixel,
                    view_x0 + end * pixel, view_y0 + (line + 1) * pixel))

    # highlighted cells, such as an ECO's, each drawn over the units
    highlighted = 0
    if args.highlight:
        for name, box in cells:
            if not name.startswith(args.highlight):
                continue
            x0, y0, x1, y1 = (value / scale for value in box)
            x_middle, y_middle = (x0 + x1) / 2, (y0 + y1) / 2
            half_width, half_height = max(x1 - x0, pixel) / 2, max(y1 - y0, pixel) / 2
            top.shapes(layer("highlight")).insert(db.DBox(
                x_middle - half_width, y_middle - half_height, x_middle + half_width, y_middle + half_height))
            highlighted += 1
        if not highlighted:
            fail(f"no placed cell starts with {args.highlight}")
        print(f"{args.highlight_label}: {highlighted} cells")

    # clock tree cells would lose every vote, so each is drawn
    for (name, box), category in zip(cells, categories):
        if category == clock_category:
            x0, y0, x1, y1 = (value / scale for value in box)
            x_middle, y_middle = (x0 + x1) / 2, (y0 + y1) / 2
            half_width, half_height = max(x1 - x0, pixel) / 2, max(y1 - y0, pixel) / 2
            top.shapes(layer(("unit", clock_category))).insert(db.DBox(
                x_middle - half_width, y_middle - half_height, x_middle + half_width, y_middle + half_height))

    generator = db.TextGenerator.default_generator()
    for name, box in macros:
        unit = unit_of_name(name)
        top.shapes(layer(("macro", unit))).insert(db.Box(*box))
        x0, y0, x1, y1 = (value / scale for value in box)
        label = name.split(".")[0].replace("u_patch_", "").replace("u_template_", "").replace("_", " ")
        glyphs = text_region(generator, label, scale, 8 * pixel, 0, 0)
        glyph_box = glyphs.bbox()
        glyphs.move(int(((x0 + x1) / 2 * scale) - glyph_box.center().x), int((y1 - 3 - 8 * pixel) * scale))
        top.shapes(layer("macro text")).insert(glyphs)
        # the label sits on a plain patch where a band crosses the macro
        top.shapes(layer("macro label")).insert(glyphs.bbox().enlarged(int(2 * pixel * scale)))

    for x0, x1 in bands:
        top.shapes(layer("band")).insert(db.DBox(x0, die_y0, x1, die_y1))
    top.shapes(layer("die")).insert(db.DBox(die_x0, die_y0, die_x1, die_y1))

    # pins as ticks out of the die edge, one label per group
    tick = 3.0
    groups = collections.defaultdict(list)
    for pin in pins:
        if pin["special"]:
            continue
        if "at" not in pin:
            fail(f"pin {pin['name']} is not placed")
        x, y = (value / scale for value in pin["at"])
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        side = min(distances, key=distances.get)
        if side in ("west", "east"):
            outer = die_x0 - tick if side == "west" else die_x1 + tick
            shape = db.DBox(min(outer, x), y - pixel / 2, max(outer, x), y + pixel / 2)
        else:
            outer = die_y0 - tick if side == "south" else die_y1 + tick
            shape = db.DBox(x - pixel / 2, min(outer, y), x + pixel / 2, max(outer, y))
        top.shapes(layer("pin")).insert(shape)
        group = re.sub(r"\[.*", "", pin["name"]).split("_")[0]
        if group in ("tck", "tms", "tdi", "tdo", "trst"):
            group = "jtag"
        if group in ("core", "test"):
            group = ""
        if group:
            groups[(side, group)].append(y if side in ("west", "east") else x)
    label_height = 8 * pixel
    for (side, group), places in groups.items():
        middle = (min(places) + max(places)) / 2
        if side == "south":
            glyphs = text_region(generator, group, scale, label_height, 0, 0)
            width = glyphs.bbox().width() / scale
            glyphs.move(int((middle - width / 2) * scale), int((die_y0 - tick - 1.5 - label_height) * scale))
        elif side in ("west", "east"):
            glyphs = text_region(generator, group, scale, label_height, 0, 0, rotate=True)
            length = glyphs.bbox().height() / scale
            x = die_x0 - tick - 1.0 - label_height if side == "west" else die_x1 + tick + 1.0
            glyphs.move(int(x * scale), int((middle - length / 2) * scale))
        else:
            continue
        top.shapes(layer("text")).insert(glyphs)

    # legend
    entries = legend_entries + [("SRAM macro", MACRO_FILL), ("reserved M7 band", None)]
    if highlighted:
        entries.append((args.highlight_label, HIGHLIGHT_COLOUR))
    column_width = (view.right - view.left) / 3
    swatch = 9 * pixel
    for index, (label, colour) in enumerate(entries):
        column, line = divmod(index, legend_rows)
        x = view.left + 8 * pixel + column * column_width
        y = die_y0 - margin - 6 * pixel - (line + 1) * row_pitch + 4 * pixel
        box = db.DBox(x, y, x + swatch, y + swatch)
        if index < len(legend_entries):
            key = ("unit", index + 1)
        elif colour == HIGHLIGHT_COLOUR:
            key = "highlight"
        elif colour is not None:
            key = "macro legend"
        else:
            key = "band"
        top.shapes(layer(key)).insert(box)
        top.shapes(layer("text")).insert(text_region(generator, label, scale, 8 * pixel, x + swatch + 5 * pixel, y))

    # layer colours and drawing order
    view_window = lay.LayoutView()
    index = view_window.create_layout(False)
    view_window.cellview(index).layout().assign(layout)
    view_window.cellview(index).cell_name = "picture"

    def show(key, colour, frame=None, dither=0, width=0):
        if key not in layer_of:
            return
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer_of[key])
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour if frame is None else frame
        node.dither_pattern = dither
        node.width = width
        view_window.insert_layer(view_window.end_layers(), node)

    for category in range(1, len(legend_entries) + 1):
        show(("unit", category), legend_entries[category - 1][1])
    for unit in range(len(UNITS)):
        show(("macro", unit), MACRO_FILL, UNITS[unit][1], 0, 2)
    show("macro legend", MACRO_FILL)
    show("highlight", HIGHLIGHT_COLOUR)
    show("band", BAND_COLOUR, BAND_COLOUR, 11, 1)
    show("macro label", MACRO_FILL)
    show("macro text", 0xFFFFFF)
    show("die", TEXT_COLOUR, TEXT_COLOUR, 1, 1)
    show("pin", PIN_COLOUR)
    show("text", TEXT_COLOUR)

    view_window.set_config("background-color", BACKGROUND)
    view_window.set_config("grid-visible", "false")
    view_window.set_config("text-visible", "false")
    view_window.max_hier()
    view_window.save_image_with_options(args.png, args.width, height, 0, 1, 0, view, False)
    if args.note:
        add_note(args.png, args.png, args.note)
    print(f"wrote {args.png}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
