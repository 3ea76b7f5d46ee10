import argparse
import os
import re
import subprocess

from gate_models import dump_steps, fail, write_cell_models

parser = argparse.ArgumentParser(description="BIST run on the final netlist, dumping its activity")
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True, help="build folder")
parser.add_argument("--liberty", nargs="+", required=True, help="libraries whose functions model the cells")
parser.add_argument("--models", nargs="+", required=True, help="macro models, packages first")
parser.add_argument("--cells", nargs="*", default=[], help="hand-written cell models, which win over the libraries")
parser.add_argument("--bench", default="scripts/bist_power_tb.sv")
parser.add_argument("--period-ns", default="1.111", help="core_clk period of the release")
parser.add_argument("--idcode", default="1B7AC001", help="IDCODE of the release, in hex")
parser.add_argument("--window", type=int, default=2000, help="core_clk cycles dumped")
parser.add_argument("--fault", help="macro instance given a stuck-at fault")
parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)

cells_file = write_cell_models(arguments.liberty, arguments.cells, arguments.models, arguments.netlist,
                               arguments.work, arguments.yosys)

# build and run
# Only the block's own nets are dumped, the synthesized ones too, whose names
# begin with an underscore; the power run gives each net's activity to the
# pins on it.
binary = os.path.join(arguments.work, "obj", "Vbist_power_tb")
command = [arguments.verilator, "--binary", "--timing", "--trace", "--trace-depth", "2", "--trace-underscore",
           "-j", str(arguments.threads),
           "--top-module", "bist_power_tb", "--timescale", "1ns/1ps",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
           "-Mdir", os.path.join(arguments.work, "obj"), "-o", "Vbist_power_tb",
           *arguments.models, cells_file, *arguments.cells, arguments.netlist, arguments.bench]
with open(os.path.join(arguments.work, "verilator.log"), "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
        fail(f"Verilator failed, see {log.name}")

dump = os.path.join(arguments.work, "bist_power.vcd")
plusargs = [f"+period_ns={arguments.period_ns}", f"+idcode={arguments.idcode}", f"+window={arguments.window}", f"+dump={dump}"]
if arguments.fault:
    plusargs.append(f"+fault={arguments.fault}")
result = subprocess.run([binary, *plusargs], capture_output=True, text=True)
output = result.stdout + result.stderr
with open(os.path.join(arguments.work, "run.log"), "w") as log:
    log.write(output)
print("\n".join(line for line in output.splitlines() if re.match(r"(FAIL|BIST|WINDOW|PERIOD)", line))[-4000:])
window = re.search(r"^WINDOW (\d+) (\d+) ps", output, re.M)
if result.returncode or "BIST PASS" not in output or "FAIL" in output or not window:
    fail("the BIST simulation failed")

# the window in the dump's own time steps
begin, end = dump_steps(dump, [int(window.group(1)), int(window.group(2))])
with open(os.path.join(arguments.work, "window.txt"), "w") as stream:
    stream.write(f"{begin} {end}\n")
