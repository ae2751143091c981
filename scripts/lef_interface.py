#!/usr/bin/env python3
"""Pins and outline of a macro's abstract LEF: written as a table, or compared with one."""
import argparse
import csv
import re
import shlex
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

COLUMNS = ["kind", "name", "direction", "use", "layer", "x1", "y1", "x2", "y2"]


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                yield token, number


class Reader:
    def __init__(self, path):
        self.stream = tokens(path)
        self.line = 0

    def next(self):
        for token, self.line in self.stream:
            return token
        raise LefError("the file ends inside a statement")

    def statement(self, first):
        """The rest of a statement that began with first, up to its semicolon."""
        words = [first]
        while words[-1] != ";":
            words.append(self.next())
        return words[:-1]

    def fail(self, words):
        text = " ".join(words)
        raise LefError(f"line {self.line}: unparsed statement '{text[:60]}'")


def number(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise LefError(f"'{text}' is not a number")
    return format(value.normalize(), "f") if value else "0"


def rectangle(reader, words):
    if len(words) != 5:
        reader.fail(words)
    x1, y1, x2, y2 = (Decimal(number(word)) for word in words[1:])
    x1, x2 = sorted((x1, x2))
    y1, y2 = sorted((y1, y2))
    return tuple(number(str(value)) for value in (x1, y1, x2, y2))


def shapes(reader):
    """LAYER and RECT statements of a PORT or OBS block, to its END."""
    found = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return found
        words = reader.statement(word)
        if word == "LAYER" and len(words) == 2:
            layer = words[1]
        elif word == "RECT" and layer:
            found.append((layer,) + rectangle(reader, words))
        elif word == "CLASS":
            continue
        else:
            # polygons, vias, masks and spacing rules would change the shapes without showing in the table
            reader.fail(words)


def read_pin(reader, name):
    pin = {"direction": "", "use": "", "shapes": []}
    while True:
        word = reader.next()
        if word == "PORT":
            pin["shapes"] += shapes(reader)
            continue
        if word == "END":
            if reader.next() != name:
                raise LefError(f"line {reader.line}: PIN {name} does not end with its name")
            return pin
        words = reader.statement(word)
        if word in ("DIRECTION", "USE") and len(words) >= 2:
            pin[word.lower()] = " ".join(words[1:])
        elif word == "SHAPE" or word.startswith("ANTENNA"):
            continue
        else:
            reader.fail(words)


def read_macro(reader, name):
    macro = {"name": name, "origin": ("0", "0"), "size": None, "pins": {}, "obstructions": []}
    while True:
        word = reader.next()
        if word == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                raise LefError(f"line {reader.line}: PIN {pin_name} given twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
            continue
        if word == "OBS":
            macro["obstructions"] += shapes(reader)
            continue
        if word == "END":
            if reader.next() != name:
                raise LefError(f"line {reader.line}: MACRO {name} does not end with its name")
            if macro["size"] is None:
                raise LefError(f"MACRO {name} has no SIZE")
            return macro
        words = reader.statement(word)
        if word == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (number(words[1]), number(words[3]))
        elif word == "ORIGIN" and len(words) == 3:
            macro["origin"] = (number(words[1]), number(words[2]))
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
            continue
        else:
            reader.fail(words)


def read_lef(path):
    reader = Reader(path)
    macros = {}
    ended = False
    for word, reader.line in reader.stream:
        if word == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name)
        elif word == "UNITS":
            while reader.next() != "END":
                pass
            if reader.next() != "UNITS":
                reader.fail(["END UNITS"])
        elif word == "END":
            if reader.next() != "LIBRARY":
                reader.fail(["END"])
            ended = True
            break
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            reader.statement(word)
        else:
            reader.fail(reader.statement(word))
    if not macros:
        raise LefError("no MACRO")
    # the flow's LEFs always close the library, so a file without it was cut short
    if not ended:
        raise LefError("no END LIBRARY")
    return macros


def outline(macro):
    """The outline as a rectangle: SIZE moved by ORIGIN."""
    x, y = (-Decimal(value) for value in macro["origin"])
    width, height = (Decimal(value) for value in macro["size"])
    return tuple(number(str(value)) for value in (x, y, x + width, y + height))


def table_rows(macro):
    rows = [["outline", macro["name"], "", "", ""] + list(outline(macro))]
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            rows.append(["pin", name, pin["direction"], pin["use"], "", "", "", "", ""])
        for shape in pin["shapes"]:
            rows.append(["pin", name, pin["direction"], pin["use"]] + list(shape))
    for shape in macro["obstructions"]:
        rows.append(["obstruction", "", "", ""] + list(shape))
    return rows


def read_table(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != COLUMNS:
        raise LefError(f"the header is not {','.join(COLUMNS)}")
    macro = {"name": None, "outline": None, "pins": {}, "obstructions": []}
    for row_number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS):
            raise LefError(f"row {row_number} has {len(row)} fields")
        kind, name, direction, use, layer = row[:5]
        box = tuple(number(value) if value else "" for value in row[5:])
        if kind == "outline":
            macro["name"], macro["outline"] = name, box
        elif kind == "pin":
            pin = macro["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
            if layer:
                pin["shapes"].append((layer,) + box)
        elif kind == "obstruction":
            macro["obstructions"].append((layer,) + box)
        else:
            raise LefError(f"row {row_number} is of unknown kind '{kind}'")
    if macro["outline"] is None:
        raise LefError("no outline row")
    return macro


def shape_text(shapes):
    return ", ".join(" ".join(shape) for shape in shapes)


def compare(reference, current, label):
    """Differences of a LEF macro against its table, one message each."""
    problems = []
    if outline(current) != reference["outline"]:
        width, height = current["size"]
        problems.append(f"outline {' '.join(reference['outline'])} in {label}, now {' '.join(outline(current))} "
                        f"(SIZE {width} BY {height}, ORIGIN {' '.join(current['origin'])})")

    for name, pin in reference["pins"].items():
        now = current["pins"].get(name)
        if now is None:
            problems.append(f"pin {name} missing, {pin['direction']} at {shape_text(pin['shapes'])} in {label}")
            continue
        for field in ("direction", "use"):
            if now[field] != pin[field]:
                problems.append(f"pin {name} {field} {pin[field]} in {label}, now {now[field] or 'none'}")
        if Counter(now["shapes"]) == Counter(pin["shapes"]):
            continue
        gone = sorted((Counter(pin["shapes"]) - Counter(now["shapes"])).elements())
        new = sorted((Counter(now["shapes"]) - Counter(pin["shapes"])).elements())
        layers = sorted({shape[0] for shape in pin["shapes"]})
        layers_now = sorted({shape[0] for shape in now["shapes"]})
        what = "moved" if layers == layers_now else f"layer changed from {'/'.join(layers)} to {'/'.join(layers_now)}"
        count = f" ({len(gone)} of {len(pin['shapes'])} shapes)" if len(pin["shapes"]) > 1 else ""
        problems.append(f"pin {name} {what}{count}: {shape_text(gone[:3]) or 'no shape'} in {label}, "
                        f"now {shape_text(new[:3]) or 'no shape'}")

    for name in current["pins"]:
        if name not in reference["pins"]:
            pin = current["pins"][name]
            problems.append(f"pin {name} added, {pin['direction']} at {shape_text(pin['shapes'])}, not in {label}")

    if Counter(current["obstructions"]) != Counter(reference["obstructions"]):
        gone = Counter(reference["obstructions"]) - Counter(current["obstructions"])
        new = Counter(current["obstructions"]) - Counter(reference["obstructions"])
        problems.append(f"obstructions differ: {shape_text(sorted(gone.elements())[:3]) or 'none'} in {label}, "
                        f"now {shape_text(sorted(new.elements())[:3]) or 'none'}")
    return problems


def write_table(args):
    macros = read_lef(args.lef)
    name = args.macro or next(iter(macros))
    if name not in macros:
        raise LefError(f"{args.lef} has no MACRO {name}")
    command = shlex.join(["python3", "scripts/lef_interface.py"] + sys.argv[1:])
    with open(args.output, "w", newline="") as handle:
        handle.write(f"# Interface of {name} in {args.note}, generated from {args.lef} by: {command}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(table_rows(macros[name]))
    macro = macros[name]
    print(f"{args.output}: {name}, SIZE {' BY '.join(macro['size'])}, {len(macro['pins'])} pins")
    return 0


def check(args):
    try:
        reference = read_table(args.table)
    except (OSError, LefError) as error:
        print(f"interface-check: FAIL {args.table}: {error}")
        return 1
    name = reference["name"]
    failed = False
    for path in args.lef:
        prefix = f"interface-check: FAIL {name} ({path})"
        try:
            macros = read_lef(path)
            if name not in macros:
                raise LefError(f"no MACRO {name}, only {', '.join(macros)}")
        except (OSError, LefError) as error:
            print(f"{prefix}: cannot read the LEF: {error}")
            failed = True
            continue
        problems = compare(reference, macros[name], args.label)
        for problem in problems:
            print(f"{prefix}: {problem}")
        if problems:
            failed = True
            continue
        macro = macros[name]
        shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
        print(f"interface-check: PASS {name} ({path}): SIZE {' BY '.join(macro['size'])}, "
              f"{len(macro['pins'])} pins with {shapes} shapes, as in {args.label}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("table", help="write the table of a LEF macro")
    table.add_argument("lef")
    table.add_argument("-o", "--output", required=True)
    table.add_argument("--macro", help="the macro to write, when the LEF holds several")
    table.add_argument("--note", required=True, help="the release or run of the LEF, for the table's first line")

    checker = commands.add_parser("check", help="compare LEFs with a table")
    checker.add_argument("lef", nargs="+")
    checker.add_argument("--table", required=True)
    checker.add_argument("--label", default="the table", help="the table's origin, for the messages")

    args = parser.parse_args()
    if args.command == "table":
        try:
            return write_table(args)
        except (OSError, LefError) as error:
            print(f"FAIL {args.lef}: {error}")
            return 1
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
