import re
import sys

# Cells, flip-flops and area of each module in a cell usage report with kept
# modules, one instance of each.
text = open(sys.argv[1]).read()
print(f"{'module':24} {'cells':>8} {'flops':>7} {'area um2':>10}")
for name, body in re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.S | re.M):
    cells = re.search(r"^\s*(\d+)\s+[\d.]+\s+cells$", body, re.M)
    area = re.search(r"Chip area for module '\\?[^']*': ([\d.]+)", body)
    flops = sum(int(count) for count, cell in re.findall(r"^\s*(\d+)\s+[\d.]+\s+(\S+)$", body, re.M)
                if re.match(r"(DFF|SDF|DHL|DLL)", cell))
    print(f"{name:24} {int(cells.group(1)) if cells else 0:8} {flops:7} {float(area.group(1)) if area else 0:10.1f}")
