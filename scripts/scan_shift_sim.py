import argparse
import hashlib
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="scan shift simulation of the final netlist")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="scan chain description")
parser.add_argument("--work", required=True, help="build folder")
parser.add_argument("--liberty", nargs="+", required=True, help="libraries whose functions model the cells")
parser.add_argument("--models", nargs="+", required=True, help="macro models, packages first")
parser.add_argument("--cells", nargs="*", default=[], help="hand-written cell models, which win over the libraries")
parser.add_argument("--bench", default="scripts/scan_shift_tb.sv")
parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)


def fail(message):
    sys.exit(f"Error: {message}")


# chains from the description
chains = {}
for line in open(arguments.chains):
    fields = line.rstrip("\n").split("\t")
    if len(fields) == 7 and fields[0].isdigit():
        chains[int(fields[0])] = (int(fields[3]), int(fields[4]))
if sorted(chains) != list(range(16)):
    fail(f"{arguments.chains} describes chains {sorted(chains)}, not 0 to 15")

# cell models from the libraries' functions
# Yosys leaves out cells that a state table describes, such as the clock
# gate, so hand-written models stand in for those, also under the names of
# its other sizes and flavours.
hand_written = {}
for path in arguments.cells:
    for name in re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M):
        hand_written[name] = path
key = hashlib.sha256(" ".join(arguments.liberty).encode()).hexdigest()[:12]
library_models = os.path.join(arguments.work, f"cells_{key}.v")
if not os.path.exists(library_models):
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in arguments.liberty)
    script += f"write_verilog -noattr {library_models}.new"
    result = subprocess.run([arguments.yosys, "-q", "-p", script], capture_output=True, text=True)
    if result.returncode:
        fail(f"yosys could not model the cells:\n{result.stderr[-2000:]}")
    os.replace(library_models + ".new", library_models)
modules = re.split(r"(?m)^(?=module\s)", open(library_models).read())
kept = [text for text in modules if not re.match(r"module\s+(\w+)", text) or re.match(r"module\s+(\w+)", text).group(1) not in hand_written]
defined = {re.match(r"module\s+(\w+)", text).group(1) for text in kept if re.match(r"module\s+(\w+)", text)}
defined.update(hand_written)

netlist = open(arguments.netlist).read()
used = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist, re.M)) - {"module"}
macros = set()
for path in arguments.models:
    macros.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
extra = []
for name in sorted(used - defined - macros):
    gate = re.fullmatch(r"ICGx\w+_ASAP7_75t_\w+", name)
    model = next((known for known in hand_written if re.fullmatch(r"ICGx1_ASAP7_75t_\w+", known)), None)
    if gate and model:
        text = open(hand_written[model]).read()
        extra.append(re.sub(rf"\bmodule\s+{model}\b", f"module {name}", text))
        defined.add(name)
missing = sorted(used - defined - macros - {"klt_tracker"})
if missing:
    fail(f"no model for cells {' '.join(missing[:20])}")
cells_file = os.path.join(arguments.work, "cells.v")
with open(cells_file, "w") as stream:
    stream.write("".join(kept))
    stream.write("\n".join(extra))

# build and run
binary = os.path.join(arguments.work, "obj", "Vscan_shift_tb")
command = [arguments.verilator, "--binary", "--timing", "-j", str(arguments.threads),
           "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
           "--x-assign", "unique", "--x-initial", "unique",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
           "-Mdir", os.path.join(arguments.work, "obj"), "-o", "Vscan_shift_tb",
           *arguments.models, cells_file, *arguments.cells, arguments.netlist, arguments.bench]
with open(os.path.join(arguments.work, "verilator.log"), "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
        fail(f"Verilator failed, see {log.name}")

plusargs = [f"+seed={arguments.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
for chain, (length, inverted) in sorted(chains.items()):
    plusargs += [f"+length{chain}={length}", f"+inverted{chain}={inverted}"]
result = subprocess.run([binary, *plusargs], capture_output=True, text=True)
output = result.stdout + result.stderr
with open(os.path.join(arguments.work, "run.log"), "w") as log:
    log.write(output)
print("\n".join(line for line in output.splitlines() if "FAIL" in line or "PASS" in line)[-4000:])
if result.returncode or "SCAN PASS" not in output or "FAIL" in output:
    fail("the scan shift simulation failed")
