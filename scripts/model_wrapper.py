#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="a top module holding the block's timing model, with the block's ports")
parser.add_argument("netlist")
parser.add_argument("--design", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.netlist) as stream:
    head = stream.read(200000)
declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", head, re.M)
if not declarations:
    print(f"Error: no port declarations in {args.netlist}")
    sys.exit(1)
names = [name for _, _, name in declarations]
lines = [f"module {args.design}_model_top ({', '.join(names)});"]
lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
lines.append(f"  {args.design} u_block ({', '.join(f'.{name}({name})' for name in names)});")
lines.append("endmodule")
with open(args.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
