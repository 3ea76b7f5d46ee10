import argparse
import os
import re
import subprocess

from gate_models import dump_steps, fail, write_cell_models

parser = argparse.ArgumentParser(description="tracking workload on the final netlist, dumping its power window")
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True, help="build folder")
parser.add_argument("--liberty", nargs="+", required=True, help="libraries whose functions model the cells")
parser.add_argument("--models", nargs="+", required=True, help="macro models, packages first")
parser.add_argument("--cells", nargs="*", default=[], help="hand-written cell models, which win over the libraries")
parser.add_argument("--bench", nargs="+", required=True, help="testbench sources, its top last")
parser.add_argument("--top", default="klt_tracker_tb")
parser.add_argument("--main", default="scripts/dump_window_main.cpp")
parser.add_argument("--test", default="workload")
parser.add_argument("--period-ns", default="1.111")
parser.add_argument("--margin-ns", type=float, default=20.0, help="dumped before and after the window")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)

cells_file = write_cell_models(arguments.liberty, arguments.cells, arguments.models, arguments.netlist,
                               arguments.work, arguments.yosys)

# build
# The testbench runs unchanged with the netlist in place of the RTL. Only the
# bench's signals and the block's nets are dumped, the synthesized ones too:
# the nets inside the cell and macro models would double the dump.
binary_name = f"V{arguments.top}"
objects = os.path.join(arguments.work, "obj")
bench = [path for path in arguments.bench if path not in arguments.models]
untraced = os.path.join(arguments.work, "untraced.vlt")
with open(untraced, "w") as stream:
    stream.write("`verilator_config\n")
    for path in [cells_file, *arguments.cells, *arguments.models]:
        stream.write(f'tracing_off -file "{os.path.abspath(path)}"\n')
command = [arguments.verilator, "--cc", "--exe", "--build", "--timing", "--trace", "--trace-depth", "2",
           "--trace-underscore", "-j", str(arguments.threads), "--top-module", arguments.top,
           "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-ZERODLY",
           "-Mdir", objects, "-o", binary_name, "-CFLAGS", f"-DBENCH_MODEL={binary_name}",
           untraced, *[os.path.abspath(path) for path in [*arguments.models, cells_file, *arguments.cells]],
           arguments.netlist, *bench,
           os.path.abspath(arguments.main)]
with open(os.path.join(arguments.work, "verilator.log"), "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
        fail(f"Verilator failed, see {log.name}")
binary = os.path.join(objects, binary_name)


def run(name, extra):
    """Run the bench; return its output and its power window in ns."""
    plusargs = [f"+test={arguments.test}", f"+period_ns={arguments.period_ns}", "+verilator+rand+reset+2",
                f"+verilator+seed+{arguments.seed}", *extra]
    result = subprocess.run([binary, *plusargs], capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(arguments.work, f"{name}.log"), "w") as log:
        log.write(output)
    own = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    print("\n".join(line for line in own if re.search(r"FAIL|FIGURE|BENCH", line)))
    if result.returncode or not own or own[-1] != "BENCH PASS" or re.search(r"BENCH FAIL|%Error|^ERROR", output, re.M):
        fail(f"the {arguments.test} run on the netlist did not pass, see {log.name}")
    figures = {}
    for key in ("power_window_start_ns", "power_window_end_ns"):
        match = re.search(rf"^FIGURE {key} (\d+)\s*$", output, re.M)
        if not match:
            fail(f"the {arguments.test} run printed no {key}")
        figures[key] = int(match.group(1))
    return figures["power_window_start_ns"], figures["power_window_end_ns"]


# The bench prints its window only when the run has ended, so a first run
# finds it and a second, identical one dumps it.
window = run("find", [])
dump = os.path.join(arguments.work, "tracking_power.vcd")
if os.path.exists(dump):
    os.remove(dump)
from_ps = round((window[0] - arguments.margin_ns) * 1000)
to_ps = round((window[1] + arguments.margin_ns) * 1000)
dumped_window = run("dump", [f"+dump={dump}", f"+dump_from_ps={from_ps}", f"+dump_to_ps={to_ps}"])
if dumped_window != window:
    fail(f"the window moved between the runs: {window} ns, then {dumped_window} ns")

# the dump must span the window
if not os.path.exists(dump):
    fail(f"no dump written to {dump}")
first = None
with open(dump, "rb") as stream:
    for line in stream:
        if line.startswith(b"#"):
            first = int(line[1:])
            break
    stream.seek(max(0, os.path.getsize(dump) - (1 << 20)))
    last = re.findall(rb"^#(\d+)", stream.read(), re.M)
if first is None or not last:
    fail(f"no time stamps in {dump}")
begin, end = dump_steps(dump, [window[0] * 1000, window[1] * 1000])
if first > begin or int(last[-1]) < end:
    fail(f"the dump spans {first} to {last[-1]}, not the window {begin} to {end}")

with open(os.path.join(arguments.work, "window.txt"), "w") as stream:
    stream.write(f"{begin} {end}\n")
print(f"window {window[0]} to {window[1]} ns, {begin} to {end} in the dump, "
      f"{os.path.getsize(dump) / 1e6:.0f} MB")
