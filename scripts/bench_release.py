import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="one testbench run on a release's patched RTL, in Verilator")
parser.add_argument("--name", required=True, help="release, for the report")
parser.add_argument("--patches", nargs="*", default=[], help="patches applied in order to a copy of rtl/ and tb/")
parser.add_argument("--period", type=float, required=True, help="core_clk period in ns")
parser.add_argument("--test", default="reset_core")
parser.add_argument("--build", required=True)
parser.add_argument("--expect", choices=["pass", "fail"], required=True)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--verilator", default="verilator")
args = parser.parse_args()

source = os.path.join(args.build, "src")
shutil.rmtree(args.build, ignore_errors=True)
os.makedirs(source)
for folder in ("rtl", "tb"):
    shutil.copytree(folder, os.path.join(source, folder))
shutil.copy("design.json", source)
for patch in args.patches:
    with open(patch) as stream:
        applied = subprocess.run(["patch", "-s", "-p1", "-d", source], stdin=stream, capture_output=True, text=True)
    if applied.returncode:
        sys.exit(f"{args.name}: {patch} does not apply\n{applied.stdout}{applied.stderr}")

design_file = os.path.join(args.build, "design.json")
subprocess.run([sys.executable, "scripts/eco_design.py", "--source", source, "--clock", f"core_clk={args.period}",
                "--output", design_file], check=True)
design = json.load(open(design_file))

# The revision tie cells of release 2.1 onward need a model; the kit's own
# views carry timing blocks that the bench does not use.
ties = os.path.join(args.build, "tie_cells.v")
with open(ties, "w") as stream:
    stream.write("module TIEHIx1_ASAP7_75t_R (output H);\n  assign H = 1'b1;\nendmodule\n\n"
                 "module TIELOx1_ASAP7_75t_R (output L);\n  assign L = 1'b0;\nendmodule\n")

models = ["models/ram_fault_pkg.sv"] + sorted(set(glob.glob("models/*.sv")) - {"models/ram_fault_pkg.sv"})
models += sorted(glob.glob("tb/cells/*.v")) + [ties]
bench = [path for path in design["bench"]["files"] if not path.endswith("ram_fault_pkg.sv")]
with open(os.path.join(args.build, "files.f"), "w") as stream:
    stream.write("\n".join(models + design["files"] + bench) + "\n")

compiled = subprocess.run([args.verilator, "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
                           "-Wno-style", "-Wno-ZERODLY", "--timescale", "1ns/1ps", "--top-module", design["bench"]["top"],
                           "-Mdir", os.path.join(args.build, "verilator"), "-o", "Vbench",
                           "-f", os.path.join(args.build, "files.f")], capture_output=True, text=True)
if compiled.returncode:
    errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "%Error" in line]
    sys.exit(f"{args.name}: the bench does not compile\n" + "\n".join(errors[:10]))

log = os.path.join(args.build, f"{args.test}.log")
with open(log, "w") as stream:
    ran = subprocess.run([os.path.join(args.build, "verilator", "Vbench"), f"+test={args.test}", f"+period_ns={args.period}",
                          "+verilator+rand+reset+2", "+verilator+seed+1"], cwd=".", stdout=stream, stderr=subprocess.STDOUT,
                         timeout=1200)
lines = [line for line in open(log).read().splitlines() if line.strip() and not line.startswith("- ")]
passed = ran.returncode == 0 and lines and lines[-1] == "BENCH PASS" and not any(" FAIL " in line for line in lines)
failure = next((line for line in lines if " FAIL " in line), "no failure line")
notes = [line for line in lines if "acknowledged while core_rst_n" in line or "read with a core reset" in line]
outcome = "pass" if passed else "fail"
print(f"{args.name}: {args.test} at {args.period} ns {outcome.upper()}" + ("" if passed else f": {failure}"))
for line in notes:
    print(f"  {line}")
if outcome != args.expect:
    print(f"{args.name}: expected {args.expect.upper()}")
    sys.exit(1)
