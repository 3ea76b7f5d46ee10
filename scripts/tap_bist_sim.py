import argparse
import os
import re
import subprocess
import time

from gate_models import fail, write_cell_models

parser = argparse.ArgumentParser(description="TAP and BIST simulation of the final netlist against the TAP table")
parser.add_argument("--netlist", required=True)
parser.add_argument("--table", required=True, help="TAP instruction table of the hand-off")
parser.add_argument("--work", required=True, help="build folder")
parser.add_argument("--liberty", nargs="+", required=True, help="libraries whose functions model the cells")
parser.add_argument("--models", nargs="+", required=True, help="macro models, packages first")
parser.add_argument("--cells", nargs="*", default=[], help="hand-written cell models, which win over the libraries")
parser.add_argument("--bench", default="scripts/tap_bist_tb.sv")
parser.add_argument("--fault-macro", type=int, default=6)
parser.add_argument("--fault-address", type=int, default=0xA7)
parser.add_argument("--fault-bit", type=int, default=44)
parser.add_argument("--fault-value", type=int, default=0)
parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
parser.add_argument("--threads", type=int, default=3)
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)


def list_tables(text):
    """Rows of every list-table, each row a list of cells, under the title above it."""
    tables = {}
    title = ""
    lines = text.splitlines()
    for number, line in enumerate(lines):
        if re.fullmatch(r"[-=]{3,}", line) and number > 0:
            title = lines[number - 1].strip()
        elif line.startswith("   * - "):
            tables.setdefault(title, []).append([line[7:].strip()])
        elif line.startswith("     - ") and tables.get(title):
            tables[title][-1].append(line[7:].strip())
    return tables


def number(text, what):
    if not re.fullmatch(r"\d+", text):
        fail(f"{what} is not a number: {text}")
    return int(text)


# table entries
tables = list_tables(open(arguments.table).read())
instructions = {row[0]: row[1:] for row in tables.get("TAP instructions of klt_tracker", [])[1:]}
if sorted(instructions) != ["BIST_CTRL", "BIST_STATUS", "BYPASS", "IDCODE"] or any(len(row) != 3
                                                                                   for row in instructions.values()):
    fail(f"{arguments.table} has no table of IDCODE, BYPASS, BIST_CTRL and BIST_STATUS")
preamble = re.search(r"instruction register is (\d+) bits long and captures ([01]+)", open(arguments.table).read())
if not preamble:
    fail(f"{arguments.table} gives no instruction register length and capture")
ir_length = int(preamble.group(1))
lengths = {}
for name, (codes, length, _) in instructions.items():
    for code in codes.split(", "):
        if not re.fullmatch(rf"[01]{{{ir_length}}}", code) or code in lengths:
            fail(f"{name}: code {code} is malformed or given twice")
        lengths[code] = number(length, f"the length of {name}")
if len(lengths) != 2 ** ir_length:
    fail(f"the table gives {len(lengths)} of {2 ** ir_length} codes")
idcode = re.fullmatch(r"0x([0-9A-Fa-f]{8})", instructions["IDCODE"][2])
if not idcode:
    fail(f"IDCODE captures {instructions['IDCODE'][2]}")


def field_bit(table, field):
    row = next((row for row in tables.get(table, [])[1:] if row[1] == field), None)
    if not row:
        fail(f"no field {field} in {table}")
    return number(row[0], f"{table} {field}")


macro_rows = tables.get("BIST_STATUS by macro", [])[1:]
if not macro_rows:
    fail("no BIST_STATUS by macro table")
if not 0 <= arguments.fault_macro < len(macro_rows):
    fail(f"no macro {arguments.fault_macro}")

plusargs = [f"+ir_length={ir_length}", f"+ir_capture={preamble.group(2)}", f"+idcode={idcode.group(1)}",
            f"+idcode_code={instructions['IDCODE'][0]}", f"+ctrl_code={instructions['BIST_CTRL'][0]}",
            f"+status_code={instructions['BIST_STATUS'][0]}",
            f"+bypass_code={instructions['BYPASS'][0].split(', ')[-1]}",
            f"+start_bit={field_bit('BIST_CTRL register', 'start')}",
            f"+background_bit={field_bit('BIST_CTRL register', 'background')}",
            f"+done_bit={field_bit('BIST_STATUS register', 'done')}", f"+macros={len(macro_rows)}"]
plusargs += [f"+length{int(code, 2)}={length}" for code, length in lengths.items()]
address_bits = set()
for index, row in enumerate(macro_rows):
    span = re.fullmatch(r"(\d+):(\d+)", row[4])
    if number(row[0], "macro index") != index or not span:
        fail(f"macro row {row} is malformed")
    address_bits.add(int(span.group(1)) - int(span.group(2)) + 1)
    plusargs += [f"+pass{index}={number(row[3], 'pass bit')}", f"+address{index}={span.group(2)}"]
if len(address_bits) != 1:
    fail(f"first failing addresses of {sorted(address_bits)} bits")
plusargs.append(f"+address_bits={address_bits.pop()}")
plusargs += [f"+fault_target={macro_rows[arguments.fault_macro][1].strip('`')}",
             f"+fault_macro={arguments.fault_macro}", f"+fault_address={arguments.fault_address}",
             f"+fault_bit={arguments.fault_bit}", f"+fault_value={arguments.fault_value}"]

cells_file = write_cell_models(arguments.liberty, arguments.cells, arguments.models, arguments.netlist,
                               arguments.work, arguments.yosys)

# build and run
# The C++ is compiled without optimization, because at the default level
# its build took 586 s instead of 195 s and saved only 6 s of the run.
started = time.time()
binary = os.path.join(arguments.work, "obj", "Vtap_bist_tb")
command = [arguments.verilator, "--binary", "--timing", "-j", str(arguments.threads),
           "--top-module", "tap_bist_tb", "--timescale", "1ns/1ps",
           "--x-assign", "unique", "--x-initial", "unique",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
           "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
           "-Mdir", os.path.join(arguments.work, "obj"), "-o", "Vtap_bist_tb",
           *arguments.models, cells_file, *arguments.cells, arguments.netlist, arguments.bench]
with open(os.path.join(arguments.work, "verilator.log"), "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
        fail(f"Verilator failed, see {log.name}")
built = time.time()

result = subprocess.run([binary, *plusargs, "+verilator+rand+reset+2", "+verilator+seed+1"],
                        capture_output=True, text=True)
output = result.stdout + result.stderr
with open(os.path.join(arguments.work, "run.log"), "w") as log:
    log.write(" ".join(plusargs) + "\n" + output)
print(f"netlist {arguments.netlist}, table {arguments.table}")
print("\n".join(line for line in output.splitlines() if re.match(r"(PASS|FAIL|TAP BIST)", line))[-6000:])
print(f"build {built - started:.0f} s, run {time.time() - built:.0f} s")
if result.returncode or "TAP BIST PASS" not in output or re.search(r"^FAIL", output, re.M):
    fail("the TAP and BIST simulation failed")
