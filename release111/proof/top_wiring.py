import argparse
import difflib
import sys

# 1.1.1 changes no line of the top, so every line must stand as in 1.1.

parser = argparse.ArgumentParser(description="1.1.1's top against 1.1's: no line changed")
parser.add_argument("--previous", required=True, help="1.1's klt_tracker.sv")
parser.add_argument("--current", required=True, help="1.1.1's klt_tracker.sv")
arguments = parser.parse_args()

previous = open(arguments.previous).read().splitlines()
current = open(arguments.current).read().splitlines()
faults = []
matcher = difflib.SequenceMatcher(a=previous, b=current, autojunk=False)
for tag, first, last, start, end in matcher.get_opcodes():
    if tag in ("replace", "delete"):
        faults.extend(f"1.1's line {index + 1} changed or removed: {previous[index].strip()}"
                      for index in range(first, last))
    if tag in ("replace", "insert"):
        faults.extend(f"1.1.1's line {index + 1} added: {current[index].strip()}" for index in range(start, end))
if faults:
    print("\n".join(faults))
    print("FAIL")
    sys.exit(1)
print(f"the tops are equal, {len(current)} lines")
print("PASS")
