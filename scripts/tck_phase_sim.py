import argparse
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="core resets near a BIST run's end against the phase of tck")
parser.add_argument("--release", choices=["1.0", "1.1"], required=True)
parser.add_argument("--patch", action="append", default=[], help="another RTL patch, applied after the release's")
parser.add_argument("--work", required=True, help="build folder")
parser.add_argument("--simulator", default=os.environ.get("SIM_CMD", ""), help="event simulator command")
parser.add_argument("--period", type=float, default=1.111, help="core_clk period in ns")
parser.add_argument("--source", choices=["tap", "register"], default="tap", help="port that arms each run")
parser.add_argument("--first-offset", type=int, default=-12,
                    help="reset offset from the run's end, as the locked bench counts it")
parser.add_argument("--last-offset", type=int, default=12)
parser.add_argument("--phase-step", type=float, default=0.5, help="step of tck's phase against the run's end, ns")
parser.add_argument("--expect", choices=["window", "never"], required=True,
                    help="window: no copy up to --abandon-from, then a copy at some phases only, up to the run's "
                         "end; never: no copy at any phase for a reset that falls before the run's end")
parser.add_argument("--abandon-from", type=int, default=-8,
                    help="latest offset at which the interface says every run is abandoned")
parser.add_argument("--bench-steps", type=int, default=0,
                    help="also run the locked bench's bist_resets with tck stepped by 0 to N-1 ns at each run's start")
parser.add_argument("--verilator", help="Verilator command, which then runs the sweep too and must agree")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
arguments = parser.parse_args()

TCK_PERIOD = 20.0

# At offset k the bench asserts core_rst_n in the cycle before edge E + k + 2,
# where E is the first rising edge of core_clk at which dma_ready is high
# again. The run's last edge, at which done rises, is E - 2, so a reset falls
# before the run ends up to offset -4.
LAST_BEFORE_END = -4
BENCH_LINE = "cycles after the end of a TAP run: the abandoned run was copied"


def fail(message):
    print(f"TCK PHASE FAIL: {message}")
    sys.exit(1)


if not arguments.simulator:
    fail("no event simulator: set SIM_CMD")
if arguments.release == "1.0" and (arguments.source == "register" or arguments.bench_steps):
    fail("release 1.0 has neither the register-port BIST nor the bench run bist_resets")
first_offset = arguments.first_offset
last_offset = arguments.last_offset
if first_offset > min(arguments.abandon_from, LAST_BEFORE_END) or last_offset < LAST_BEFORE_END:
    fail(f"offsets {first_offset} to {last_offset} do not cover {arguments.abandon_from} to {LAST_BEFORE_END}")
if abs(TCK_PERIOD / arguments.phase_step - round(TCK_PERIOD / arguments.phase_step)) > 1e-6:
    fail(f"the phase step must divide the tck period of {TCK_PERIOD:g} ns")

# design copy
work = os.path.abspath(arguments.work)
source = os.path.join(work, "src")
shutil.rmtree(source, ignore_errors=True)
os.makedirs(source)
for folder in ("rtl", "tb"):
    shutil.copytree(folder, os.path.join(source, folder))
shutil.copy("design.json", source)
patches = ["eco/rtl.patch", "eco/tb.patch"] if arguments.release == "1.1" else []
for patch in patches + arguments.patch:
    with open(patch) as stream:
        result = subprocess.run(["patch", "-s", "-p1", "-d", source], stdin=stream, capture_output=True, text=True)
    if result.returncode:
        fail(f"{patch} does not apply: {(result.stdout + result.stderr).strip()}")

design = json.load(open(os.path.join(source, "design.json")))
rtl = [os.path.join(source, path) for path in design["files"]]
models = ["models/ram_fault_pkg.sv"] + sorted(set(glob.glob("models/*.sv")) - {"models/ram_fault_pkg.sv"})
models += sorted(glob.glob("tb/cells/*.v"))
for path in rtl + models:
    if not os.path.exists(path):
        fail(f"{path} is missing")


def run(commands, log):
    output = ""
    code = None
    for command in commands:
        output += " ".join(command) + "\n"
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
            output += result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired:
            output += f"timed out after {arguments.timeout} s\n"
            code = None
        except OSError as error:
            output += f"ERROR cannot run {command[0]}: {error}\n"
            code = None
        if code != 0:
            break
    with open(log, "w") as stream:
        stream.write(output)
    return code, output


def simulate(name, files, top, plusargs, verilator=False):
    listing = os.path.join(work, f"{name}.f")
    with open(listing, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log = os.path.join(work, f"{name}.log")
    if verilator:
        build = os.path.join(work, f"{name}_verilator")
        commands = [[*shlex.split(arguments.verilator), "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
                     "-Wno-style", "-Wno-ZERODLY", "--timescale", "1ns/1ps", "--top-module", top, "-Mdir", build,
                     "-o", "simulation", "-f", listing],
                    [os.path.join(build, "simulation"), "+verilator+rand+reset+2", "+verilator+seed+1", *plusargs]]
    else:
        commands = [[*shlex.split(arguments.simulator), "-f", listing, "--top", top, "--timescale", "1ns/1ps",
                     "--seed", "1", *plusargs]]
    code, output = run(commands, log)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    passed = code == 0 and lines and lines[-1] == "BENCH PASS" and not re.search(r"BENCH FAIL|%Error|^ERROR", output, re.M)
    failure = next((line for line in output.splitlines() if re.search(r" FAIL |%Error|^ERROR|timed out", line)), "")
    return passed, failure, output, log


# offsets against phases on the own bench
bench = models + rtl + ["tb/bench_pkg.sv", "tb/register_master.sv", "tb/tap_master.sv", "tests/tck_phase/tck_phase_tb.sv"]
plusargs = [f"+period_ns={arguments.period}", f"+phase_step_ns={arguments.phase_step}",
            f"+offset_first={first_offset}", f"+offset_last={last_offset}"]
if arguments.source == "register":
    plusargs.append("+register_start")
passed, failure, output, log = simulate("sweep", bench, "tck_phase_tb", plusargs)
if not passed:
    fail(f"the sweep did not pass ({failure or 'no BENCH PASS'}), see {log}")
run_line = re.search(r"^RUN (.*)$", output, re.M)
phases = [round(step * arguments.phase_step, 3) for step in range(round(TCK_PERIOD / arguments.phase_step))]
trial_pattern = r"^TRIAL offset (-?\d+) phase ([\d.]+) (copied|abandoned)$"
copied = {}
for offset, phase, outcome in re.findall(trial_pattern, output, re.M):
    copied[(int(offset), round(float(phase), 3))] = outcome == "copied"
offsets = list(range(first_offset, last_offset + 1))
if len(copied) != len(offsets) * len(phases) or any((o, p) not in copied for o in offsets for p in phases):
    fail(f"{len(copied)} trials read from {log}, {len(offsets) * len(phases)} expected")


def phase_ranges(selected):
    """Copied phases as ranges, joined across the period's wrap."""
    ranges = []
    for phase in phases:
        if phase in selected:
            if ranges and round(ranges[-1][1] + arguments.phase_step, 3) == phase:
                ranges[-1][1] = phase
            else:
                ranges.append([phase, phase])
    if len(ranges) > 1 and ranges[0][0] == phases[0] and ranges[-1][1] == phases[-1]:
        ranges[0][0] = ranges.pop()[0]
    return ", ".join(f"{low:g} to {high:g}" if low != high else f"{low:g}" for low, high in ranges)


label = f"release {arguments.release}" + "".join(f" with {os.path.basename(patch)}" for patch in arguments.patch)
print(f"{label}, runs armed from the {'register port' if arguments.source == 'register' else 'TAP'}, "
      f"core_clk {arguments.period:.3f} ns, tck {TCK_PERIOD:g} ns at {len(phases)} phases")
print(f"  offsets as the locked bench counts them, a reset before the run's end up to {LAST_BEFORE_END}; "
      "phases from the first edge with dma_ready high to a tck rise")
if run_line:
    print(f"  {run_line.group(1)}")
never = []
always = []
table = []
for offset in offsets:
    selected = [phase for phase in phases if copied[(offset, phase)]]
    if not selected:
        never.append(offset)
        text = "abandoned at every phase"
    elif len(selected) == len(phases):
        always.append(offset)
        text = "copied at every phase"
    else:
        text = f"copied at {len(selected)} of {len(phases)} phases ({phase_ranges(selected)} ns)"
    print(f"  offset {offset:4d}: {text}")
    table.append(f"{offset:4d} {''.join('C' if copied[(offset, phase)] else '.' for phase in phases)}")
with open(os.path.join(work, "table.txt"), "w") as stream:
    stream.write(f"offset, then phases 0 to {phases[-1]:g} ns in steps of {arguments.phase_step:g} (C copied)\n")
    stream.write("\n".join(table) + "\n")
depends = [offset for offset in offsets if offset not in never and offset not in always]


def run_from_edge(selected, ordered):
    """The offsets from the sweep's edge inwards that all lie in selected."""
    inward = []
    for offset in ordered:
        if offset not in selected:
            break
        inward.append(offset)
    return inward


def offset_ranges(selected):
    ranges = []
    for offset in selected:
        if ranges and ranges[-1][1] == offset - 1:
            ranges[-1][1] = offset
        else:
            ranges.append([offset, offset])
    return ", ".join(f"{low} to {high}" if low != high else f"{low}" for low, high in ranges)


abandoned_up_to = run_from_edge(never, offsets)
copied_from = run_from_edge(always, offsets[::-1])
print(f"  abandoned at every phase up to offset {abandoned_up_to[-1] if abandoned_up_to else 'none'}; "
      f"phase-dependent at {offset_ranges(depends) or 'no offset'}; "
      f"copied at every phase from {copied_from[-1] if copied_from else 'none'}")

problems = []
if arguments.verilator:
    passed, failure, second, log = simulate("sweep_verilator", bench, "tck_phase_tb", plusargs, verilator=True)
    if not passed:
        problems.append(f"the sweep in Verilator did not pass ({failure or 'no BENCH PASS'}), see {log}")
    elif re.findall(trial_pattern, second, re.M) != re.findall(trial_pattern, output, re.M):
        problems.append(f"the sweep in Verilator differs from the simulator's, see {log}")
    else:
        print(f"  Verilator: the same {len(copied)} outcomes")
before_end = [offset for offset in offsets if offset <= LAST_BEFORE_END]
if arguments.expect == "window":
    for offset in before_end:
        if offset <= arguments.abandon_from and offset not in never:
            problems.append(f"offset {offset} was copied at some phase, but every run is abandoned up to "
                            f"{arguments.abandon_from}")
        if offset > arguments.abandon_from and offset not in depends:
            problems.append(f"offset {offset} does not depend on tck's phase")
else:
    for offset in before_end:
        if offset not in never:
            problems.append(f"offset {offset} was copied at some phase, though the reset falls before the run's end")

# the locked bench's run, in a scratch copy whose tck steps at each run's start
if arguments.bench_steps:
    scratch = os.path.join(work, "bench")
    shutil.rmtree(scratch, ignore_errors=True)
    shutil.copytree(os.path.join(source, "tb"), scratch)
    path = os.path.join(scratch, "klt_tracker_tb.sv")
    text = open(path).read()
    edits = [
        ("  real     tck_phase = 3.7;\n",
         "  real     tck_phase = 3.7;\n  real     tck_step_ns = 0.0;\n  real     tck_step = 0.0;\n"),
        ("    tck_phase = 2.1 + $urandom_range(9000) / 1000.0;\n",
         "    tck_phase = 2.1 + $urandom_range(9000) / 1000.0;\n"
         "    void'($value$plusargs(\"tck_step_ns=%f\", tck_step_ns));\n"),
        ("      tck = 1'b0;\n      #(tck_period / 2.0);\n    end\n",
         "      tck = 1'b0;\n      #(tck_period / 2.0 + tck_step);\n      tck_step = 0.0;\n    end\n"),
        ("  realtime bist_episode_end_ns = 0.0;\n",
         "  realtime bist_episode_end_ns = 0.0;\n\n  always @(posedge bist_episode_active) begin\n"
         "    tck_step = tck_step_ns;\n  end\n"),
    ]
    for anchor, replacement in edits:
        if text.count(anchor) != 1:
            fail(f"the bench copy has {text.count(anchor)} places for the tck step, one expected: {anchor.strip()}")
        text = text.replace(anchor, replacement)
    open(path, "w").write(text)
    bench_files = [os.path.join(scratch, os.path.basename(path)) for path in design["bench"]["files"] if path.startswith("tb/")]
    files = models + rtl + bench_files
    print(f"  locked bench, test=bist_resets, tck stepped at each run's start by 0 to {arguments.bench_steps - 1} ns")
    failed_steps = []
    for step in range(arguments.bench_steps):
        passed, failure, output, log = simulate(f"bist_resets_step{step}", files, design["bench"]["top"],
                                                ["+test=bist_resets", f"+period_ns={arguments.period}",
                                                 f"+tck_step_ns={step}"])
        if passed:
            print(f"    step {step:2d} ns: BENCH PASS")
            continue
        print(f"    step {step:2d} ns: {failure.strip() or 'no BENCH PASS'}")
        failed_steps.append(step)
        if BENCH_LINE not in failure:
            problems.append(f"the bench at step {step} ns failed otherwise than by a copied abandoned run, see {log}")
    if arguments.expect == "window":
        if 0 in failed_steps:
            problems.append("the bench fails at step 0, the locked bench's own phase")
        if not failed_steps:
            problems.append("no step of tck made the bench copy an abandoned run")
    elif failed_steps:
        problems.append(f"the bench failed at steps {failed_steps} ns")

for problem in problems:
    print(f"  {problem}")
if problems:
    fail(f"{label} does not behave as --expect {arguments.expect} says")
print(f"TCK PHASE PASS: {label}, --expect {arguments.expect}")
