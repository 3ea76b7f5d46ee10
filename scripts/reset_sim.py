import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser(description="four-state reset simulation of the final netlist")
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True, help="build folder")
parser.add_argument("--cell-models", required=True, help="the kit's folder of cell models")
parser.add_argument("--models", nargs="+", required=True, help="macro models, packages first")
parser.add_argument("--cells", nargs="*", default=[], help="hand-written cell models, which win over the kit's")
parser.add_argument("--bench", default="scripts/reset_tb.sv")
parser.add_argument("--simulator", default=os.environ.get("SIM_CMD", ""), help="event simulator command")
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)


def fail(message):
    sys.exit(f"Error: {message}")


if not arguments.simulator:
    fail("no event simulator: set SIM_CMD")

# The kit models its cells in one threshold flavour. The others have the same
# logic, so copies are made under their names, without the primitives, which
# the first set already defines once.
hand_written = set()
for path in arguments.cells:
    hand_written.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
sources = sorted(glob.glob(os.path.join(arguments.cell_models, "asap7sc7p5t_*_RVT_TT_*.v")))
if not sources:
    fail(f"no cell models in {arguments.cell_models}")
primitives = {}
flavours = {"R": [], "L": [], "SL": []}
for path in sources:
    text = open(path).read()
    for block in re.findall(r"^primitive\s+\w+.*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(re.match(r"primitive\s+(\w+)", block).group(1), block)
    text = re.sub(r"^primitive\s+\w+.*?^endprimitive\s*", "", text, flags=re.M | re.S)
    modules = re.findall(r"^module\s+\w+.*?^endmodule", text, re.M | re.S)
    for flavour, collected in flavours.items():
        for module in modules:
            name = re.match(r"module\s+(\w+)", module).group(1)
            renamed = name[: -len("_R")] + "_" + flavour
            if renamed in hand_written:
                continue
            collected.append(re.sub(rf"\bmodule\s+{name}\b", f"module {renamed}", module, count=1))
cells_file = os.path.join(arguments.work, "cells.v")
with open(cells_file, "w") as stream:
    stream.write("`timescale 1ns/10ps\n")
    stream.write("\n".join(primitives.values()) + "\n")
    for collected in flavours.values():
        stream.write("\n".join(collected) + "\n")

netlist = open(arguments.netlist).read()
used = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist, re.M)) - {"module"}
defined = set(re.findall(r"^\s*module\s+(\w+)", open(cells_file).read(), re.M)) | hand_written
for path in arguments.models:
    defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
missing = sorted(used - defined - {"klt_tracker"})
if missing:
    fail(f"no model for cells {' '.join(missing[:20])}")

files = os.path.join(arguments.work, "files.f")
with open(files, "w") as stream:
    stream.write("\n".join([*arguments.models, cells_file, *arguments.cells, arguments.netlist, arguments.bench]) + "\n")
command = [*shlex.split(arguments.simulator), "-f", files, "--top", "reset_tb", "-nospecify", "--timescale", "1ns/1ps"]
result = subprocess.run(command, capture_output=True, text=True)
output = result.stdout + result.stderr
with open(os.path.join(arguments.work, "run.log"), "w") as log:
    log.write(" ".join(command) + "\n" + output)
print("\n".join(line for line in output.splitlines() if re.search(r"pass|error", line, re.I))[-4000:])
if result.returncode or "RESET PASS" not in output:
    fail(f"the reset simulation failed, see {log.name}")
