#!/usr/bin/env python3
# Outline and pins of a LEF abstract

import argparse
import hashlib
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path


class LefError(Exception):
    pass


def tokens(text):
    words = []
    for line in text.splitlines():
        words.extend(line.split("#", 1)[0].split())
    return words


def skip_statement(words, at):
    while words[at] != ";":
        at += 1
    return at + 1


def number(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"'{word}' is not a number") from None


def read_port(words, at, pin):
    layer = None
    while words[at] != "END":
        keyword = words[at]
        if keyword == "LAYER":
            layer = words[at + 1]
            at = skip_statement(words, at)
        elif keyword == "RECT":
            at += 1
            if words[at] == "MASK":
                at += 2
            if layer is None:
                raise LefError(f"pin {pin['name']} has a rectangle before any layer")
            corners = words[at:at + 4]
            if len(corners) < 4 or words[at + 4] != ";":
                raise LefError(f"pin {pin['name']} has a rectangle that is not four numbers")
            for word in corners:
                number(word)
            pin["rects"].append((layer, *corners))
            at += 5
        elif keyword == "CLASS":
            at = skip_statement(words, at)
        else:
            # Polygons, paths and vias would leave a pin's shape half read
            raise LefError(f"pin {pin['name']} has a {keyword} shape, which this script does not read")
    return at + 1


def read_pin(words, at):
    pin = {"name": words[at], "direction": "", "rects": []}
    at += 1
    while not (words[at] == "END" and words[at + 1] == pin["name"]):
        keyword = words[at]
        if keyword == "DIRECTION":
            pin["direction"] = words[at + 1]
            at = skip_statement(words, at)
        elif keyword == "PORT":
            at = read_port(words, at + 1, pin)
        else:
            at = skip_statement(words, at)
    return pin, at + 2


def read_macro(words, at):
    macro = {"cell": words[at], "size": None, "origin": None, "pins": {}}
    at += 1
    while not (words[at] == "END" and words[at + 1] == macro["cell"]):
        keyword = words[at]
        if keyword == "SIZE":
            if words[at + 2] != "BY":
                raise LefError("SIZE is not written as WIDTH BY HEIGHT")
            macro["size"] = (words[at + 1], words[at + 3])
            at = skip_statement(words, at)
        elif keyword == "ORIGIN":
            macro["origin"] = (words[at + 1], words[at + 2])
            at = skip_statement(words, at)
        elif keyword == "PIN":
            pin, at = read_pin(words, at + 1)
            if pin["name"] in macro["pins"]:
                raise LefError(f"pin {pin['name']} is defined twice")
            macro["pins"][pin["name"]] = pin
        elif keyword == "OBS":
            while words[at] != "END":
                at += 1
            at += 1
        else:
            at = skip_statement(words, at)
    if macro["size"] is None:
        raise LefError(f"macro {macro['cell']} has no SIZE")
    return macro, at + 2


def read_lef(path):
    try:
        data = Path(path).read_bytes()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}") from None
    words = tokens(data.decode(errors="replace"))
    macros = []
    at = 0
    try:
        while at < len(words):
            keyword = words[at]
            if keyword == "MACRO":
                macro, at = read_macro(words, at + 1)
                macros.append(macro)
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                while not (words[at] == "END" and words[at + 1] == keyword):
                    at += 1
                at += 2
            elif keyword == "END" and words[at + 1] == "LIBRARY":
                break
            else:
                at = skip_statement(words, at)
    except IndexError:
        raise LefError(f"{path} ends inside a statement") from None
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, and an abstract of one block must hold one")
    macro = macros[0]
    macro["sha256"] = hashlib.sha256(data).hexdigest()
    return macro


def rows(macro):
    found = [("size", *macro["size"])]
    if macro["origin"] is not None:
        found.append(("origin", *macro["origin"]))
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        if not pin["rects"]:
            raise LefError(f"pin {name} has no rectangle")
        for rect in sorted(pin["rects"], key=lambda rect: (rect[0], *map(Decimal, rect[1:]))):
            found.append(("pin", name, pin["direction"], *rect))
    return found


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}") from None
    found = []
    for line_number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = tuple(line.split("\t"))
        wanted = {"size": 3, "origin": 3, "pin": 8}.get(fields[0])
        if wanted != len(fields):
            raise LefError(f"{path}:{line_number}: cannot read '{line}'")
        found.append(fields)
    return found


def key(row):
    # Compare numbers by value, so that 1.50 in one file equals 1.5 in the other
    first_number = 4 if row[0] == "pin" else 1
    return tuple(number(field) if at >= first_number else field for at, field in enumerate(row))


def summary(macro):
    count = sum(len(pin["rects"]) for pin in macro["pins"].values())
    return f"cell {macro['cell']}, {macro['size'][0]} x {macro['size'][1]} um, {len(macro['pins'])} pins, {count} rectangles"


def write_table(lef, output):
    macro = read_lef(lef)
    print(f"lef_pins: read {lef}, {summary(macro)}")
    lines = [
        f"# Outline and pins of {lef} (sha256 {macro['sha256']}), written by scripts/lef_pins.py",
        "# size WIDTH HEIGHT, origin X Y, and pin NAME DIRECTION LAYER LEFT BOTTOM RIGHT TOP for each rectangle, in um",
    ]
    lines.extend("\t".join(row) for row in rows(macro))
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"lef_pins: wrote {output}")
    return 0


def describe(row):
    if row[0] == "pin":
        return f"{row[3]} {' '.join(row[4:])}"
    return " x ".join(row[1:]) if row[0] == "size" else " ".join(row[1:])


def compare(lef, table):
    macro = read_lef(lef)
    print(f"lef_pins: read {lef}, {summary(macro)}")
    expected = read_table(table)
    print(f"lef_pins: read {table}, {len(expected)} rows")
    actual = rows(macro)

    # Compare the outline
    differences = []
    for kind in ("size", "origin"):
        want = [row for row in expected if row[0] == kind]
        have = [row for row in actual if row[0] == kind]
        if [key(row) for row in want] != [key(row) for row in have]:
            was = describe(want[0]) if want else "none"
            now = describe(have[0]) if have else "none"
            differences.append(f"{kind} {now}, where the table has {was}")

    # Compare each pin's direction and rectangles
    want_pins = {}
    have_pins = {}
    for row in expected:
        if row[0] == "pin":
            want_pins.setdefault(row[1], []).append(row)
    for row in actual:
        if row[0] == "pin":
            have_pins.setdefault(row[1], []).append(row)
    for name in sorted(want_pins.keys() - have_pins.keys()):
        differences.append(f"pin {name} is missing")
    for name in sorted(have_pins.keys() - want_pins.keys()):
        differences.append(f"pin {name} is not in the table")
    for name in sorted(want_pins.keys() & have_pins.keys()):
        want_direction = want_pins[name][0][2]
        have_direction = have_pins[name][0][2]
        if have_direction != want_direction:
            differences.append(f"pin {name} is {have_direction}, where the table has {want_direction}")
        want = {key(row)[3:]: row for row in want_pins[name]}
        have = {key(row)[3:]: row for row in have_pins[name]}
        for shape in sorted(want.keys() - have.keys()):
            differences.append(f"pin {name} lacks {describe(want[shape])}")
        for shape in sorted(have.keys() - want.keys()):
            differences.append(f"pin {name} has {describe(have[shape])}, which the table lacks")

    for difference in differences:
        print(f"lef_pins: {difference}")
    if differences:
        print(f"lef_pins: FAIL {lef} differs from {table} in {len(differences)} places")
        return 1
    print(f"lef_pins: PASS {lef} has the outline and the {len(want_pins)} pins of {table}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the table of a LEF abstract's outline and pins.")
    actions = parser.add_subparsers(dest="action", required=True)
    writing = actions.add_parser("table", help="write the table of a LEF")
    writing.add_argument("lef")
    writing.add_argument("output")
    checking = actions.add_parser("compare", help="compare a LEF with a table, apart from the cell name")
    checking.add_argument("lef")
    checking.add_argument("table")
    arguments = parser.parse_args()
    try:
        if arguments.action == "table":
            return write_table(arguments.lef, arguments.output)
        return compare(arguments.lef, arguments.table)
    except LefError as error:
        print(f"lef_pins: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
