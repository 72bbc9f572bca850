#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_table.py  Pin and outline table from a hand-off LEF
# ---------------------------------------------------------------------------

import argparse
import hashlib
import re
import shlex
import sys
from pathlib import Path

COLUMNS = ("record", "name", "direction", "use", "layer", "x1", "y1", "x2", "y2")
SUPPLY_USES = {"POWER", "GROUND"}
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class ReadError(Exception):
    pass


class Pin:
    def __init__(self, name, direction="", use="SIGNAL"):
        self.name = name
        self.direction = direction
        self.use = use
        self.shapes = []

    @property
    def supply(self):
        return self.use in SUPPLY_USES


class Block:
    def __init__(self, name):
        self.name = name
        self.outline = None
        self.pins = {}


def rectangle(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def number(value):
    text = "{:.6f}".format(value).rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
class LefTokens:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise ReadError(f"{path}: cannot be read ({error})")
        self.path = path
        self.items = []
        for line_number, line in enumerate(text.splitlines(), 1):
            for token in TOKEN.findall(line.split("#", 1)[0]):
                self.items.append((token, line_number))
        self.position = 0

    def fail(self, message):
        line = self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0
        raise ReadError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.position >= len(self.items):
            self.fail("unexpected end of file")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def value(self, text):
        try:
            return float(text)
        except ValueError:
            self.fail(f"number expected, found {text}")

    def end(self, name):
        found = self.next()
        if found != name:
            self.fail(f"END {name} expected, found END {found}")


LEF_SIMPLE = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
              "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
MACRO_SIMPLE = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
PIN_SIMPLE = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}


def read_lef(path):
    tokens = LefTokens(path)
    blocks = []
    while tokens.position < len(tokens.items):
        keyword = tokens.next()
        if keyword in LEF_SIMPLE:
            tokens.statement()
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            while tokens.next() != "END":
                pass
            tokens.end(keyword)
        elif keyword == "MACRO":
            blocks.append(read_macro(tokens, tokens.next()))
        elif keyword == "END":
            tokens.end("LIBRARY")
            break
        else:
            tokens.fail(f"statement {keyword} not handled")
    if len(blocks) != 1:
        tokens.fail(f"{len(blocks)} macros, a block hand-off holds exactly one")
    return blocks[0]


def read_macro(tokens, name):
    block = Block(name)
    size, origin = None, (0.0, 0.0)
    while True:
        keyword = tokens.next()
        if keyword in MACRO_SIMPLE:
            tokens.statement()
        elif keyword == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail("SIZE width BY height expected")
            size = (tokens.value(words[0]), tokens.value(words[2]))
        elif keyword == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                tokens.fail("ORIGIN x y expected")
            origin = (tokens.value(words[0]), tokens.value(words[1]))
        elif keyword == "PIN":
            pin = read_pin(tokens, tokens.next())
            if pin.name in block.pins:
                tokens.fail(f"pin {pin.name} defined twice")
            block.pins[pin.name] = pin
        elif keyword in ("OBS", "DENSITY"):
            while tokens.next() != "END":
                pass
        elif keyword == "END":
            tokens.end(name)
            break
        else:
            tokens.fail(f"macro statement {keyword} not handled")
    if size is None:
        tokens.fail(f"macro {name} has no SIZE")

    # Shapes are given in the macro's frame, in which the outline starts at
    # minus the origin.
    block.outline = rectangle(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    return block


def read_pin(tokens, name):
    pin = Pin(name)
    while True:
        keyword = tokens.next()
        if keyword == "DIRECTION":
            pin.direction = tokens.statement()[0]
        elif keyword == "USE":
            pin.use = tokens.statement()[0]
        elif keyword in PIN_SIMPLE or keyword.startswith("ANTENNA"):
            tokens.statement()
        elif keyword == "PORT":
            read_port(tokens, pin)
        elif keyword == "END":
            tokens.end(name)
            break
        else:
            tokens.fail(f"pin statement {keyword} not handled")
    if not pin.shapes:
        tokens.fail(f"pin {name} has no shape")
    return pin


def read_port(tokens, pin):
    layer = None
    while True:
        keyword = tokens.next()
        if keyword == "END":
            return
        words = tokens.statement()
        if keyword == "LAYER":
            layer = words[0]
        elif keyword in ("CLASS", "WIDTH"):
            pass
        elif keyword == "RECT":
            if words[:1] == ["MASK"]:
                words = words[2:]
            if len(words) != 4 or layer is None:
                tokens.fail(f"RECT of pin {pin.name} not understood")
            pin.shapes.append((layer, rectangle(*(tokens.value(word) for word in words))))
        else:
            tokens.fail(f"port statement {keyword} of pin {pin.name} not handled")


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
def table_rows(block):
    rows = [("outline", block.name, "-", "-", "-") + tuple(number(value) for value in block.outline)]
    for pin in block.pins.values():
        for layer, shape in pin.shapes:
            rows.append(("pin", pin.name, pin.direction, pin.use, layer) + tuple(number(value) for value in shape))
    return rows


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"{path}: cannot be read ({error})")
    block = None
    header_seen = False
    for line_number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if tuple(fields) == COLUMNS:
            header_seen = True
            continue
        if len(fields) != len(COLUMNS) or not header_seen:
            raise ReadError(f"{path}:{line_number}: row not understood: {line}")
        record, name, direction, use, layer = fields[:5]
        try:
            shape = rectangle(*(float(field) for field in fields[5:]))
        except ValueError:
            raise ReadError(f"{path}:{line_number}: coordinates not understood: {line}")
        if record == "outline" and block is None:
            block = Block(name)
            block.outline = shape
        elif record == "pin" and block is not None and name and direction and use and layer:
            pin = block.pins.setdefault(name, Pin(name, direction, use))
            if (pin.direction, pin.use) != (direction, use):
                raise ReadError(f"{path}:{line_number}: pin {name} changes its direction or use")
            pin.shapes.append((layer, shape))
        else:
            raise ReadError(f"{path}:{line_number}: row not understood: {line}")
    if block is None:
        raise ReadError(f"{path}: no outline row")
    return block


def main():
    parser = argparse.ArgumentParser(description="Writes the pin and outline table of a block's hand-off LEF.")
    parser.add_argument("--lef", type=Path, required=True, help="hand-off LEF of the block")
    parser.add_argument("--release", required=True, help="release of the hand-off, such as 2.2")
    parser.add_argument("--commit", required=True, help="commit of that release")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        block = read_lef(arguments.lef)
    except ReadError as error:
        print(f"pin table: {error}", file=sys.stderr)
        return 1
    supplies = [pin for pin in block.pins.values() if pin.supply]
    if not block.pins or not supplies:
        print(f"pin table: {arguments.lef}: {len(block.pins)} pins, {len(supplies)} supply pins", file=sys.stderr)
        return 1

    digest = hashlib.sha256(arguments.lef.read_bytes()).hexdigest()
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/pin_table.py"] + sys.argv[1:])
    rows = table_rows(block)
    width = block.outline[2] - block.outline[0]
    height = block.outline[3] - block.outline[1]
    header = [
        "# " + "-" * 76,
        f"# {arguments.out.name}  Pins and outline of release {arguments.release}",
        "# " + "-" * 76,
        "# Generated by scripts/pin_table.py, not to be edited by hand. Written with",
        f"#   {command}",
        f"# from the hand-off LEF of release {arguments.release} (commit {arguments.commit}, make handoff),",
        f"# {arguments.lef.name}, sha256 {digest}.",
        f"# Block {block.name}, outline {number(width)} x {number(height)} um, {len(block.pins)} pins "
        f"({len(block.pins) - len(supplies)} signal, {len(supplies)} supply), {len(rows) - 1} shapes.",
        "# Rectangles in um, x1 y1 x2 y2. The met5 shapes of the supply pins are the met5 grid.",
        "\t".join(COLUMNS),
    ]
    arguments.out.write_text("\n".join(header + ["\t".join(row) for row in rows]) + "\n")
    print(f"pin table: {len(block.pins)} pins, {len(rows) - 1} shapes, outline {number(width)} x {number(height)} um "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
