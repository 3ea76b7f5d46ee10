import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="TAP instruction table from the RTL, for the hand-off")
parser.add_argument("--tap", default="rtl/jtag_tap.sv")
parser.add_argument("--bist", default="rtl/memory_bist.sv")
parser.add_argument("--top", default="rtl/klt_tracker.sv")
parser.add_argument("--rtl", default="rtl", help="folder of the RAM wrappers")
parser.add_argument("--interface", default="doc/interface.rst", help="interface specification to agree with")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"Error: {message}")


def find(pattern, text, what, flags=re.S):
    match = re.search(pattern, text, flags)
    if not match:
        fail(f"cannot find {what}")
    return match


def literal(text, what):
    match = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", text.strip())
    if not match:
        fail(f"{what} is not a sized literal: {text}")
    return int(match.group(1)), int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])


tap = open(arguments.tap).read()
bist = open(arguments.bist).read()
top = open(arguments.top).read()

# widths of every declared signal
widths = {}
for msb, name in re.findall(r"\blogic\s+(?:\[(\d+):0\]\s+)?(\w+)\s*[,;)]", tap):
    widths[name] = int(msb) + 1 if msb else 1
for msb, name in re.findall(r"\b(?:input|output)\s+logic\s+(?:\[(\d+):0\]\s+)?(\w+)", tap):
    widths[name] = int(msb) + 1 if msb else 1

# instruction register
constants = {name: literal(value, name) for name, value in re.findall(r"localparam\s+logic\s+\[\d+:0\]\s+(\w+)\s*=\s*([^;]+);", tap)}
ir_length = widths.get("instruction") or fail("no instruction register")
ir_capture_width, ir_capture = literal(find(r"else if \(capture_ir\) begin\s*ir_shift <= ([^;]+);", tap,
                                            "the instruction capture").group(1), "instruction capture")
reset_instruction = find(r"if \(!trst_n\) begin\s*instruction <= (\w+);", tap, "the instruction after TRST").group(1)
reset_tlr = find(r"else if \(test_logic_reset\) begin\s*instruction <= (\w+);", tap,
                 "the instruction after Test-Logic-Reset").group(1)
if reset_instruction != reset_tlr:
    fail(f"TRST selects {reset_instruction} but Test-Logic-Reset {reset_tlr}")
if ir_capture_width != ir_length:
    fail(f"the instruction capture has {ir_capture_width} bits, the register {ir_length}")

# decoded instructions and the default one
selects = dict(re.findall(r"assign select_(\w+) = \(instruction == (\w+)\);", tap))
default = find(r"assign select_(\w+) = ((?:\s*&&\s*)?(?:!select_\w+\s*(?:&&\s*)?)+);", tap, "the default instruction")
default_select = default.group(1)
if sorted(re.findall(r"!select_(\w+)", default.group(2))) != sorted(selects):
    fail(f"select_{default_select} is not the complement of every decoded instruction")


def bits(width, value):
    return format(value, f"0{width}b")


codes = {}
for select, constant in selects.items():
    if constant not in constants:
        fail(f"select_{select} compares with {constant}, which is not a constant")
    width, value = constants[constant]
    if width != ir_length:
        fail(f"{constant} has {width} bits, the instruction register {ir_length}")
    codes[select] = bits(ir_length, value)
if len(set(codes.values())) != len(codes):
    fail("two instructions share a code")
other_codes = [bits(ir_length, value) for value in range(2 ** ir_length) if bits(ir_length, value) not in codes.values()]

# data registers: name, capture and concatenated fields
registers = {}
for select in list(selects) + [default_select]:
    match = find(rf"if \(select_{select} && capture_dr\) begin\s*(\w+) <= ([^;]+);", tap, f"the capture of {select}")
    register, capture = match.group(1), match.group(2).strip()
    # a version field from revision cells that carry the constant's own bits
    revision = re.fullmatch(r"\{(\w+), (\w+)\[(\d+):0\]\}", capture)
    if revision:
        field, constant, top_bit = revision.group(1), revision.group(2), int(revision.group(3))
        cells = re.search(rf"revision_bit #\(\s*\.VALUE \({constant}\[{top_bit + 1} \+ (\w+)\]\)\s*\)\s*\w+ \(\s*"
                          rf"\.value \({field}\[\1\]\)", tap)
        if not cells or widths.get(field) != widths.get(register, 0) - top_bit - 1:
            fail(f"the capture of {register} takes {field} from no revision cells of {constant}")
        capture = constant
    length = widths.get(register) or fail(f"no declaration of {register}")
    shift = find(rf"else if \(select_{select} && shift_dr\) begin\s*{register} <= ([^;]+);", tap,
                 f"the shift of {register}").group(1)
    upper = "" if length == 1 else f"{register}[{length - 1}]" if length == 2 else f"{register}[{length - 1}:1]"
    if shift.strip() != (f"{{tdi, {upper}}}" if upper else "tdi"):
        fail(f"{register} does not shift from tdi toward bit 0: {shift}")
    fields = []
    if capture.startswith("{"):
        position = length
        for name in [part.strip() for part in capture.strip("{}").split(",")]:
            width = widths.get(name) or fail(f"no declaration of {name}")
            position -= width
            fields.append((position, width, name))
        if position != 0:
            fail(f"the capture of {register} does not fill its {length} bits")
    registers[select] = (register, length, capture, sorted(fields))

# status sources and the per-macro layout of the BIST outputs
status_sources = dict(re.findall(r"^\s*(status_\w+) <= (\w+);", find(r"else if \(status_load\) begin(.*?)end", tap,
                                                                       "the status copy").group(1), re.M))
bist_pass = find(r"pass\[m\] <= 1'b0;\s*fail_addr\[(\d+)\*m \+: (\d+)\] <= ", bist, "the first-fail capture")
address_bits = int(bist_pass.group(2))
if int(bist_pass.group(1)) != address_bits:
    fail("the first failing addresses are not packed one after another")

# macros behind each pass bit
macros = {}
for module, instance, body in re.findall(r"^\s*(\w+)\s+(u_\w+)\s*\((.*?)\);", top, re.S | re.M):
    match = re.search(r"\.bt_fail\s*\(bt_fail\[(\d+)\]\)", body)
    if match:
        wrapper = open(os.path.join(arguments.rtl, f"{module}.sv")).read()
        macro = find(r"^\s*(\w+)\s+u_macro\b", wrapper, f"the macro of {module}", re.M).group(1)
        macros[int(match.group(1))] = (instance, macro)

# names and functions of the fields
names = {"idcode": "IDCODE", "ctrl": "BIST_CTRL", "status": "BIST_STATUS", "bypass": "BYPASS"}
field_text = {
    "bist_start": ("start", "a rising edge requests a run, which waits until the tracker is idle"),
    "bist_background": ("background", "data background of the run (0: all zeros, 1: 0x55 in every byte)"),
    "status_done": ("done", "the run requested by the last update has ended"),
    "status_pass": ("pass", "bit i is 1 when macro i passed"),
    "status_fail_addr": ("first failing address", "8 bits for each macro, 0 for a macro that passed"),
}
for select in list(selects) + [default_select]:
    if select not in names:
        fail(f"no instruction name for select_{select}")
    for _, _, name in registers[select][3]:
        if name not in field_text:
            fail(f"no description of field {name}")
reset_select = next((select for select, constant in selects.items() if constant == reset_instruction), None)
if reset_select is None:
    fail(f"the reset instruction {reset_instruction} is not decoded")

pass_register = registers["status"]
pass_field = next((field for field in pass_register[3] if status_sources.get(field[2]) == "pass"), None)
address_field = next((field for field in pass_register[3] if status_sources.get(field[2]) == "fail_addr"), None)
if not pass_field or not address_field:
    fail("BIST_STATUS does not capture pass and fail_addr")
if sorted(macros) != list(range(pass_field[1])) or address_field[1] != address_bits * pass_field[1]:
    fail(f"{pass_field[1]} pass bits and {address_field[1]} address bits for macros {sorted(macros)}")

# agreement with the interface specification
specification = open(arguments.interface).read()
section = find(r"\nTAP\n---\n(.*?)\n\S[^\n]*\n-+\n", specification, "the TAP section of the interface").group(1)
if f"captures {bits(ir_length, ir_capture)}" not in section or f"is {ir_length} bits" not in section.replace("four", "4"):
    fail(f"the interface does not give a {ir_length}-bit instruction register capturing {bits(ir_length, ir_capture)}")
rows = re.findall(r"\* - (\w+)\n\s+- ([^\n]+)\n\s+- ([^\n]+(?:\n\s{7,}[^\n*-][^\n]*)*)", section)
specified = {name: (code, body) for name, code, body in rows if name != "Instruction"}
for select, name in names.items():
    if name not in specified:
        fail(f"the interface gives no {name}")
    code, body = specified[name]
    length = int(find(r"(\d+) bits?", body, f"the length of {name} in the interface").group(1))
    our_code = codes.get(select) or other_codes[-1]
    if not code.startswith(our_code) or length != registers[select][1]:
        fail(f"{name}: the interface gives code {code.split()[0]} and {length} bits, "
             f"the RTL {our_code} and {registers[select][1]} bits")
idcode_width, idcode_value = constants[registers["idcode"][2]]
if f"0x{idcode_value:08X}" not in specified["IDCODE"][1]:
    fail(f"the interface gives no IDCODE 0x{idcode_value:08X}")
if len(specified) != len(names):
    fail(f"the interface lists {sorted(specified)}")

# table
lines = [
    f".. generated by scripts/tap_table.py from {arguments.tap}, {arguments.bist} and {arguments.top};"
    " do not edit",
    "",
    "TAP instructions of klt_tracker",
    "===============================",
    "",
    f"The TAP follows IEEE 1149.1. Its instruction register is {ir_length} bits long and captures "
    f"{bits(ir_length, ir_capture)}. TRST and Test-Logic-Reset select {names[reset_select]}. "
    "Every register shifts from ``tdi`` toward ``tdo``, least significant bit first, and ``tdo`` changes on the "
    "falling edge of ``tck``.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Instruction",
    "     - Code",
    "     - Length",
    "     - Captures",
]
captures = {
    "idcode": f"0x{idcode_value:0{idcode_width // 4}X}",
    "ctrl": "the values in force",
    "status": "the status of the last run",
}
for select in list(selects) + [default_select]:
    register, length, capture, _ = registers[select]
    if select == default_select:
        code = ", ".join(other_codes)
        width, value = literal(capture, f"the capture of {register}")
        captured = str(value)
    else:
        code = codes[select]
        captured = captures[select]
    lines += [f"   * - {names[select]}", f"     - {code}", f"     - {length}", f"     - {captured}"]

for select in selects:
    register, length, _, fields = registers[select]
    if not fields:
        continue
    lines += ["", f"{names[select]} register", "-" * (len(names[select]) + 9), "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Bits", "     - Field", "     - Function"]
    for position, width, name in fields:
        span = str(position) if width == 1 else f"{position + width - 1}:{position}"
        lines += [f"   * - {span}", f"     - {field_text[name][0]}", f"     - {field_text[name][1]}"]

lines += ["", "BIST_STATUS by macro", "--------------------", "",
          "The pass bit and first failing address of each macro in the BIST_STATUS register.", "",
          ".. list-table::", "   :header-rows: 1", "", "   * - Macro", "     - Instance", "     - Cell",
          "     - Pass bit", "     - First failing address"]
for index in sorted(macros):
    instance, macro = macros[index]
    low = address_field[0] + address_bits * index
    lines += [f"   * - {index}", f"     - ``{instance}.u_macro``", f"     - ``{macro}``",
              f"     - {pass_field[0] + index}", f"     - {low + address_bits - 1}:{low}"]

os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
with open(arguments.output + ".new", "w") as stream:
    stream.write("\n".join(lines) + "\n")
os.replace(arguments.output + ".new", arguments.output)
print(f"TAP TABLE: {len(selects) + 1} instructions, {len(macros)} macros, written to {arguments.output}")
