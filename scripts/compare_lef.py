#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser(description="compare the outline and pins of two LEF abstracts")
parser.add_argument("reference")
parser.add_argument("candidate")
parser.add_argument("--macro", help="the macro to compare, when a file holds several")
parser.add_argument("--limit", type=int, default=50, help="differences listed at most")
args = parser.parse_args()


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


def tokens(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(str(error))
    words = re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text)
    return [word for word in words if not word.startswith("#")]


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.index = 0

    def next(self):
        if self.index >= len(self.words):
            fail(f"{self.path}: ends inside a statement")
        word = self.words[self.index]
        self.index += 1
        return word

    def statement(self):
        """the rest of the statement up to its semicolon"""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while self.next() != "END" or self.next() != name:
            pass


def number(path, text, scale):
    try:
        return round(float(text) * scale)
    except ValueError:
        fail(f"{path}: '{text}' is not a number")


def parse(path):
    reader = Reader(path)
    scale = 1000
    macros = {}
    while reader.index < len(reader.words):
        word = reader.next()
        if word == "UNITS":
            while (word := reader.next()) != "END":
                values = [word] + reader.statement()
                if values[:2] == ["DATABASE", "MICRONS"]:
                    scale = int(values[2])
            reader.next()
        elif word in ("PROPERTYDEFINITIONS", "SPACING"):
            reader.skip_block(word)
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            reader.skip_block(reader.next())
        elif word == "MACRO":
            name = reader.next()
            macros[name] = parse_macro(reader, name, scale)
        elif word == "END":
            reader.next()
        else:
            reader.statement()
    return scale, macros


def parse_macro(reader, name, scale):
    path = reader.path
    macro = {"FOREIGN": None, "ORIGIN": (0, 0), "SIZE": None, "pins": {}}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                fail(f"{path}: macro {name} is not closed by END {name}")
            return macro
        if word == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                fail(f"{path}: pin {pin} stands twice in macro {name}")
            macro["pins"][pin] = parse_pin(reader, pin, scale)
        elif word == "OBS":
            while reader.next() != "END":
                reader.statement()
        else:
            values = reader.statement()
            if word == "FOREIGN":
                cell = values[0]
                point = tuple(number(path, value, scale) for value in values[1:3]) or (0, 0)
                macro["FOREIGN"] = (cell, point, values[3] if len(values) > 3 else "N")
            elif word == "ORIGIN":
                macro["ORIGIN"] = tuple(number(path, value, scale) for value in values[:2])
            elif word == "SIZE":
                if len(values) != 3 or values[1] != "BY":
                    fail(f"{path}: SIZE {' '.join(values)} in macro {name}")
                macro["SIZE"] = (number(path, values[0], scale), number(path, values[2], scale))


def parse_pin(reader, pin, scale):
    path = reader.path
    record = {"DIRECTION": None, "USE": "SIGNAL", "ports": []}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != pin:
                fail(f"{path}: pin {pin} is not closed by END {pin}")
            return record
        if word == "PORT":
            shapes = Counter()
            layer = None
            while (word := reader.next()) != "END":
                values = reader.statement()
                if word == "LAYER":
                    layer = values[0]
                    continue
                if layer is None and not word.startswith("VIA"):
                    fail(f"{path}: pin {pin} has a shape before its first LAYER")
                if values[:1] == ["MASK"]:
                    word, values = f"{word} MASK {values[1]}", values[2:]
                if word.startswith("RECT"):
                    x0, y0, x1, y1 = (number(path, value, scale) for value in values[:4])
                    shapes[(layer, word, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))] += 1
                elif word.startswith("POLYGON"):
                    shapes[(layer, word, tuple(number(path, value, scale) for value in values))] += 1
                elif word.startswith("VIA"):
                    point = tuple(number(path, value, scale) for value in values[:2])
                    shapes[(values[2], word, point)] += 1
            record["ports"].append(shapes)
        else:
            values = reader.statement()
            if word == "DIRECTION":
                record["DIRECTION"] = " ".join(values)
            elif word == "USE":
                record["USE"] = " ".join(values)


def microns(value, scale):
    return f"{value / scale:g}"


def shape_text(shape, scale):
    layer, kind, points = shape
    return f"{layer} {kind} {' '.join(microns(value, scale) for value in points)}"


reference_scale, reference_macros = parse(args.reference)
candidate_scale, candidate_macros = parse(args.candidate)
for path, macros in ((args.reference, reference_macros), (args.candidate, candidate_macros)):
    if not macros:
        fail(f"{path}: no macro")
    if args.macro and args.macro not in macros:
        fail(f"{path}: no macro {args.macro}")
    if not args.macro and len(macros) > 1:
        fail(f"{path}: {len(macros)} macros, name one with --macro")
name = args.macro or next(iter(reference_macros))
if name not in candidate_macros:
    fail(f"{args.candidate}: no macro {name}")
reference = reference_macros[name]
candidate = candidate_macros[name]
scale = reference_scale

differences = []
if reference_scale != candidate_scale:
    differences.append(f"database units: {reference_scale} against {candidate_scale} a micron")
for key in ("SIZE", "ORIGIN"):
    if reference[key] != candidate[key]:
        sides = [" BY ".join(microns(value, scale) for value in macro[key]) if macro[key] else "none"
                 for macro in (reference, candidate)]
        differences.append(f"{key}: {sides[0]} against {sides[1]}")
if reference["FOREIGN"] != candidate["FOREIGN"]:
    sides = ["none" if macro["FOREIGN"] is None else
             f"{macro['FOREIGN'][0]} {' '.join(microns(value, scale) for value in macro['FOREIGN'][1])} {macro['FOREIGN'][2]}"
             for macro in (reference, candidate)]
    differences.append(f"FOREIGN: {sides[0]} against {sides[1]}")

reference_pins = reference["pins"]
candidate_pins = candidate["pins"]
for pin in sorted(set(reference_pins) - set(candidate_pins)):
    differences.append(f"pin {pin}: missing from {args.candidate}")
for pin in sorted(set(candidate_pins) - set(reference_pins)):
    differences.append(f"pin {pin}: not in {args.reference}")
shapes_compared = 0
for pin in sorted(set(reference_pins) & set(candidate_pins)):
    old = reference_pins[pin]
    new = candidate_pins[pin]
    for key in ("DIRECTION", "USE"):
        if old[key] != new[key]:
            differences.append(f"pin {pin}: {key} {old[key]} against {new[key]}")
    if len(old["ports"]) != len(new["ports"]):
        differences.append(f"pin {pin}: {len(old['ports'])} ports against {len(new['ports'])}")
    old_shapes = sum(old["ports"], Counter())
    new_shapes = sum(new["ports"], Counter())
    shapes_compared += sum(old_shapes.values())
    for shape in sorted(old_shapes - new_shapes):
        differences.append(f"pin {pin}: shape {shape_text(shape, scale)} missing from {args.candidate}")
    for shape in sorted(new_shapes - old_shapes):
        differences.append(f"pin {pin}: shape {shape_text(shape, scale)} not in {args.reference}")

summary = f"macro {name}: {len(reference_pins)} pins and {shapes_compared} pin shapes compared"
if differences:
    for line in differences[:args.limit]:
        print(line)
    if len(differences) > args.limit:
        print(f"... {len(differences) - args.limit} more")
    print(f"{summary}, {len(differences)} difference{'' if len(differences) == 1 else 's'}: fail")
    sys.exit(1)
print(f"{summary}, outline and pins equal: pass")
