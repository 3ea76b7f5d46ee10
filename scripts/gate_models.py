import hashlib
import os
import re
import subprocess
import sys


def fail(message):
    sys.exit(f"Error: {message}")


def write_cell_models(liberty, cells, models, netlist, work, yosys):
    """Write the models of every cell that the netlist uses; return the file."""
    # Yosys leaves out cells that a state table describes, such as the clock
    # gate, so hand-written models stand in for those, also under the names of
    # its other sizes and flavours.
    hand_written = {}
    for path in cells:
        for name in re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M):
            hand_written[name] = path
    key = hashlib.sha256(" ".join(liberty).encode()).hexdigest()[:12]
    library_models = os.path.join(work, f"cells_{key}.v")
    if not os.path.exists(library_models):
        script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty)
        script += f"write_verilog -noattr {library_models}.new"
        result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
        if result.returncode:
            fail(f"yosys could not model the cells:\n{result.stderr[-2000:]}")
        os.replace(library_models + ".new", library_models)

    def module_name(text):
        match = re.match(r"module\s+(\w+)", text)
        return match.group(1) if match else None

    modules = re.split(r"(?m)^(?=module\s)", open(library_models).read())
    kept = [text for text in modules if module_name(text) not in hand_written]
    defined = {module_name(text) for text in kept if module_name(text)}
    defined.update(hand_written)

    used = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", open(netlist).read(), re.M)) - {"module"}
    macros = set()
    for path in models:
        macros.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    extra = []
    gate_model = next((known for known in hand_written if re.fullmatch(r"ICGx1_ASAP7_75t_\w+", known)), None)
    for name in sorted(used - defined - macros):
        if re.fullmatch(r"ICGx\w+_ASAP7_75t_\w+", name) and gate_model:
            text = open(hand_written[gate_model]).read()
            extra.append(re.sub(rf"\bmodule\s+{gate_model}\b", f"module {name}", text))
            defined.add(name)
    missing = sorted(used - defined - macros - {"klt_tracker"})
    if missing:
        fail(f"no model for cells {' '.join(missing[:20])}")
    cells_file = os.path.join(work, "cells.v")
    with open(cells_file, "w") as stream:
        stream.write("".join(kept))
        stream.write("\n".join(extra))
    return cells_file


def dump_steps(dump, times_ps):
    """Give times in picoseconds in the time steps of a VCD dump."""
    with open(dump) as stream:
        header = stream.read(4096)
    scale = re.search(r"\$timescale\s+(\d+)\s*(ps|fs|ns)\s+\$end", header)
    if not scale:
        fail(f"no time scale in {dump}")
    step_ps = int(scale.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[scale.group(2)]
    return [round(time / step_ps) for time in times_ps]
