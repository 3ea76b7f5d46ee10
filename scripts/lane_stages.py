#!/usr/bin/env python3
"""Positions of the lanes', accumulator's and solver's stages in a layout, by
the cells' register and module names: count, mean position and the 10 to 90%
range in x and y (die coordinates, um). Used for the specification's
floorplan text."""
import argparse
import collections
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_picture as p

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True)
args = parser.parse_args()
scale, die, _, comps, _, _ = p.read_def(args.def_path)
groups = collections.defaultdict(list)
pat = [("s2", r"\.s2_"), ("s3 footprint", r"\.s3_c"), ("s3 other", r"\.s3_"), ("interp", r"\.u_(intensity|gradient)"),
       ("s4-6", r"\.s[456]_"), ("s7", r"\.s7_"), ("s8", r"\.s8_"), ("s9 h/r", r"\.(h\d\d|r\d)\["), ("flags", r"\.(valid|last|slot)\[")]
for name, m, x, y, o in comps:
    name = name.replace("\\", "")
    mm = re.match(r"(u_lane[01]|u_accum|u_solver)\.", name)
    if not mm: continue
    unit = mm.group(1)
    if unit.startswith("u_lane"):
        for label, r in pat:
            if re.search(r, name):
                break
        else:
            label = "other"
    elif unit == "u_accum":
        label = "lane_sum" if ".lane_sum" in name else "running" if ".running" in name else "held" if ".held" in name else "other"
    else:
        label = "regs" if "u_registers" in name else "fma" if "u_fma" in name else "rsqrt" if "u_rsqrt" in name else "raw" if ".raw" in name else "seq" if "u_sequencer" in name else "other"
    groups[(unit, label)].append((x / scale, y / scale))
if not groups:
    sys.exit(f"no lane, accumulator or solver cells in {args.def_path}")
for k in sorted(groups):
    a = numpy.array(groups[k])
    q = numpy.quantile(a, [0.1, 0.9], axis=0)
    print(f"{k[0]:9s} {k[1]:14s} {len(a):5d}  centre {a[:,0].mean():6.1f} {a[:,1].mean():6.1f}   x10-90 {q[0,0]:6.1f}..{q[1,0]:6.1f}  y10-90 {q[0,1]:6.1f}..{q[1,1]:6.1f}")
