#!/usr/bin/env python3
"""Reads the pending list's own rows (scripts/own_pending.py) and fails on any
that the project's checks cannot consult.

    check_pending.py FILE --checks KEY...  [--misses LOG...]

Every own row must stand under one of the checks' keys (the key itself, or
KEY/ITEM). With --misses, the MISS lines of those logs are matched to the rows,
and each row that none of them printed is named: its check did not run there,
or its result was current and not run again.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from own_pending import PendingError, own_rows  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("pending")
    parser.add_argument("--checks", nargs="+", required=True, help="the keys that the own checks consult")
    parser.add_argument("--misses", nargs="*", help="logs whose MISS lines are matched to the rows")
    args = parser.parse_args()
    try:
        rows = own_rows(args.pending)
    except PendingError as error:
        print(f"FAIL cannot run: {error}")
        return 1
    stray = [row for row in rows if not any(row[0] == check or row[0].startswith(check + "/")
                                            for check in args.checks)]
    for key, _, _, number in stray:
        print(f"FAIL {args.pending}:{number}: no own check consults the key {key}")
    if args.misses is not None:
        printed = set()
        for log in args.misses:
            with open(log, errors="replace") as stream:
                printed |= {match[1] for match in re.finditer(r"^MISS (\S+?):? ", stream.read(), re.M)}
        for key, _, _, _ in rows:
            if key not in printed:
                print(f"not printed: {key} (its check did not run here, or was current)")
        print(f"{args.pending}: {len(rows)} own rows, {len([row for row in rows if row[0] in printed])} printed as MISS, "
              f"{len(stray)} under no check")
    else:
        print(f"{args.pending}: {len(rows)} own rows, {len(stray)} under no check")
    return 1 if stray else 0


if __name__ == "__main__":
    sys.exit(main())
