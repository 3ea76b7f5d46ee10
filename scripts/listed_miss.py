#!/usr/bin/env python3
"""Runs one own check and holds a failure of it to the release's listed misses.

    listed_miss.py --listed FILE --check NAME -- COMMAND ...

The command's output is passed through. A pass is a pass, unless FILE lists a
miss of NAME: such a line no longer holds, and the run fails so that the list
is kept true. A failure stands as a listed miss only if FILE has a line for
NAME with the command's exit status and a text that one line of the output
holds, figure and all; the run then prints MISS with the line and the reason,
and exits 0. Any other failure, a line of FILE that cannot be read, or a
command that cannot start, fails.

FILE holds one miss a line, tab-separated: the check's name, the exit status,
the text that the check prints, the reason. Lines starting with '#' are
comments.
"""

import argparse
import subprocess
import sys


def read_listed(path, check):
    entries = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or not all(field.strip() for field in fields):
                sys.exit(f"FAIL cannot run: {path}:{number} is not name, status, text and reason, tab-separated")
            name, status, text, reason = (field.strip() for field in fields)
            if not status.isdigit() or int(status) == 0:
                sys.exit(f"FAIL cannot run: {path}:{number}: the exit status {status!r} is not a failing one")
            if name == check:
                entries.append((int(status), text, reason))
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--listed", required=True, help="the release's listed misses")
    parser.add_argument("--check", required=True, help="the check's name in that file")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the command that runs the check")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("FAIL cannot run: no command")
    entries = read_listed(args.listed, args.check)

    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
    except OSError as error:
        sys.exit(f"FAIL cannot run {command[0]}: {error}")
    lines = []
    for line in process.stdout:
        sys.stdout.write(line)
        sys.stdout.flush()
        lines.append(line.strip())
    status = process.wait()

    if status == 0:
        if entries:
            print(f"FAIL {args.check}: passed, but {args.listed} lists it as a miss; the list no longer holds")
            return 1
        return 0
    for listed_status, text, reason in entries:
        if listed_status == status and any(text in line for line in lines):
            print(f"MISS {args.check}: {text} (exit {status}); listed in {args.listed}: {reason}")
            return 0
    if entries:
        print(f"FAIL {args.check}: exit {status}, and no miss that {args.listed} lists for it was printed")
    else:
        print(f"FAIL {args.check}: exit {status}, not a listed miss")
    return status if status > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
