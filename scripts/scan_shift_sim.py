import argparse
import os
import subprocess
import sys

from gate_models import fail, write_cell_models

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

# chains from the description
chains = {}
for line in open(arguments.chains):
    fields = line.rstrip("\n").split("\t")
    if len(fields) == 7 and fields[0].isdigit():
        chains[int(fields[0])] = (int(fields[3]), int(fields[4]))
if sorted(chains) != list(range(16)):
    fail(f"{arguments.chains} describes chains {sorted(chains)}, not 0 to 15")

cells_file = write_cell_models(arguments.liberty, arguments.cells, arguments.models, arguments.netlist,
                               arguments.work, arguments.yosys)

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
