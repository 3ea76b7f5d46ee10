import argparse
import os
import re
import subprocess
import time

from gate_models import fail, write_cell_models

parser = argparse.ArgumentParser(description="BIST started from the register port on a netlist, with a planted fault")
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True, help="build folder")
parser.add_argument("--liberty", nargs="+", required=True, help="libraries whose functions model the cells")
parser.add_argument("--models", nargs="+", required=True, help="macro models, packages first")
parser.add_argument("--cells", nargs="*", default=[], help="hand-written cell models, which win over the libraries")
parser.add_argument("--bench", default="scripts/reg_bist_tb.sv")
parser.add_argument("--fault-macro", type=int, default=6)
parser.add_argument("--fault-address", type=int, default=0xA7)
parser.add_argument("--fault-bit", type=int, default=44)
parser.add_argument("--fault-value", type=int, default=0)
parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for the simulation run")
arguments = parser.parse_args()
for path in [arguments.netlist, arguments.bench, *arguments.models, *arguments.cells]:
    if not os.path.isfile(path):
        fail(f"no file {path}")
os.makedirs(arguments.work, exist_ok=True)

# macros in BIST order, with their word widths
macros = [(f"u_patch_l{lane}_b{bank}.u_macro", 64) for lane in range(2) for bank in range(4)]
macros += [(f"u_template_s{slot}.u_macro", 32) for slot in range(2)]
if not 0 <= arguments.fault_macro < len(macros):
    fail(f"no macro {arguments.fault_macro}")
target, width = macros[arguments.fault_macro]
if not 0 <= arguments.fault_address < 256 or not 0 <= arguments.fault_bit < width or arguments.fault_value not in (0, 1):
    fail(f"no bit {arguments.fault_bit} of word {arguments.fault_address} in {target}, or stuck value not 0 or 1")

# The fault model matches the instance path by name, so a netlist that
# names the wrappers otherwise would run without the fault.
netlist_text = open(arguments.netlist).read()
for name, _ in macros:
    wrapper = name.split(".")[0]
    if not re.search(rf"^\s*\w+\s+\\?{wrapper}[.\s]", netlist_text, re.M):
        fail(f"{arguments.netlist} has no instance {wrapper}")
del netlist_text

# a hierarchical netlist defines modules of its own, which are not cells
cells_file = write_cell_models(arguments.liberty, arguments.cells, arguments.models + [arguments.netlist],
                               arguments.netlist, arguments.work, arguments.yosys)

# build and run
# -O0 as in the TAP and BIST simulation, whose build it shortens threefold.
started = time.time()
binary = os.path.join(arguments.work, "obj", "Vreg_bist_tb")
command = [arguments.verilator, "--binary", "--timing", "-j", str(arguments.threads),
           "--top-module", "reg_bist_tb", "--timescale", "1ns/1ps",
           "--x-assign", "unique", "--x-initial", "unique",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
           "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
           "-Mdir", os.path.join(arguments.work, "obj"), "-o", "Vreg_bist_tb",
           *arguments.models, cells_file, *arguments.cells, arguments.netlist, arguments.bench]
if os.path.exists(binary):
    os.remove(binary)
with open(os.path.join(arguments.work, "verilator.log"), "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode or not os.path.exists(binary):
        fail(f"Verilator failed, see {log.name}")
built = time.time()

plusargs = [f"+fault_target={target}", f"+fault_macro={arguments.fault_macro}",
            f"+fault_address={arguments.fault_address}", f"+fault_bit={arguments.fault_bit}",
            f"+fault_value={arguments.fault_value}", "+verilator+rand+reset+2", "+verilator+seed+1"]
try:
    result = subprocess.run([binary, *plusargs], capture_output=True, text=True, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"the simulation did not end within {arguments.timeout} s")
output = result.stdout + result.stderr
with open(os.path.join(arguments.work, "run.log"), "w") as log:
    log.write(" ".join(plusargs) + "\n" + output)
print(f"netlist {arguments.netlist}")
print(f"fault: {target} (macro {arguments.fault_macro}) stuck at {arguments.fault_value} in bit {arguments.fault_bit}"
      f" of word 0x{arguments.fault_address:02x}")
print("\n".join(line for line in output.splitlines() if re.match(r"(PASS|FAIL|REG BIST)", line))[-6000:])
print(f"build {built - started:.0f} s, run {time.time() - built:.0f} s")
if result.returncode or "REG BIST PASS" not in output or re.search(r"^FAIL", output, re.M):
    fail("the register BIST simulation failed")
