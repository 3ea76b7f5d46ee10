#!/usr/bin/env python3
"""Runs one own check and holds a failure of it to the rows of the pending list.

    listed_miss.py --pending signoff/pending --key KEY -- COMMAND ...

The command's output is passed through. A pass is a pass, unless the pending
list has a row under KEY: that row no longer holds, and the run fails so that
the list is kept true. A failure stands as a listed miss only if a row under
KEY gives, in quotes, a figure that one line of the output holds in full; the
run then prints MISS with the key, the figure and the reason, and exits 0. Any
other failure, a check ended by a signal, a row that cannot be read, or a
command that cannot start, fails. Rows are described in scripts/own_pending.py.
"""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from own_pending import PendingError, own_rows, under  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pending", required=True, help="the pending list")
    parser.add_argument("--key", required=True, help="the check's key in that list")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the command that runs the check")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("FAIL cannot run: no command")
    try:
        rows = under(own_rows(args.pending), args.key)
    except PendingError as error:
        sys.exit(f"FAIL cannot run: {error}")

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
    if status < 0:
        print(f"FAIL {args.key}: the check was ended by signal {-status}")
        return 1

    if status == 0:
        if rows:
            print(f"FAIL {args.key}: passed, but {args.pending} lists it as a miss (line {rows[0][3]}); "
                  "the row no longer holds")
            return 1
        return 0
    for key, figure, reason, _ in rows:
        if any(figure in line for line in lines):
            print(f'MISS {key}: "{figure}"; {reason}')
            return 0
    if rows:
        print(f"FAIL {args.key}: exit {status}, and no figure that {args.pending} gives under it was printed")
    else:
        print(f"FAIL {args.key}: exit {status}, not a miss listed in {args.pending}")
    return status if status > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
