#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="manifest of the hand-off folder")
parser.add_argument("--folder", required=True)
parser.add_argument("--layout", required=True, help="routed DEF the views come from")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


VIEWS = [
    (r"^klt_tracker\.gds$", "layout GDS, merged with the cells' layouts", "make backend (flow/merge_gds.py)"),
    (r"^klt_tracker\.lef$", "abstract", "make handoff (flow/handoff_lef.tcl)"),
    (r"^klt_tracker\.v$", "netlist without fill and taps", "make backend (flow/finish.tcl)"),
    (r"^klt_tracker\.spef$", "parasitics, one extraction for every corner: sign-off uses one set of RC rules for slow and fast",
     "make backend (flow/finish.tcl)"),
    (r"^klt_tracker_(\w+)_(ss|ff|tt)\.lib$", "timing model", "make handoff (flow/handoff_model.tcl)"),
    (r"^klt_tracker_(\w+)\.sdc$", "stand-alone constraints", "make handoff (scripts/handoff_sdc.py)"),
    (r"^scan_chains\.txt$", "scan chain description", "make handoff (scripts/chain_report.tcl)"),
    (r"^tap_instructions\.rst$", "TAP instruction table", "make tap-table (scripts/tap_table.py)"),
]
CORNERS = {"ss": "SS", "ff": "FF", "tt": "TT"}

views = []
for name in sorted(os.listdir(args.folder)):
    path = os.path.join(args.folder, name)
    if not os.path.isfile(path) or name == os.path.basename(args.output):
        continue
    for pattern, kind, maker in VIEWS:
        match = re.match(pattern, name)
        if match:
            groups = match.groups()
            views.append({
                "file": name,
                "view": kind,
                "mode": groups[0] if groups else "all",
                "corner": CORNERS[groups[1]] if len(groups) > 1 else "all",
                "made by": maker,
                "sha256": digest(path),
            })
            break
    else:
        if name.endswith((".log",)):
            continue
        views.append({"file": name, "view": "other", "mode": "-", "corner": "-", "made by": "-", "sha256": digest(path)})

expected = 1 + 1 + 1 + 1 + 11 + 5 + 1 + 1
if sum(1 for view in views if view["view"] != "other") != expected:
    print(f"Error: {args.folder} holds {len(views)} views, {expected} expected")
    sys.exit(1)

checks = {}
check_folder = os.path.join(args.folder, "check")
for name in ("lef.txt", "sdc.txt", "models.txt"):
    with open(os.path.join(check_folder, name)) as stream:
        checks[name] = stream.read().strip().splitlines()

dirty = git("status", "--porcelain", "--untracked-files=no")
manifest = {
    "design": "klt_tracker",
    "commit": git("rev-parse", "HEAD") + ("+uncommitted changes" if dirty else ""),
    "layout": {"def": args.layout, "sha256": digest(args.layout)},
    "views": views,
    "checks": checks,
}
with open(args.output + ".new", "w") as stream:
    json.dump(manifest, stream, indent=2)
    stream.write("\n")
os.replace(args.output + ".new", args.output)
print(f"wrote {args.output}: {len(views)} files")
