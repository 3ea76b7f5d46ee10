#!/usr/bin/env python3
import argparse
import collections
import json
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_picture as picture

# units by instance prefix, finer than the picture's legend
UNITS = [
    ("u_lane0", ("u_lane0.", "u_patch_l0_")),
    ("u_lane1", ("u_lane1.", "u_patch_l1_")),
    ("u_warp", ("u_warp.",)),
    ("u_accum", ("u_accum.",)),
    ("u_solver", ("u_solver.",)),
    ("u_load", ("u_load.",)),
    ("u_control", ("u_control.", "u_core_reset.")),
    ("u_regs", ("u_regs.", "u_reg_reset.")),
    ("u_bist", ("u_bist.",)),
    ("u_tap", ("u_tap.", "u_tck_reset.")),
    ("templates", ("u_template_", "template_slot_q")),
]
HOLD = "hold buffers"
REPAIR = "repair buffers"
SCAN = "scan buffers"
CLOCK = "clock tree"


def smallest_box(x, y, share, pitch=1.0):
    # smallest box on a 1 um grid that holds the share of the cells
    columns = int(numpy.ceil(x.max() / pitch)) + 1
    rows = int(numpy.ceil(y.max() / pitch)) + 1
    counts = numpy.zeros((columns, rows))
    numpy.add.at(counts, ((x / pitch).astype(int), (y / pitch).astype(int)), 1)
    by_column = numpy.vstack([numpy.zeros(rows), numpy.cumsum(counts, axis=0)])
    target = share * len(x)
    best = None
    for west in range(columns):
        strips = by_column[west + 1:] - by_column[west]
        prefix = numpy.hstack([numpy.zeros((len(strips), 1)), numpy.cumsum(strips, axis=1)])
        if prefix[-1, -1] < target:
            break
        for offset, line in enumerate(prefix):
            if line[-1] < target:
                continue
            # for every south edge, the first north edge that reaches the target
            north = numpy.searchsorted(line, line[:-1] + target - 1e-9)
            valid = north <= rows
            heights = numpy.where(valid, north - numpy.arange(rows), rows + 1)
            south = int(numpy.argmin(heights))
            area = (offset + 1) * heights[south]
            if best is None or area < best[0]:
                best = (area, west, south, west + offset + 1, south + heights[south])
    _, west, south, east, north = best
    box = (west * pitch, south * pitch, east * pitch, north * pitch)
    inside = numpy.mean((x >= box[0]) & (x < box[2]) & (y >= box[1]) & (y < box[3]))
    return box, inside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fanout-limit", type=int, default=24)
    parser.add_argument("--share", type=float, default=0.8)
    parser.add_argument("--picture-units", action="store_true", help="use the picture's own grouping")
    parser.add_argument("--json")
    args = parser.parse_args()

    if not args.picture_units:
        picture.UNITS = [(name, 0, prefixes) for name, prefixes in UNITS]
    names = [entry[0] for entry in picture.UNITS]

    masters = picture.read_lefs(args.lef)
    scale, die, _, components, _, _ = picture.read_def(args.def_path)
    connections = picture.read_netlist(args.netlist)

    cells = []
    macros = []
    for name, master, x, y, orient in components:
        width, height, kind = masters[master]
        if kind.startswith(picture.SKIPPED_CLASSES):
            continue
        box = picture.footprint(x, y, orient, int(round(width * scale)), int(round(height * scale)))
        box = tuple(value / scale for value in box)
        if kind.startswith("BLOCK"):
            macros.append((name, master, orient, box))
        else:
            cells.append((name, box, width * height))
    labels = picture.label_units([name for name, _, _ in cells] + [name for name, _, _, _ in macros],
                                 connections, args.fanout_limit)

    groups = collections.defaultdict(list)
    for name, box, area in cells:
        if picture.CLOCK_NAME.match(name):
            group = CLOCK
        elif name.startswith("hold") and picture.BUFFER_NAME.match(name):
            group = HOLD
        elif picture.BUFFER_NAME.match(name):
            group = REPAIR
        elif picture.SCAN_NAME.match(name):
            group = SCAN
        elif name in labels:
            group = names[labels[name]]
        else:
            group = "unassigned"
        groups[group].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, area))

    print("macros (die coordinates, um)")
    for name, master, orient, (x0, y0, x1, y1) in sorted(macros):
        print(f"  {name:24s} {master:16s} {orient:3s} x {x0:7.2f} .. {x1:7.2f}  y {y0:7.2f} .. {y1:7.2f}")
    print(f"die {die[2] / scale:.2f} x {die[3] / scale:.2f} um")
    print()

    results = {}
    order = names + [CLOCK, HOLD, REPAIR, SCAN, "unassigned"]
    print(f"{'unit':16s} {'cells':>6s} {'area um2':>9s} {'centroid x, y':>15s}   "
          f"{int(args.share * 100)}% box x0..x1, y0..y1 (holds)")
    for group in order:
        members = groups.get(group)
        if not members:
            continue
        x, y, area = (numpy.array(column) for column in zip(*members))
        centre = (float(numpy.average(x, weights=area)), float(numpy.average(y, weights=area)))
        box, inside = smallest_box(x, y, args.share)
        results[group] = {"cells": len(members), "area": float(area.sum()), "centroid": centre,
                          "box": [float(value) for value in box], "inside": float(inside),
                          "x": x.tolist(), "y": y.tolist(), "a": area.tolist()}
        print(f"{group:16s} {len(members):6d} {area.sum():9.1f} {centre[0]:7.1f} {centre[1]:6.1f}   "
              f"{box[0]:6.1f} .. {box[2]:6.1f}, {box[1]:6.1f} .. {box[3]:6.1f} ({inside:.2f})")
    if args.json:
        with open(args.json, "w") as stream:
            json.dump({"macros": [(n, m, o, b) for n, m, o, b in macros], "units": results}, stream)


if __name__ == "__main__":
    main()
