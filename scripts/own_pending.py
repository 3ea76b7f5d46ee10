"""The project's own rows of the pending list (signoff/pending).

The sign-off command reads rows whose key is NAME:CHECK[:ITEM]. A row whose key
has no colon belongs to the project's own checks: a miss of one of them, with
its figure, while the design is not signed off. Such a row reads

    KEY  "FIGURE"  REASON

KEY names the check, and after a '/' the item where one check can miss several
(rel21-models/func_ss/desc_data[47]). FIGURE is the line or the fault exactly
as the check prints it, figure and all; it holds no double quote. REASON gives
the cause and what stands in, in three words or more. Lines starting with '#'
are comments.
"""

import re

ROW = re.compile(r'(\S+)\s+"([^"]+)"\s+(.*\S)\s*$')


class PendingError(Exception):
    pass


def own_rows(path):
    """Every own row of the file as (key, figure, reason, line number).

    A row without a colon that is not KEY "FIGURE" REASON, a reason under three
    words, or a key given twice raises PendingError; so does a missing file.
    """
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        raise PendingError(f"cannot read {path}: {error}")
    rows, seen = [], {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split(None, 1)[0]
        if key in seen:
            raise PendingError(f"{path}:{number}: the key {key} stands on line {seen[key]} too")
        seen[key] = number
        if ":" in key:
            continue  # the sign-off command's row
        match = ROW.match(line.strip())
        if not match:
            raise PendingError(f'{path}:{number}: {key} is not KEY "FIGURE" REASON')
        key, figure, reason = match.groups()
        if len(reason.split()) < 3:
            raise PendingError(f"{path}:{number}: {key} needs its reason in three words or more")
        rows.append((key, figure, reason, number))
    return rows


def under(rows, check):
    """The rows of one check: its key itself, or its key, '/' and an item."""
    return [row for row in rows if row[0] == check or row[0].startswith(check + "/")]
