#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pins.py
# Size, pin shapes and antenna figures of a LEF
# ----------------------------------------------------------------------------
"""Writes the parts of a LEF abstract that chip integration relies on, in a
form that compares line by line with another release:

    python3 scripts/lef_pins.py --lef LEF --release NAME --pins TXT --antenna TXT

The pins file holds the SIZE and, for every pin, its direction, use and each
LAYER and RECT. The antenna file holds the ANTENNA statements of every pin,
which follow the routes and so are kept apart.
"""

import argparse
import decimal
import hashlib
import re
import sys

PIN_STATEMENTS = {"DIRECTION", "USE", "LAYER", "RECT"}


class LefError(Exception):
    pass


# ---------------------------------------------------------------- Numbers ---
def number(text, where):
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise LefError(f"{where}: '{text}' is not a number")
    if not value.is_finite():
        raise LefError(f"{where}: '{text}' is not a number")
    return format(value.normalize(), "f")


def rectangle(words, where):
    left, bottom, right, top = (decimal.Decimal(number(word, where)) for word in words)
    corners = (min(left, right), min(bottom, top), max(left, right), max(bottom, top))
    return tuple(format(value.normalize(), "f") for value in corners)


def natural(text):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", text)]


def shape_order(shape):
    layer, corners = shape
    return (layer, [decimal.Decimal(value) for value in corners])


# -------------------------------------------------------------------- LEF ---
def read_abstract(path):
    """SIZE and every pin of the one MACRO in the file"""
    size = None
    macros = []
    pins = {}
    pin = None
    layer = None
    model = "-"
    for line_number, raw in enumerate(open(path), 1):
        where = f"{path}:{line_number}"
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]

        if pin is None:
            if keyword == "MACRO":
                macros.append(words[1])
            elif keyword == "ORIGIN":
                if len(words) != 3 or any(decimal.Decimal(number(word, where)) != 0 for word in words[1:]):
                    raise LefError(f"{where}: the origin is not 0 0, so the rectangles are not in the block's frame")
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{where}: unparsed SIZE '{line}'")
                size = (number(words[1], where), number(words[3], where))
            elif keyword == "PIN":
                pin = words[1]
                if pin in pins:
                    raise LefError(f"{where}: pin {pin} is given twice")
                pins[pin] = {"direction": None, "use": None, "shapes": [], "antenna": {}}
                layer = None
                model = "-"
            continue

        # Inside a PIN every statement must be known, because one that is
        # skipped could hide a shape that moved.
        record = pins[pin]
        if keyword == "END" and words[1:] == [pin]:
            pin = None
        elif keyword in ("PORT", "END"):
            if len(words) != 1:
                raise LefError(f"{where}: unparsed {keyword} in pin {pin} '{line}'")
            layer = None
        elif keyword == "ANTENNAMODEL":
            if len(words) != 2:
                raise LefError(f"{where}: unparsed antenna statement '{line}'")
            model = words[1]
        elif keyword.startswith("ANTENNA"):
            if len(words) == 2:
                layer_name = "-"
            elif len(words) == 4 and words[2] == "LAYER":
                layer_name = words[3]
            else:
                raise LefError(f"{where}: unparsed antenna statement '{line}'")
            field = keyword if model == "-" else f"{model} {keyword}"
            key = (field, layer_name)
            if key in record["antenna"]:
                raise LefError(f"{where}: pin {pin} has {field} on {layer_name} twice")
            record["antenna"][key] = number(words[1], where)
        elif keyword not in PIN_STATEMENTS:
            raise LefError(f"{where}: pin {pin} has a {keyword} statement, which is not read")
        elif len(words) < 2 or (keyword in ("USE", "LAYER") and len(words) != 2):
            raise LefError(f"{where}: unparsed {keyword} '{line}'")
        elif keyword == "DIRECTION":
            record["direction"] = " ".join(words[1:]).upper()
        elif keyword == "USE":
            record["use"] = words[1].upper()
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if layer is None:
                raise LefError(f"{where}: RECT of pin {pin} before any LAYER")
            if len(words) != 5:
                raise LefError(f"{where}: unparsed RECT '{line}'")
            record["shapes"].append((layer, rectangle(words[1:], where)))

    if pin is not None:
        raise LefError(f"{path}: pin {pin} has no END")
    if len(macros) != 1:
        raise LefError(f"{path}: holds macros {macros}, not exactly one")
    if size is None:
        raise LefError(f"{path}: no SIZE")
    for record in pins.values():
        record["shapes"].sort(key=shape_order)
    return size, pins


# ------------------------------------------------------------------ Write ---
def blob_hash(path):
    content = open(path, "rb").read()
    return hashlib.sha1(b"blob %d\0" % len(content) + content).hexdigest()


def pin_lines(size, pins):
    lines = [f"SIZE {size[0]} BY {size[1]}"]
    for name in sorted(pins, key=natural):
        record = pins[name]
        lines.append(f"PIN {name} DIRECTION {record['direction']} USE {record['use']}")
        for layer, corners in record["shapes"]:
            lines.append(f"RECT {name} {layer} {' '.join(corners)}")
    return lines


def antenna_lines(pins):
    lines = []
    for name in sorted(pins, key=natural):
        for (field, layer), value in sorted(pins[name]["antenna"].items()):
            lines.append("\t".join([name, field, layer, value]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Size, pin shapes and antenna figures of a LEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--antenna", required=True)
    arguments = parser.parse_args()

    try:
        size, pins = read_abstract(arguments.lef)
    except (OSError, LefError) as error:
        print(f"lef_pins: {error}")
        return 1

    source = f"scripts/lef_pins.py from {arguments.lef} (git blob {blob_hash(arguments.lef)[:12]})"
    with open(arguments.pins, "w") as output:
        output.write(f"# release {arguments.release} size and pins, written by {source}\n")
        output.write("\n".join(pin_lines(size, pins)) + "\n")
    with open(arguments.antenna, "w") as output:
        output.write(f"# release {arguments.release} antenna figures, written by {source}\n")
        output.write("\n".join(antenna_lines(pins)) + "\n")
    shapes = sum(len(record["shapes"]) for record in pins.values())
    figures = sum(len(record["antenna"]) for record in pins.values())
    print(f"lef_pins: {len(pins)} pins, {shapes} rectangles, {figures} antenna figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
