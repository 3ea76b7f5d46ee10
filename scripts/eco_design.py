import argparse
import json
import os

parser = argparse.ArgumentParser(description="design description of a patched copy of the sources")
parser.add_argument("--source", required=True, help="folder of the patched copy, with its design.json")
parser.add_argument("--output", required=True)
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                    help="a clock's period and target in the copy, such as core_clk=1.0")
args = parser.parse_args()

design = json.load(open(os.path.join(args.source, "design.json")))


def moved(path):
    copy = os.path.join(args.source, path)
    return copy if os.path.exists(copy) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
for setting in args.clock:
    port, period = setting.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        raise SystemExit(f"Error: no clock {port} in the design file")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
for path in design["files"] + design["bench"]["files"]:
    if not os.path.exists(path):
        raise SystemExit(f"Error: {path} does not exist")
with open(args.output + ".new", "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
os.replace(args.output + ".new", args.output)
