import argparse
import difflib
import re
import sys

# The top changes only by the scan enable of the units and wrappers that 2.1
# gates. Every line that 2.1's top adds must be that connection, inside an
# instance of a module whose own file declares the port, and no line may go.

CONNECTION = re.compile(r"^\s*\.scan_en\s*\(scan_en\),$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\(|u_\w+\s*\()")

parser = argparse.ArgumentParser(description="2.1's top against 2.0's: only scan enable connections added")
parser.add_argument("--original", required=True, help="2.0's klt_tracker.sv")
parser.add_argument("--gated", required=True, help="2.1's klt_tracker.sv")
parser.add_argument("--rtl", required=True, help="2.1's rtl folder")
arguments = parser.parse_args()

original = open(arguments.original).read().splitlines()
gated = open(arguments.gated).read().splitlines()
faults = []
added = 0
module = None
matcher = difflib.SequenceMatcher(a=original, b=gated, autojunk=False)
for tag, first, last, start, end in matcher.get_opcodes():
    if tag == "equal":
        continue
    if tag in ("replace", "delete"):
        faults.extend(f"2.0's line {first + 1} changed or removed: {line.strip()}" for line in original[first:last])
    if tag in ("replace", "insert"):
        for index in range(start, end):
            line = gated[index]
            if not CONNECTION.match(line):
                faults.append(f"2.1's line {index + 1} added: {line.strip()}")
                continue
            module = next((m.group(1) for m in (INSTANCE.match(gated[i]) for i in range(index, -1, -1)) if m), None)
            text = open(f"{arguments.rtl}/{module}.sv").read() if module else ""
            if not re.search(r"input\s+logic\s+scan_en,", text):
                faults.append(f"2.1's line {index + 1} connects scan_en of {module}, which has no such port")
            added += 1
if faults:
    print("\n".join(faults))
    print("FAIL")
    sys.exit(1)
print(f"{added} scan enable connections added, nothing else changed")
print("PASS")
