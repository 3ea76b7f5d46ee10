#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys

CORNERS = (("slow", "setup", "SS"), ("fast", "hold", "FF"))
LISTED_WORST = 3
LISTED_MOST = 7
EXCERPT_CELLS = 3

UNITS = {
    "u_lane0": "sample lane 0",
    "u_lane1": "sample lane 1",
    "u_warp": "warp generator",
    "u_accum": "normal accumulator",
    "u_solver": "Cholesky solver",
    "u_control": "convergence controller",
    "u_load": "load controller",
    "u_regs": "register port",
    "u_bist": "memory BIST",
    "u_tap": "TAP",
    "u_core_reset": "core reset synchronizer",
    "u_reg_reset": "register reset synchronizer",
    "u_tck_reset": "TAP reset synchronizer",
}
FMA_STAGES = {
    "1": "FMA stage 1 (unpack, exponent difference)",
    "2": "FMA stage 2 (mantissa product, addend alignment)",
    "3": "FMA stage 3 (add, leading zeros)",
    "result": "FMA stage 4 (normalize, round)",
}
RESET_PORTS = ("core_rst_n", "reg_rst_n", "trst_n")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class ReportError(Exception):
    pass


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def parse_row(line):
    tokens = line.split()
    values = []
    while tokens and number(tokens[0]) is not None:
        values.append(float(tokens.pop(0)))
    if not values:
        return None
    row = {"line": line, "fanout": None, "cap": None, "slew": None, "delay": None, "time": values[-1]}
    if len(values) >= 2:
        row["delay"] = values[-2]
    if len(values) >= 3:
        row["slew"] = values[-3]
    if len(values) >= 5:
        row["fanout"], row["cap"] = values[-5], values[-4]
    row["edge"] = tokens.pop(0) if tokens and tokens[0] in ("^", "v") else None
    text = " ".join(tokens)
    row["text"] = text
    match = re.fullmatch(r"(\S+) \((\S+)\)", text)
    row["pin"], row["cell"] = (match.group(1), match.group(2)) if match else (None, None)
    return row


def point(lines, index, label):
    match = re.match(r"%s: (\S+)(?: \((.*)\))?$" % label, lines[index])
    if not match:
        raise ReportError("no %s line" % label)
    name, kind = match.group(1), match.group(2)
    if kind is None and index + 1 < len(lines):
        following = re.match(r"\s+\((.*)\)$", lines[index + 1])
        kind = following.group(1) if following else ""
    return name, kind or ""


def parse_path(block):
    lines = block.splitlines()
    path = {}
    path["start"], path["start_kind"] = point(lines, 0, "Startpoint")
    ends = [i for i, line in enumerate(lines) if line.startswith("Endpoint:")]
    groups = [line for line in lines if line.startswith("Path Group:")]
    if not ends or not groups:
        raise ReportError("no endpoint or path group")
    path["end"], path["end_kind"] = point(lines, ends[0], "Endpoint")
    path["group"] = groups[0].split(":", 1)[1].strip()
    header = [i for i, line in enumerate(lines) if line.split()[:2] == ["Fanout", "Cap"]]
    if not header:
        raise ReportError("no column header")
    path["header"] = lines[header[0]]
    rows = []
    for line in lines[header[0] + 2:]:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        if rows and rows[-1]["text"].startswith("slack"):
            # a latch's time borrowing follows its slack
            if not re.fullmatch(r"Time Borrowing Information|[A-Za-z][\w ]*?\s+-?[\d.]+", line.strip()):
                raise ReportError("unparsed line: %s" % line.strip())
            continue
        row = parse_row(line)
        if row is None:
            raise ReportError("unparsed line: %s" % line.strip())
        rows.append(row)
    texts = [row["text"] for row in rows]
    if "data arrival time" not in texts or not texts[-1].startswith("slack"):
        raise ReportError("no arrival time or slack")
    arrival_at = texts.index("data arrival time")
    required_at = texts.index("data required time", arrival_at)
    path["arrival"] = rows[:arrival_at + 1]
    path["required"] = rows[arrival_at + 1:required_at + 1]
    path["slack"] = rows[-1]["time"]
    path["rows"] = rows
    return path


def parse_report(file_name, mode, corner, delay):
    if not os.path.isfile(file_name):
        raise ReportError("%s is missing" % file_name)
    with open(file_name) as stream:
        text = stream.read()
    head = dict(re.findall(r"^(mode|corner|delay|libraries|parasitics) (.*)$", text[:2000], re.M))
    if (head.get("mode"), head.get("corner"), head.get("delay")) != (mode, corner, delay):
        raise ReportError("%s does not hold %s %s %s paths" % (file_name, mode, corner, delay))
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    paths = []
    for number_in_report, block in enumerate(blocks, 1):
        try:
            path = parse_path(block)
        except ReportError as error:
            raise ReportError("%s, path %d: %s" % (file_name, number_in_report, error))
        path["mode"], path["corner"] = mode, corner
        paths.append(path)
    if not [path for path in paths if not is_async(path)]:
        raise ReportError("%s: no %s path in mode %s" % (file_name, delay, mode))
    if "core_clk" not in {path["group"] for path in paths}:
        raise ReportError("%s: the core_clk section is missing" % file_name)
    return head, paths


def is_async(path):
    return "recovery" in path["end_kind"] or "removal" in path["end_kind"]


def register_base(name):
    leaf = name.split("$")[0].split(".")[-1]
    return re.sub(r"\[\d+\]", "", leaf)


def unit(name):
    first = name.split(".")[0]
    if first.startswith("u_patch_"):
        return "patch RAM " + first[len("u_patch_"):]
    if first.startswith("u_template_"):
        return "template RAM " + first[len("u_template_"):]
    if "." not in name.split("$")[0]:
        return "top level"
    return UNITS.get(first, first)


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def clock_of(kind):
    match = re.search(r"clocked by (\S+?)'?\)?$", kind)
    return match.group(1) if match else "?"


def data_rows(path):
    return [row for row in path["arrival"][start_row(path):] if row["pin"]]


# the launching register's clock pin, or the input delay of a port
def start_row(path):
    for index, row in enumerate(path["arrival"]):
        if "input external delay" in row["text"]:
            return index
        if row["pin"] and row["pin"].startswith(path["start"] + "/"):
            return index
    raise ReportError("%s: the start point's row is missing" % path["start"])


def start_cell(path):
    row = path["arrival"][start_row(path)]
    return row["cell"] or ""


def end_pin_row(path):
    return [row for row in path["arrival"] if row["pin"]][-1]


# what limits a path, from its start and end names and cells: (kind, label)
def classify(path):
    start, end = path["start"], path["end"]
    cells = [row["cell"] for row in data_rows(path)]
    end_row = end_pin_row(path)
    end_pin = end_row["pin"].rsplit("/", 1)[-1] if "/" in end_row["pin"] else ""
    start_port = "input port" in path["start_kind"]
    end_port = "output port" in path["end_kind"]
    if is_async(path):
        check = "recovery" if "recovery" in path["end_kind"] else "removal"
        return "reset release", "reset release (%s) into %s" % (check, unit(end))
    if "gating" in path["end_kind"] or (end_row["cell"] or "").startswith("ICG") and end_pin in ("ENA", "SE"):
        return "clock-gate enable", "clock-gate enable in %s" % unit(end)
    if any(cell and cell.startswith("DLL") for cell in cells):
        lockup = [row["pin"].rsplit("/", 1)[0] for row in data_rows(path) if (row["cell"] or "").startswith("DLL")]
        return "scan lockup hop", "scan lockup hop through %s (%s to %s)" % (lockup[0], unit(start), unit(end))
    if path["group"] == "path delay":
        if start_port and port_base(start) in RESET_PORTS:
            return "reset bound", "reset bound from %s (set_max_delay)" % start
        if start_port and port_base(start) == "scan_in":
            return "scan input bound", "scan input bound (set_max_delay)"
        return ("crossing bound", "%s to %s crossing bound (set_max_delay), %s"
                % (clock_of(path["start_kind"]), clock_of(path["end_kind"]), unit(end)))
    if start_cell(path).startswith("fakeram"):
        return "SRAM read", "SRAM read from %s into %s" % (unit(start), unit(end))
    if (end_row["cell"] or "").startswith("fakeram"):
        role = "write data" if end_pin.startswith(("wd", "w_mask")) else "address or enable"
        return "SRAM " + role, "SRAM %s into %s (%s)" % (role, unit(end), end_pin)
    if start_port and port_base(start) == "scan_en":
        return "scan enable", "scan enable fan-out into %s" % unit(end)
    if start_port and port_base(start) == "scan_in":
        return "shift path", "shift path from %s into %s" % (start, unit(end))
    if end_port and port_base(end) == "scan_out":
        return "shift path", "shift path from %s to %s" % (unit(start), end)
    if end_pin == "SI":
        if path["mode"] == "shift":
            return "shift path", "shift path, chain hop into SI (%s to %s)" % (unit(start), unit(end))
        return "scan chain hop", "scan chain hop into SI, timed in every mode (%s to %s)" % (unit(start), unit(end))
    if start_port:
        return "port budget", "input port budget (%s into %s)" % (port_base(start), unit(end))
    if end_port:
        return "port budget", "output port budget (%s from %s)" % (port_base(end), unit(start))
    start_base, end_base = register_base(start), register_base(end)
    if re.fullmatch(r"stage\d+_q", start_base) and re.fullmatch(r"stage\d+_q", end_base):
        return "synchronizer", "synchronizer in %s, %s to %s" % (unit(end), start_base, end_base)
    if start.startswith("u_solver.u_fma.") and end.startswith("u_solver.u_fma."):
        stage = end_base.rsplit("_", 1)[-1] if end_base != "result" else "result"
        if start_base == "result" and stage == "1":
            return "FMA loop", "FMA multiply-add loop (result back into stage 1)"
        label = FMA_STAGES.get(stage, "FMA")
        return label.split(" (")[0], "%s, %s to %s" % (label, start_base, end_base)
    if end.startswith("u_solver.u_fma.") and start.startswith("u_solver."):
        return "FMA operands", "FMA operand select into stage 1 (%s to %s)" % (start_base, end_base)
    if start.startswith("u_solver.u_rsqrt.") and end.startswith("u_solver.u_rsqrt."):
        return "square root", "reciprocal square root, %s to %s" % (start_base, end_base)
    adders = {row["pin"].rsplit("/", 1)[0] for row in data_rows(path) if (row["cell"] or "").startswith(("FA", "HA"))}
    arithmetic = ", %d full adders" % len(adders) if len(adders) >= 2 else ""
    if unit(start) == unit(end):
        return unit(end), "%s logic, %s to %s%s" % (unit(end), start_base, end_base, arithmetic)
    return (unit(start) + " to " + unit(end),
            "%s to %s, %s to %s%s" % (unit(start), unit(end), start_base, end_base, arithmetic))


# the worst endpoints, then the worst path of each further kind
def listed(paths):
    timed = sorted((path for path in paths if not is_async(path)), key=lambda path: path["slack"])
    chosen = timed[:LISTED_WORST]
    kinds = {classify(path)[0] for path in chosen}
    for path in timed[LISTED_WORST:]:
        if len(chosen) >= LISTED_MOST:
            break
        kind = classify(path)[0]
        if kind not in kinds:
            chosen.append(path)
            kinds.add(kind)
    return chosen


# launch, the largest cell delays, end, capture, margins and slack
def excerpt(path):
    arrival = path["arrival"]
    first = start_row(path)
    keep = {first, first + 1}
    if "input external delay" in arrival[first]["text"] and first > 0:
        keep.add(first - 1)
    cells = [i for i, row in enumerate(arrival) if i > first + 1 and row["pin"] and row["fanout"] is not None]
    keep.update(sorted(cells, key=lambda i: -(arrival[i]["delay"] or 0))[:EXCERPT_CELLS])
    keep.add(len(arrival) - 2)
    lines = [path["header"]]
    previous = None
    for index in sorted(keep):
        if index >= len(arrival) - 1:
            continue
        if previous is not None and index != previous + 1:
            lines.append("    ...")
        lines.append(arrival[index]["line"].rstrip())
        previous = index
    required = path["required"]
    capture = [row for row in required if row["pin"]]
    lines.append("    ...")
    if capture:
        lines.append(capture[-1]["line"].rstrip())
    for row in required:
        if re.search(r"uncertainty|pessimism|library|external delay|max_delay|min_delay", row["text"]):
            lines.append(row["line"].rstrip())
    lines.append(path["rows"][-1]["line"].rstrip())
    return lines


def clock_edge_time(rows):
    for row in rows:
        if row["text"].startswith("clock ") and "edge" in row["text"]:
            return row["time"]
    return 0.0


def breakdown(path):
    arrival = path["arrival"]
    first = start_row(path)
    launch_edge = clock_edge_time(arrival)
    launch = arrival[first]["time"] - launch_edge
    if "input external delay" in arrival[first]["text"]:
        launch = arrival[first]["time"] - arrival[first]["delay"] - launch_edge
    stages = []
    for index in range(first + 1, len(arrival) - 1):
        row = arrival[index]
        if not row["pin"]:
            continue
        if row["fanout"] is not None:
            stages.append({"instance": row["pin"].rsplit("/", 1)[0], "pin": row["pin"], "cell": row["cell"],
                           "delay": row["delay"], "wire": 0.0, "slew": row["slew"], "cap": row["cap"],
                           "fanout": row["fanout"]})
        elif stages:
            stages[-1]["wire"] += row["delay"]
    required = path["required"]
    capture_rows = [row for row in required if row["pin"]]
    capture_edge = clock_edge_time(required)
    capture = capture_rows[-1]["time"] - capture_edge if capture_rows else 0.0
    margins = {}
    for row in required:
        for key in ("uncertainty", "pessimism", "library", "external delay"):
            if key in row["text"]:
                margins[key] = row["delay"]
    return {"launch": launch, "capture": capture, "stages": stages, "margins": margins,
            "period": capture_edge - launch_edge}


def vt(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell or "")
    return VT_NAMES[match.group(1)] if match else "macro" if (cell or "").startswith("fakeram") else "?"


def short(name):
    return name.split("$")[0]


def literal(value):
    return "``%s``" % value


def table(header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    sizes = [max(len(row[index]) or 1 for row in cells) for index in range(len(header))]
    border = "  ".join("=" * size for size in sizes)
    line = lambda row: "  ".join(cell.ljust(size) for cell, size in zip(row, sizes)).rstrip()
    return [border, line(cells[0]), border] + [line(row) for row in cells[1:]] + [border, ""]


def digest(file_name):
    sha = hashlib.sha256()
    with open(file_name, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()[:12]


# per mode and corner from the run's report, else the overall figures of the record
def signoff_figures(run, csv_name):
    report = os.path.join(run, "report.json")
    if os.path.isfile(report):
        with open(report) as stream:
            data = json.load(stream)
        label = "sign-off run %s (%s, verdict %s)" % (os.path.basename(os.path.normpath(run)),
                                                      report, data.get("verdict", "?"))
        return label, data.get("figures", {}), True
    figures = {}
    if os.path.isfile(csv_name):
        with open(csv_name) as stream:
            for row in csv.DictReader(stream):
                figures[row["figure"]] = float(row["value"])
    return "the recorded figures of the last whole sign-off run (%s)" % csv_name, figures, False


def heading(text, mark):
    return [text, mark * len(text), ""]


def signed(value):
    return "%+.1f" % value


def main():
    parser = argparse.ArgumentParser(description="paths that limit timing, from one report a mode and corner")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--signoff-figures", required=True)
    parser.add_argument("--notes")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    results = {}
    for mode in args.modes:
        for corner, check, tag in CORNERS:
            delay = "max" if check == "setup" else "min"
            name = os.path.join(args.reports, "%s_%s.rpt" % (mode, corner))
            head, paths = parse_report(name, mode, corner, delay)
            results[mode, corner] = (head, paths)
    others = {}
    other_dir = os.path.join(args.reports, "signoff_parasitics")
    present = [name for name in os.listdir(other_dir) if name.endswith(".rpt")] if os.path.isdir(other_dir) else []
    if present:
        for mode in args.modes:
            for corner, check, tag in CORNERS:
                delay = "max" if check == "setup" else "min"
                name = os.path.join(other_dir, "%s_%s.rpt" % (mode, corner))
                others[mode, corner] = parse_report(name, mode, corner, delay)

    out = []
    out += heading("Timing paths of the final layout", "=")
    head = results[args.modes[0], "slow"][0]
    out.append("Generated by ``make timing-paths`` (``scripts/timing_paths.tcl`` in one session for each mode "
               "and corner, then ``scripts/timing_paths.py``); edits are lost when it runs again.")
    out.append("")
    out.append("Layout %s (sha256 %s), parasitics %s (sha256 %s), constraints %s. Setup is timed at the "
               "slow corner (SS libraries) and hold at the fast corner (FF), with propagated clocks and the "
               "constraints' 5%% derates, one corner a session. Each session reports the %s worst endpoints "
               "of every path group."
               % (literal(args.layout), digest(args.layout), literal(args.spef), digest(args.spef),
                  ", ".join(literal("constraints/%s.sdc" % mode) for mode in args.modes),
                  sum(1 for path in results[args.modes[0], "slow"][1] if path["group"] == "core_clk")))
    out.append("")

    # worst path of each mode and corner
    out += heading("Worst paths", "-")
    rows = []
    worst = {}
    for mode in args.modes:
        for corner, check, tag in CORNERS:
            paths = [path for path in results[mode, corner][1] if not is_async(path)]
            path = min(paths, key=lambda path: path["slack"])
            worst[mode, corner] = path
            rows.append([mode, "%s (%s)" % (tag, check), signed(path["slack"]), literal(short(path["start"])),
                         literal(short(path["end"])), classify(path)[1]])
    out += table(["Mode", "Corner", "Worst slack (ps)", "Start", "End", "Limited by"], rows)
    async_worst = {}
    for (mode, corner), (head, paths) in results.items():
        for path in paths:
            if is_async(path):
                key = corner
                if key not in async_worst or path["slack"] < async_worst[key]["slack"]:
                    async_worst[key] = path
    notes = []
    for corner, path in sorted(async_worst.items()):
        notes.append("%s %s ps (%s)" % ("recovery" if corner == "slow" else "removal", signed(path["slack"]),
                                        literal(short(path["end"]))))
    out.append("Recovery and removal checks are reported but left out of the tables: their worst slack is %s."
               % (" and ".join(notes) if notes else "not reported"))
    out.append("")

    # against sign-off
    out += heading("Against sign-off", "-")
    label, figures, per_mode = signoff_figures(args.signoff_run, args.signoff_figures)
    rows = []
    gaps = []
    for corner, check, tag in CORNERS:
        for mode in args.modes:
            own = worst[mode, corner]["slack"]
            key = "%s_slack_%s_%s_ns" % (check, mode, tag) if per_mode else None
            figure = figures.get(key) * 1000 if key and key in figures else None
            other, other_end = "not run", ""
            if others:
                other_paths = [path for path in others[mode, corner][1] if not is_async(path)]
                other_worst = min(other_paths, key=lambda path: path["slack"])
                other, other_end = signed(other_worst["slack"]), literal(short(other_worst["end"]))
            gap = signed(own - figure) if figure is not None else "not given"
            if figure is not None:
                gaps.append(abs(own - figure))
            rows.append([mode, "%s (%s)" % (tag, check), signed(own), literal(short(worst[mode, corner]["end"])),
                         other, other_end, signed(figure) if figure is not None else "not given", gap])
    if not per_mode:
        for corner, check, tag in CORNERS:
            key = "%s_slack_ns" % check
            if key in figures:
                own = min(worst[mode, corner]["slack"] for mode in args.modes)
                rows.append(["all", "%s (%s)" % (tag, check), signed(own), "", "not run", "",
                             signed(figures[key] * 1000), signed(own - figures[key] * 1000)])
                gaps.append(abs(own - figures[key] * 1000))
    out.append("Sign-off figures from %s. The columns on sign-off's parasitics come from the same sessions "
               "on sign-off's own extraction, where that run left it, which separates the extraction from "
               "the timer." % label)
    out.append("")
    out += table(["Mode", "Corner", "Own (ps)", "Own worst end", "On sign-off's parasitics (ps)",
                  "Its worst end", "Sign-off (ps)", "Own minus sign-off (ps)"], rows)
    if gaps:
        out.append("The largest difference between the worst slacks is %.1f ps." % max(gaps))
    else:
        out.append("No sign-off figure was found, so nothing was compared.")
    out.append("")

    # paths of each mode
    out += heading("Paths by mode", "-")
    shown = {}
    for mode in args.modes:
        out += heading(mode, "~")
        for corner, check, tag in CORNERS:
            chosen = listed(results[mode, corner][1])
            key = (corner, tuple((path["start"], path["end"], path["slack"]) for path in chosen))
            if key in shown:
                out.append("%s at %s: the same %d paths and slacks as in %s." % (check.capitalize(), tag,
                                                                                 len(chosen), shown[key]))
                out.append("")
                continue
            shown[key] = mode
            out.append("%s at %s: the %d worst endpoints, then the worst path of each further kind among the "
                       "reported ones." % (check.capitalize(), tag, min(LISTED_WORST, len(chosen))))
            out.append("")
            rows = [[signed(path["slack"]), literal(short(path["start"])), literal(short(path["end"])),
                     classify(path)[1]] for path in chosen]
            out += table(["Slack (ps)", "Start", "End", "Limited by"], rows)
            for path in chosen:
                out.append("%s %s ps, %s to %s::" % (check.capitalize(), signed(path["slack"]),
                                                     literal(short(path["start"])), literal(short(path["end"]))))
                out.append("")
                out += ["  " + line for line in excerpt(path)]
                out.append("")

    # the worst setup path, taken apart
    path = min((worst[mode, "slow"] for mode in args.modes), key=lambda path: path["slack"])
    parts = breakdown(path)
    out += heading("Worst setup path at SS", "-")
    out.append("%s to %s in mode %s, slack %s ps: %s." % (literal(short(path["start"])),
                                                         literal(short(path["end"])), path["mode"],
                                                         signed(path["slack"]), classify(path)[1]))
    out.append("")
    stages = parts["stages"]
    logic = sum(stage["delay"] for stage in stages[1:])
    wires = sum(stage["wire"] for stage in stages)
    margins = parts["margins"]
    first = path["arrival"][start_row(path)]
    rows = [["Launch clock latency", "%.1f" % parts["launch"]]]
    if "input external delay" in first["text"]:
        rows.append(["Input external delay", "%.1f" % first["delay"]])
        rows.append(["Input port", "%.1f" % stages[0]["delay"]])
    else:
        rows.append(["Clock to output", "%.1f" % stages[0]["delay"]])
    rows += [["Logic, %d cell arcs" % (len(stages) - 1), "%.1f" % logic],
            ["Wires", "%.1f" % wires],
            ["Capture clock latency", "%.1f" % parts["capture"]],
            ["Skew (capture minus launch)", signed(parts["capture"] - parts["launch"])]]
    for key, text in (("uncertainty", "Uncertainty"), ("pessimism", "Reconvergence pessimism credit"),
                      ("library", "Library setup time"), ("external delay", "Output external delay")):
        if key in margins:
            rows.append([text, signed(margins[key])])
    rows.append(["Period", "%.1f" % parts["period"]])
    rows.append(["Slack", signed(path["slack"])])
    out += table(["Part", "ps"], rows)
    counts = {}
    for instance, cell in sorted({(stage["instance"], stage["cell"]) for stage in stages}):
        counts[vt(cell)] = counts.get(vt(cell), 0) + 1
    out.append("Cells by threshold flavour: %s." % ", ".join("%s %d" % item for item in sorted(counts.items())))
    out.append("")
    rows = [[literal(stage["instance"]), literal(stage["cell"]), vt(stage["cell"]), "%g" % (stage["fanout"] or 0),
             "%.1f" % (stage["cap"] or 0), "%.1f" % stage["delay"], "%.1f" % stage["wire"]] for stage in stages]
    out += table(["Instance", "Cell", "Vt", "Fanout", "Load (fF)", "Cell delay (ps)", "Wire after (ps)"], rows)

    if args.notes:
        with open(args.notes) as stream:
            text = stream.read().strip()
        if not text:
            raise ReportError("%s is empty" % args.notes)
        out += [text, ""]

    with open(args.output, "w") as stream:
        stream.write("\n".join(out))
    print("timing paths: worst setup %s ps (%s), worst hold %s ps (%s)" % (
        signed(min(worst[mode, "slow"]["slack"] for mode in args.modes)),
        min(args.modes, key=lambda mode: worst[mode, "slow"]["slack"]),
        signed(min(worst[mode, "fast"]["slack"] for mode in args.modes)),
        min(args.modes, key=lambda mode: worst[mode, "fast"]["slack"])))


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError) as error:
        print("Error: %s" % error)
        sys.exit(1)
