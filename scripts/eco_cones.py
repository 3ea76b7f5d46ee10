import argparse
import ast
import subprocess
import time
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"Error: {message}")


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", file=sys.stderr, flush=True)


# liberty
def read_liberty(paths):
    """Give each cell's output functions and whether it stores state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                end = body.find("\n    }", pin.end())
                block = body[pin.end():end if end > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    inputs.append(pin.group(1))
            cells[name] = {"sequential": sequential, "outputs": outputs, "inputs": inputs}
    return cells


def compile_function(expression):
    """Turn a Liberty function into a Python expression on integers used as bit vectors."""
    if expression.strip() in ("0", "1"):
        return [], compile("-" + expression.strip(), "<liberty>", "eval")
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", text)
    text = text.strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    code = compile(text, "<liberty>", "eval")
    return names, code


# netlist
def read_netlist(path):
    """Read a flat netlist: its ports, instances and assignments."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(3)
    ports = {}

    def expand(width, names):
        for name in names:
            name = name.strip()
            if not name:
                continue
            if width:
                high, low = (int(value) for value in width.split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    yield f"{name}[{bit}]"
            else:
                yield name

    statements = split_statements(body)
    instances = {}
    assigns = []
    for statement in statements:
        head = statement.split(None, 1)
        if not head:
            continue
        if head[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(\d+\s*:\s*\d+)\s*\])?\s*(.*)", statement, re.S)
            for name in expand(match.group(2).replace(" ", "") if match.group(2) else None, split_names(match.group(3))):
                ports[name] = match.group(1)
        elif head[0] in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        elif head[0] == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
        else:
            match = re.match(r"(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: statement not understood: {statement[:120]}")
            master, name, connections = match.groups()
            if not connections.strip():
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+\s*)|[^()]*?)\s*\)", connections):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    bits = split_names(value[1:-1])
                    for index, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = net_name(bit)
                elif value:
                    pins[pin.group(1)] = net_name(value)
            instances[unescape(name)] = (master, pins)
    return ports, instances, assigns


def split_statements(body):
    statements = []
    current = []
    index = 0
    length = len(body)
    start = 0
    while index < length:
        char = body[index]
        if char == "\\":
            while index < length and not body[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(body[start:index].strip())
            start = index + 1
        index += 1
    tail = body[start:].strip()
    if tail:
        statements.append(tail)
    return statements


def split_names(text):
    names = []
    for part in re.findall(r"\\\S+|[^,\s]+", text):
        names.append(unescape(part))
    return names


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"1'b[01]", text):
        return "const" + text[-1]
    if text.startswith("\\"):
        return unescape(text)
    return re.sub(r"\s+", "", text)


def base_name(instance):
    return instance.split("$")[0]


class Design:
    """A flat netlist, with drivers and loads, evaluated on random bit vectors."""

    def __init__(self, path, cells, macros, register_prefix=""):
        self.path = path
        self.register_prefix = register_prefix
        self.ports, self.instances, assigns = read_netlist(path)
        self.cells = cells
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.macros = {}
        for name, (master, pins) in self.instances.items():
            if master in macros:
                self.macros[name] = master
                kind = "macro"
            elif master not in cells:
                fail(f"{path}: cell {master} of {name} is in no library")
            elif cells[master]["sequential"]:
                kind = "register"
                if not master.startswith(("ICG", "DLL")):
                    self.registers[self.register_key(name)] = name
            else:
                kind = "logic"
            outputs = cells[master]["outputs"] if kind != "macro" else None
            for pin, net in pins.items():
                net = self.resolve(net)
                is_output = (pin in outputs) if outputs is not None else pin in macros[master]
                if is_output:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def register_key(self, name):
        key = base_name(name)
        if self.register_prefix and key.startswith(self.register_prefix):
            key = key[len(self.register_prefix):]
        return key

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


def topological(design, wanted):
    """Order the logic cells that drive the wanted nets, leaves first."""
    order = []
    state = {}
    for root in wanted:
        stack = [(root, False)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if state.get(net):
                continue
            state[net] = 1
            driver = design.driver.get(net)
            if not driver:
                continue
            name, pin = driver
            master, pins = design.instances[name]
            if name in design.macros or design.cells[master]["sequential"]:
                continue
            stack.append((net, True))
            for input_pin in design.cells[master]["inputs"]:
                if input_pin in pins:
                    stack.append((design.resolve(pins[input_pin]), False))
    return order


class Evaluator:
    """Random simulation of one clock cycle's logic from registers, ports and macros."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.sources = {}
        self.functions = {}

    # Conditions that need many bits at one value, such as an address decode
    # or a counter at its end, are rare at a density of one half, so a share
    # of the patterns has densities of 1/4, 3/4, 1/16 and 15/16.
    def source(self, key):
        if key not in self.sources:
            generator = random.Random(f"{self.seed}:{key}")
            group = self.width // 8
            words = [generator.getrandbits(group) for _ in range(4)]
            value = generator.getrandbits(group * 4)
            value |= (words[0] & words[1]) << (group * 4)
            value |= (words[0] | words[1]) << (group * 5)
            value |= (words[0] & words[1] & words[2] & words[3]) << (group * 6)
            value |= (words[0] | words[1] | words[2] | words[3]) << (group * 7)
            self.sources[key] = value & self.mask
        return self.sources[key]

    def function(self, cells, master, pin):
        key = (master, pin)
        if key not in self.functions:
            expression = cells[master]["outputs"].get(pin)
            if expression is None:
                fail(f"cell {master} has no function on {pin}")
            self.functions[key] = compile_function(expression)
        return self.functions[key]

    def leaf(self, design, net):
        """The value of a net that no logic cell drives, by a name common to both netlists."""
        if net == "const0":
            return 0, ("const", "0")
        if net == "const1":
            return self.mask, ("const", "1")
        driver = design.driver.get(net)
        if not driver:
            if net in design.ports:
                return self.source(("port", net)), ("port", net)
            fail(f"{design.path}: net {net} has no driver")
        name, pin = driver
        if name in design.macros:
            return self.source(("macro", name, pin)), ("macro", name, pin)
        master = design.instances[name][0]
        if master.startswith("TIEHI"):
            return self.mask, ("const", "1")
        if master.startswith("TIELO"):
            return 0, ("const", "0")
        if design.cells[master]["sequential"]:
            state = self.source(("register", design.register_key(name)))
            if pin == "QN":
                return (~state) & self.mask, ("register", design.register_key(name), "QN")
            if pin == "Q":
                return state, ("register", design.register_key(name), "Q")
            return self.source(("clock", name, pin)), ("other", name, pin)
        return None, None

    def evaluate(self, design, nets):
        values = {}
        for net in topological(design, nets):
            value, _ = self.leaf(design, net)
            if value is not None:
                values[net] = value
                continue
            name, pin = design.driver[net]
            master, pins = design.instances[name]
            names, code = self.function(design.cells, master, pin)
            scope = {}
            for input_pin in names:
                input_net = design.resolve(pins[input_pin]) if input_pin in pins else None
                if input_net is None:
                    fail(f"{design.path}: {name}/{input_pin} is unconnected")
                scope[input_pin] = values[input_net] if input_net in values else self.value(design, input_net, values)
            values[net] = eval(code, {}, scope) & self.mask
        for net in nets:
            if net not in values:
                values[net] = self.value(design, net, values)
        return values

    def value(self, design, net, values):
        if net in values:
            return values[net]
        value, _ = self.leaf(design, net)
        if value is None:
            values.update(self.evaluate(design, [net]))
            return values[net]
        values[net] = value
        return value


class Prover:
    """Decides whether two nets compute the same function, with an SMT solver on their cones."""

    def __init__(self, solver, evaluator, designs, timeout_ms):
        self.solver = solver
        self.evaluator = evaluator
        self.designs = designs
        self.lines = ["(set-logic QF_UF)", f"(set-option :timeout {timeout_ms})"]
        self.declared = set()
        self.defined = set()
        self.queries = []

    @staticmethod
    def symbol(text):
        return "|" + text.replace("|", "_").replace("\\", "_") + "|"

    def leaf_term(self, key):
        kind = key[0]
        if kind == "const":
            return "true" if key[1] == "1" else "false"
        if kind == "port" and self.evaluator.sources.get(("port", key[1]), None) == 0 and key[1] in self.evaluator.held:
            return "false"
        if kind == "register":
            name = self.symbol("r:" + key[1])
            self.declare(name)
            return f"(not {name})" if key[2] == "QN" else name
        name = self.symbol(":".join(str(part) for part in key))
        self.declare(name)
        return name

    def declare(self, name):
        if name not in self.declared:
            self.declared.add(name)
            self.lines.append(f"(declare-const {name} Bool)")

    def term(self, tag, net):
        design = self.designs[tag]
        for item in topological(design, [net]) + [net]:
            self.define(tag, design, item)
        return self.symbol(f"{tag}:{net}")

    def define(self, tag, design, net):
        name = self.symbol(f"{tag}:{net}")
        if name in self.defined:
            return
        _, leaf = self.evaluator.leaf(design, net)
        if leaf is not None:
            body = self.leaf_term(leaf)
        else:
            cell, pin = design.driver[net]
            master, pins = design.instances[cell]
            expression = design.cells[master]["outputs"][pin]
            scope = {}
            for input_pin in re.findall(r"[A-Za-z_]\w*", expression):
                input_net = design.resolve(pins[input_pin])
                self.define(tag, design, input_net)
                scope[input_pin] = self.symbol(f"{tag}:{input_net}")
            body = smt_expression(expression, scope)
        self.defined.add(name)
        self.lines.append(f"(define-fun {name} () Bool {body})")

    def ask(self, start_net, patched_net):
        """Queue the question whether a start net equals a patched net; give its index."""
        left = self.term("a", start_net)
        right = self.term("b", patched_net)
        self.lines.append(f"(push 1) (assert (distinct {left} {right})) (check-sat) (pop 1)")
        self.queries.append((start_net, patched_net))
        return len(self.queries) - 1

    def run(self, work):
        if not self.queries:
            return []
        path = work + ".smt2"
        with open(path, "w") as stream:
            stream.write("\n".join(self.lines) + "\n")
        result = subprocess.run([self.solver, "-smt2", path], capture_output=True, text=True)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(self.queries):
            fail(f"the solver answered {len(answers)} of {len(self.queries)} questions: {result.stdout[-500:]} {result.stderr[-500:]}")
        return answers


def smt_expression(expression, scope):
    """Write a Liberty function in SMT-LIB, with pins replaced by the scope's terms."""
    if expression.strip() in ("0", "1"):
        return "true" if expression.strip() == "1" else "false"
    names, _ = compile_function(expression)
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", text).strip()
    tree = ast.parse(text, mode="eval").body

    def emit(node):
        if isinstance(node, ast.Name):
            return scope[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {emit(node.operand)})"
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {emit(node.left)} {emit(node.right)})"
        fail(f"Liberty function not understood: {expression}")
    return emit(tree)


# compare points: register inputs, output ports and macro inputs
DATA_PINS = ("D", "SETN", "RESETN")


def points(design):
    found = {}
    for base, name in design.registers.items():
        pins = design.instances[name][1]
        for pin in DATA_PINS:
            if pin in pins:
                found[("register", base, pin)] = design.resolve(pins[pin])
    for name, direction in design.ports.items():
        if direction == "output":
            found[("output", name)] = design.resolve(name)
    for name in design.macros:
        master, pins = design.instances[name]
        for pin, net in pins.items():
            if design.driver.get(design.resolve(net)) != (name, pin):
                found[("macro", name, pin)] = design.resolve(net)
    return found


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="functional patch of a netlist from a resynthesis")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True, help="macros' LEF, for their pin directions")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--start-register-prefix", default="",
                        help="prefix that an earlier ECO gave its registers in the start netlist, left out of their names")
    parser.add_argument("--hold-port", nargs="*", default=[], help="input ports held 0, such as a scan enable")
    parser.add_argument("--ignore-output", nargs="*", default=[], help="output ports left out, such as scan outputs")
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--changed-module", nargs="+", required=True, help="instances of the modules that the patch changes")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout-ms", type=int, default=20000)
    parser.add_argument("--plan", required=True, help="Tcl plan for the layout's ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    macros = {}
    for path in args.macro_lef:
        text = open(path).read()
        for macro in re.finditer(r"\bMACRO\s+(\w+)(.*?)\bEND\s+\1\b", text, re.S):
            outputs = set()
            for pin in re.finditer(r"\bPIN\s+(\S+)(.*?)\bEND\s+\1(?=\s)", macro.group(2), re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs.add(re.sub(r"\\", "", pin.group(1)))
            macros[macro.group(1)] = outputs

    log("reading")
    start = Design(args.start, cells, macros, args.start_register_prefix)
    patched = Design(args.patched, cells, macros)
    evaluator = Evaluator(args.width, args.seed)
    for port in args.hold_port:
        evaluator.sources[("port", port)] = 0

    def kept(key):
        return not (key[0] == "output" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.ignore_output))

    start_points = {key: net for key, net in points(start).items() if kept(key)}
    patched_points = {key: net for key, net in points(patched).items() if kept(key)}
    log("signatures")
    start_values = evaluator.evaluate(start, list(start_points.values()))
    patched_values = evaluator.evaluate(patched, list(patched_points.values()))

    held = set(args.hold_port)
    evaluator.held = held
    prover = Prover(args.solver, evaluator, {"a": start, "b": patched}, args.timeout_ms)
    changed_prefixes = tuple(module + "." for module in args.changed_module)

    touching = {}
    for item in topological(patched, list(patched_points.values())):
        name, _ = patched.driver[item]
        master, pins = patched.instances[name]
        found = name.startswith(changed_prefixes)
        if not found:
            for input_pin in patched.cells[master]["inputs"]:
                if input_pin in pins and touching.get(patched.resolve(pins[input_pin])):
                    found = True
                    break
        touching[item] = found

    def touches_change(net):
        return touching.get(net, False)

    # compare points: a differing signature is a change; an equal one is
    # proved where the point's cone reaches logic of a changed module
    changed = []
    added = []
    questions = {}
    for key, net in sorted(patched_points.items()):
        if key not in start_points:
            if key[0] == "register" and key[1] not in start.registers:
                added.append(key)
                continue
            fail(f"compare point {key} is not in the start netlist")
        if patched_values[net] != start_values[start_points[key]]:
            changed.append(key)
        elif (key[0] == "register" and key[1].startswith(changed_prefixes)) or touches_change(net):
            questions[key] = prover.ask(start_points[key], net)
    dropped = sorted(key for key in start_points if key not in patched_points)
    lost_registers = sorted(set(start.registers) - set(patched.registers))
    if lost_registers:
        fail(f"registers of the start netlist missing after the patch: {' '.join(lost_registers[:10])}")
    log(f"{len(changed)} points differ by signature, {len(questions)} to prove")
    answers = prover.run(args.plan + ".points")
    log("points decided")
    proved = 0
    undecided = []
    for key, index in questions.items():
        if answers[index] == "unsat":
            proved += 1
        else:
            changed.append(key)
            if answers[index] == "unknown":
                undecided.append(key)
    changed.sort()

    # signatures of every net of the start layout, to reuse the unchanged ones
    everything = [net for net in start.driver if start.driver[net][0] not in start.macros]
    start_all = evaluator.evaluate(start, everything)
    reusable = {}
    for net, value in start_all.items():
        name, pin = start.driver.get(net, (None, None))
        if name is None or value in (0, evaluator.mask):
            continue
        master = start.instances[name][0]
        if name in start.macros or master.startswith(("ICG", "DLL", "TIE")):
            continue
        reusable.setdefault(value, net)

    # new logic: the changed points' cones in the patched netlist, cut at
    # registers, ports, macros and nets that the start layout already has,
    # each of those proved equal by the solver
    roots = [patched_points[key] for key in changed + added]
    for key in added:
        master, pins = patched.instances[patched.registers[key[1]]]
        for pin in DATA_PINS:
            if pin in pins:
                roots.append(patched.resolve(pins[pin]))
    roots = sorted(set(roots))
    patched_all = evaluator.evaluate(patched, roots)
    reuse_prover = Prover(args.solver, evaluator, {"a": start, "b": patched}, args.timeout_ms)
    reuse_questions = {}
    for net in topological(patched, roots):
        _, leaf = evaluator.leaf(patched, net)
        if leaf is None and patched_all.get(net) in reusable:
            reuse_questions[net] = reuse_prover.ask(reusable[patched_all[net]], net)
    log(f"{len(reuse_questions)} nets to prove for reuse")
    reuse_answers = reuse_prover.run(args.plan + ".reuse")
    log("reuse decided")
    proven_reuse = {net: reusable[patched_all[net]] for net, index in reuse_questions.items()
                    if reuse_answers[index] == "unsat"}
    refused_reuse = len(reuse_questions) - len(proven_reuse)

    prefix = args.prefix
    references = {}
    new_cells = []
    visited = set()

    def reference(net):
        if net in references:
            return references[net]
        value, leaf = evaluator.leaf(patched, net)
        if leaf is not None:
            if leaf[0] == "register" and leaf[1] not in start.registers:
                result = ("new_register", prefix + patched.registers[leaf[1]], leaf[2])
            elif leaf[0] == "other":
                fail(f"the patch reads {net}, which is not a data output")
            elif leaf[0] == "register":
                result = ("register", base_name(start.registers[leaf[1]]), leaf[2])
            else:
                result = leaf
            references[net] = result
            return result
        if net in proven_reuse:
            result = ("net", proven_reuse[net])
            references[net] = result
            return result
        result = ("new_net", prefix + net)
        references[net] = result
        name, pin = patched.driver[net]
        if name not in visited:
            visited.add(name)
            master, pins = patched.instances[name]
            connections = []
            for cell_pin, cell_net in sorted(pins.items()):
                connections.append((cell_pin, reference(patched.resolve(cell_net))))
            new_cells.append((prefix + name, master, connections))
        return result

    connections = []
    for key in changed + added:
        if key[0] == "register" and key in added:
            continue
        item = reference(patched_points[key])
        if key[0] == "register":
            key = ("register", base_name(start.registers[key[1]]), key[2])
        connections.append((key, item))
    new_registers = []
    for base in sorted(set(key[1] for key in added)):
        name = patched.registers[base]
        master, pins = patched.instances[name]
        clock = patched.resolve(pins.get("CLK", ""))
        pin_references = []
        for pin in DATA_PINS:
            if pin in pins:
                pin_references.append((pin, reference(patched.resolve(pins[pin]))))
        new_registers.append((prefix + name, master, clock, pin_references))

    # plan
    def tcl_reference(item):
        return "{" + " ".join("{" + str(part) + "}" for part in item) + "}"

    with open(args.plan, "w") as stream:
        stream.write(f"# generated by scripts/eco_cones.py from {args.patched} against {args.start}\n")
        stream.write(f"set eco_prefix {prefix}\n")
        stream.write("set eco_changed {\n")
        for key, item in connections:
            stream.write("  {" + " ".join("{" + str(part) + "}" for part in key) + " " + tcl_reference(item) + "}\n")
        stream.write("}\n")
        stream.write("set eco_registers {\n")
        for name, master, clock, pins in new_registers:
            stream.write(f"  {{{{{name}}} {master} {clock} {{" + " ".join(f"{{{pin} {tcl_reference(item)}}}" for pin, item in pins) + "}}\n")
        stream.write("}\n")
        stream.write("set eco_cells {\n")
        for name, master, pins in new_cells:
            stream.write(f"  {{{{{name}}} {master} {{" + " ".join(f"{{{pin} {tcl_reference(item)}}}" for pin, item in pins) + "}}\n")
        stream.write("}\n")

    reused = sorted({item[1] for item in references.values() if item[0] == "net"})
    with open(args.report, "w") as stream:
        stream.write(f"patch of {args.start} from {args.patched}, {args.width} random patterns\n")
        stream.write(f"compare points: {len(start_points)} in the start netlist, {len(patched_points)} after the patch\n")
        stream.write(f"points proved unchanged: {proved}, undecided and taken as changed: {len(undecided)}\n")
        stream.write(f"changed points: {len(changed)}\n")
        for key in changed:
            stream.write("  changed " + " ".join(key) + "\n")
        stream.write(f"new registers: {len(new_registers)}\n")
        for name, master, clock, pins in new_registers:
            stream.write(f"  new {name} {master} clock {clock}\n")
        stream.write(f"points of the start netlist that the patch drops: {len(dropped)}\n")
        for key in dropped:
            stream.write("  dropped " + " ".join(key) + "\n")
        stream.write(f"new logic cells: {len(new_cells)}\n")
        stream.write(f"start nets reused at the cones' edge: {len(reused)} proved equal, {refused_reuse} refused\n")
    print(open(args.report).read(), end="")
    if dropped:
        fail("the patch drops compare points of the start netlist")


if __name__ == "__main__":
    main()
