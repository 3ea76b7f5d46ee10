"""Take the wiring of named nets from one DEF into another.

The base DEF keeps every other line as it is. Each named net must stand in
both files with the same connections, and must have no wiring in the base.
"""

import argparse
import re
import sys


def read_nets(path):
    """Return the lines of the file and a map from net name to (first, last) line index."""
    with open(path) as stream:
        lines = stream.readlines()
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.startswith("    - "):
            start = index
            name = line.split()[1]
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    return lines, entries


def connections(lines, first, last):
    text = "".join(lines[first:last + 1])
    head = text.split("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name and its pin count a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = []
    with open(args.nets) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2 and int(fields[1]) >= 2:
                names.append(fields[0])
    base_lines, base_entries = read_nets(args.base)
    routed_lines, routed_entries = read_nets(args.routed)

    replace = {}
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]")
        if key not in base_entries:
            key = name
        if key not in base_entries or key not in routed_entries:
            sys.exit(f"def_splice: net {name} is missing from {'the base' if key not in base_entries else 'the routed DEF'}")
        first, last = base_entries[key]
        if "+ ROUTED" in "".join(base_lines[first:last + 1]):
            sys.exit(f"def_splice: net {name} is routed in the base already")
        routed_first, routed_last = routed_entries[key]
        if connections(base_lines, first, last) != connections(routed_lines, routed_first, routed_last):
            sys.exit(f"def_splice: net {name} has other connections in the routed DEF")
        text = "".join(routed_lines[routed_first:routed_last + 1])
        if "+ ROUTED" not in text:
            sys.exit(f"def_splice: net {name} has no wiring in the routed DEF")
        replace[first] = (last, routed_lines[routed_first:routed_last + 1])

    output = []
    index = 0
    while index < len(base_lines):
        if index in replace:
            last, lines = replace[index]
            output.extend(lines)
            index = last + 1
        else:
            output.append(base_lines[index])
            index += 1
    with open(args.output, "w") as stream:
        stream.writelines(output)
    print(f"def_splice: wiring of {len(replace)} nets taken from {args.routed} into {args.output}")


if __name__ == "__main__":
    main()
