# deliberate test bug: two scan connections of the final netlist swapped
import os
import re
import sys

netlist = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.v"
text = open(netlist).read()
inputs = list(re.finditer(r"\.SI\(([^()]+)\)", text))
if len(inputs) < 1000:
    sys.exit(f"Error: only {len(inputs)} scan inputs in {netlist}")

# the first scan input and one far along the netlist, on other nets
first = inputs[0]
second = next(match for match in inputs[len(inputs) // 2:] if match.group(1) != first.group(1))
swapped = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
           + text[second.end(1):])
with open(netlist, "w") as stream:
    stream.write(swapped)
print(f"swapped scan inputs {first.group(1)} and {second.group(1)}")

for stale in sys.argv[2:] or ["build/backend/scan_shift_sim.txt"]:
    if os.path.exists(stale):
        os.remove(stale)
