#!/usr/bin/env python3
"""Write the outline and pins of a LEF abstract as reStructuredText tables."""

import argparse
import os
import re
import sys
import textwrap


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                yield number, word


class Reader:
    def __init__(self, path):
        self.stream = tokens(path)
        self.line = 0

    def next(self):
        for self.line, word in self.stream:
            return word
        raise LefError("the file ends inside a statement")

    def statement(self, first):
        words = [first]
        while words[-1] != ";":
            words.append(self.next())
        return words[:-1]

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            raise LefError(f"line {self.line}: {word} is no number") from None

    def fail(self, message):
        raise LefError(f"line {self.line}: {message}")


def read_port(reader, pin):
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return
        words = reader.statement(word)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = [reader.number(value) for value in (words[3:] if words[1:2] == ["MASK"] else words[1:])]
            if layer is None:
                reader.fail(f"pin {pin['name']} has a shape before its LAYER")
            if len(values) < 4 or len(values) % 2 or (words[0] == "RECT" and len(values) != 4):
                reader.fail(f"pin {pin['name']} has a {words[0]} with {len(values)} coordinates")
            xs, ys = values[0::2], values[1::2]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif words[0] not in ("CLASS", "WIDTH"):
            reader.fail(f"pin {pin['name']} has {words[0]} in a PORT, which this script does not read")


def read_pin(reader, name):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": [], "line": reader.line}
    while True:
        word = reader.next()
        if word == "END":
            end = reader.next()
            if end != name:
                reader.fail(f"pin {name} ends as {end}")
            return pin
        if word == "PORT":
            read_port(reader, pin)
            continue
        words = reader.statement(word)
        if words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE":
            pin["use"] = words[1].upper()


def read_macro(reader, name):
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": []}
    while True:
        word = reader.next()
        if word == "END":
            end = reader.next()
            if end != name:
                reader.fail(f"macro {name} ends as {end}")
            return macro
        if word == "PIN":
            macro["pins"].append(read_pin(reader, reader.next()))
        elif word == "OBS":
            while reader.next() != "END":
                pass
        else:
            words = reader.statement(word)
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    reader.fail("SIZE is not written as SIZE width BY height")
                macro["size"] = (reader.number(words[1]), reader.number(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (reader.number(words[1]), reader.number(words[2]))


def read_lef(path):
    reader = Reader(path)
    macros = []
    for reader.line, word in reader.stream:
        if word == "MACRO":
            macros.append(read_macro(reader, reader.next()))
        elif word == "END" and reader.next() == "LIBRARY":
            break
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while not (reader.next() == "END" and reader.next() == word):
                pass
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            reader.statement(word)
        else:
            reader.fail(f"{word} is no statement of an abstract")
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, where an abstract has exactly one")
    macro = macros[0]
    if macro["size"] is None:
        raise LefError(f"macro {macro['name']} has no SIZE")
    width, height = macro["size"]
    if width <= 0 or height <= 0:
        raise LefError(f"macro {macro['name']} has an empty outline")
    if not macro["pins"]:
        raise LefError(f"macro {macro['name']} has no pins")
    names = set()
    for pin in macro["pins"]:
        where = f"line {pin['line']}: pin {pin['name']}"
        if pin["name"] in names:
            raise LefError(f"{where} is defined twice")
        names.add(pin["name"])
        if pin["direction"] is None:
            raise LefError(f"{where} has no DIRECTION")
        if not pin["shapes"]:
            raise LefError(f"{where} has no shape")
        shifted = []
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            x1, x2 = x1 + macro["origin"][0], x2 + macro["origin"][0]
            y1, y2 = y1 + macro["origin"][1], y2 + macro["origin"][1]
            if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
                raise LefError(f"{where} has a shape outside the outline")
            shifted.append((layer, x1, y1, x2, y2))
        pin["shapes"] = shifted
    return macro


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def edges(x1, y1, x2, y2, width, height):
    found = []
    if y2 >= height:
        found.append("north")
    if x2 >= width:
        found.append("east")
    if y1 <= 0:
        found.append("south")
    if x1 <= 0:
        found.append("west")
    return " ".join(found) or "inside"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(macro, lef_name, target="pin-table"):
    width, height = macro["size"]
    signals, supplies = [], []
    for pin in sorted(macro["pins"], key=lambda pin: natural(pin["name"])):
        layers = sorted({shape[0] for shape in pin["shapes"]})
        x1 = min(shape[1] for shape in pin["shapes"])
        y1 = min(shape[2] for shape in pin["shapes"])
        x2 = max(shape[3] for shape in pin["shapes"])
        y2 = max(shape[4] for shape in pin["shapes"])
        if pin["use"] in ("POWER", "GROUND"):
            sizes = sorted({number(min(shape[3] - shape[1], shape[4] - shape[2])) for shape in pin["shapes"]}, key=float)
            supplies.append([pin["name"], pin["direction"], ", ".join(layers), len(pin["shapes"]), ", ".join(sizes),
                             f"{number(x1)} to {number(x2)}", f"{number(y1)} to {number(y2)}"])
        else:
            signals.append([pin["name"], pin["direction"], ", ".join(layers),
                            edges(x1, y1, x2, y2, width, height),
                            number((x1 + x2) / 2), number((y1 + y2) / 2)])
    lines = [
        f".. generated by flow/scripts/pin_table.py from the LEF abstract {lef_name} of make handoff,",
        f"   by make {target}; do not edit",
        "",
        textwrap.fill(f"The outline of {macro['name']} is {number(width)} um wide and {number(height)} um high. "
                      f"It has {len(signals)} signal pins and {len(supplies)} supply pins. Coordinates are in um "
                      "from the south-west corner, and a pin's position is the centre of its shapes.", 100),
        "",
        "Outline",
        "~~~~~~~",
        "",
    ]
    lines += table(["corner", "x (um)", "y (um)"], [["south-west", "0", "0"], ["north-east", number(width), number(height)]])
    lines += ["", "Signal pins", "~~~~~~~~~~~", ""]
    lines += table(["pin", "direction", "layer", "edge", "x (um)", "y (um)"], signals)
    lines += ["", "Supply pins", "~~~~~~~~~~~", "",
              "Each supply pin is given by the number of its shapes, their widths and the extent that they cover.", ""]
    lines += table(["pin", "direction", "layer", "shapes", "width (um)", "x (um)", "y (um)"], supplies)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("rst", help="reStructuredText file to write")
    parser.add_argument("--target", default="pin-table", help="make target named in the file's first lines")
    arguments = parser.parse_args()
    try:
        macro = read_lef(arguments.lef)
    except (LefError, OSError) as error:
        sys.exit(f"pin_table.py: {arguments.lef}: {error}")
    text = write_rst(macro, os.path.basename(arguments.lef), arguments.target)
    with open(arguments.rst + ".new", "w") as handle:
        handle.write(text)
    os.replace(arguments.rst + ".new", arguments.rst)


if __name__ == "__main__":
    main()
