import argparse
import json
import os

parser = argparse.ArgumentParser(description="design description of a patched copy of the sources")
parser.add_argument("--source", required=True, help="folder of the patched copy, with its design.json")
parser.add_argument("--output", required=True)
args = parser.parse_args()

design = json.load(open(os.path.join(args.source, "design.json")))


def moved(path):
    copy = os.path.join(args.source, path)
    return copy if os.path.exists(copy) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
for path in design["files"] + design["bench"]["files"]:
    if not os.path.exists(path):
        raise SystemExit(f"Error: {path} does not exist")
with open(args.output + ".new", "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
os.replace(args.output + ".new", args.output)
