import argparse
import difflib
import re
import sys

# The top changes only by the wire of the clear: its declaration, the output
# of the register port and the input of the convergence controller. Every
# line that 2.2's top adds must be one of these three, and no line may go.

DECLARATION = re.compile(r"^\s*logic\s+clear_stall;$")
CONNECTION = re.compile(r"^\s*\.clear_stall\s*\(clear_stall\),$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\(|u_\w+\s*\()")
EXPECTED = {"declaration": 1, "register_port": 1, "convergence_controller": 1}

parser = argparse.ArgumentParser(description="2.2's top against 2.1's: only the wire of the clear added")
parser.add_argument("--previous", required=True, help="2.1's klt_tracker.sv")
parser.add_argument("--current", required=True, help="2.2's klt_tracker.sv")
arguments = parser.parse_args()

previous = open(arguments.previous).read().splitlines()
current = open(arguments.current).read().splitlines()
faults = []
found = {key: 0 for key in EXPECTED}
matcher = difflib.SequenceMatcher(a=previous, b=current, autojunk=False)
for tag, first, last, start, end in matcher.get_opcodes():
    if tag == "equal":
        continue
    if tag in ("replace", "delete"):
        faults.extend(f"2.1's line {first + 1} changed or removed: {line.strip()}" for line in previous[first:last])
    if tag in ("replace", "insert"):
        for index in range(start, end):
            line = current[index]
            if DECLARATION.match(line):
                found["declaration"] += 1
                continue
            if not CONNECTION.match(line):
                faults.append(f"2.2's line {index + 1} added: {line.strip()}")
                continue
            module = next((m.group(1) for m in (INSTANCE.match(current[i]) for i in range(index, -1, -1)) if m), None)
            if module not in EXPECTED:
                faults.append(f"2.2's line {index + 1} connects clear_stall of {module}")
                continue
            found[module] += 1
for key, count in EXPECTED.items():
    if found[key] != count:
        faults.append(f"{found[key]} additions of the {key} line, {count} expected")
if faults:
    print("\n".join(faults))
    print("FAIL")
    sys.exit(1)
print("clear_stall declared, driven by the register port and read by the convergence controller, nothing else changed")
print("PASS")
