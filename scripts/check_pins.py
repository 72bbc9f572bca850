#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_pins.py  Pins and outline of a layout against a table
# ---------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

from pin_table import TOKEN, Block, Pin, ReadError, number, read_lef, read_table, rectangle

TOLERANCE = 0.005
GRID_LAYER = "met5"
SHOWN = 20

DEF_SIMPLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "ROW", "TRACKS", "GCELLGRID",
              "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}
DEF_SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINPROPERTIES",
               "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS"}
NET_OPTIONS = {"USE", "SOURCE", "VOLTAGE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "WEIGHT", "ESTCAP", "PROPERTY"}

# Point (x, y) of a shape placed in orientation, about the placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
class Layout:
    def __init__(self):
        self.block = None
        self.units = None
        self.outline = None
        self.declared_pins = None
        self.pin_nets = {}
        self.grid = {}


class Statement:
    def __init__(self, path, line, words):
        self.path = path
        self.line = line
        self.words = words
        self.position = 0

    def fail(self, message):
        raise ReadError(f"{self.path}:{self.line}: {message}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.words[index] if index < len(self.words) else ";"

    def next(self):
        word = self.peek()
        if word == ";":
            self.fail(f"statement {self.words[0]} {self.words[1] if len(self.words) > 1 else ''} ends early")
        self.position += 1
        return word

    def integer(self):
        word = self.next()
        try:
            return int(word)
        except ValueError:
            self.fail(f"integer expected, found {word}")

    def point(self, last=None):
        if self.next() != "(":
            self.fail("point expected")
        values = []
        while self.peek() != ")":
            word = self.next()
            if word == "*" and last is not None and len(values) < 2:
                values.append(last[len(values)])
            else:
                try:
                    values.append(int(word))
                except ValueError:
                    self.fail(f"coordinate expected, found {word}")
        self.next()
        if len(values) not in (2, 3):
            self.fail("point with two coordinates expected")
        return values

    def skip_option(self):
        while self.peek() not in ("+", ";"):
            self.position += 1


def read_def(path):
    layout = Layout()
    section = skipped = None
    words, start, ending = [], 0, False
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"{path}: cannot be read ({error})")
    with handle:
        try:
            for line_number, line in enumerate(handle, 1):
                text = line.strip()
                if skipped:
                    if text.startswith("END ") and text.split()[1:2] == [skipped]:
                        skipped = None
                    continue
                if not text or text.startswith("#"):
                    continue
                for token in TOKEN.findall(text):
                    if ending:
                        if token != (section or "DESIGN"):
                            raise ReadError(f"{path}:{line_number}: END {token} not expected here")
                        if section is None:
                            return finish(layout, path)
                        if section == "PINS" and len(layout.block.pins) != layout.declared_pins:
                            raise ReadError(f"{path}:{line_number}: PINS declares {layout.declared_pins} pins, "
                                            f"{len(layout.block.pins)} were read")
                        section, ending = None, False
                        continue
                    if not words and token == "END":
                        ending = True
                        continue
                    if not words:
                        start = line_number
                    words.append(token)
                    if token != ";":
                        continue
                    statement = Statement(path, start, words)
                    words = []
                    if section == "PINS":
                        read_def_pin(statement, layout)
                    elif section == "SPECIALNETS":
                        read_special_net(statement, layout)
                    else:
                        keyword = statement.words[0]
                        if keyword in ("PINS", "SPECIALNETS"):
                            section = keyword
                            if keyword == "PINS":
                                statement.next()
                                layout.declared_pins = statement.integer()
                                if layout.block is None:
                                    statement.fail("PINS before DESIGN")
                        elif keyword in DEF_SKIPPED:
                            skipped = keyword
                            break
                        else:
                            read_def_statement(statement, layout)
        except UnicodeDecodeError as error:
            raise ReadError(f"{path}: cannot be read ({error})")
    raise ReadError(f"{path}: ends before END DESIGN")


def read_def_statement(statement, layout):
    keyword = statement.next()
    if keyword in DEF_SIMPLE:
        return
    if keyword == "DESIGN":
        layout.block = Block(statement.next())
    elif keyword == "UNITS":
        if [statement.next(), statement.next()] != ["DISTANCE", "MICRONS"]:
            statement.fail("UNITS DISTANCE MICRONS expected")
        layout.units = statement.integer()
    elif keyword == "DIEAREA":
        points = []
        while statement.peek() == "(":
            points.append(statement.point())
        xs = sorted({point[0] for point in points})
        ys = sorted({point[1] for point in points})
        if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
            statement.fail("DIEAREA is not a rectangle")
        layout.outline = (xs[0], ys[0], xs[1], ys[1])
    else:
        statement.fail(f"statement {keyword} not handled")


def read_def_pin(statement, layout):
    if statement.next() != "-":
        statement.fail("pin expected")
    pin = Pin(statement.next())
    ports, port = [], None
    while statement.peek() == "+":
        statement.next()
        key = statement.next()
        if key == "NET":
            layout.pin_nets[pin.name] = statement.next()
        elif key == "DIRECTION":
            pin.direction = statement.next()
        elif key == "USE":
            pin.use = statement.next()
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            layer = statement.next()
            while statement.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                statement.next()
                statement.next()
            first, second = statement.point(), statement.point()
            port["shapes"].append((layer, first[:2] + second[:2]))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            port["place"] = (statement.point(), statement.next())
        elif key in ("SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or key.startswith("ANTENNA"):
            statement.skip_option()
        else:
            statement.fail(f"option {key} of pin {pin.name} not handled")
    if statement.peek() != ";":
        statement.fail(f"pin {pin.name}: {statement.peek()} not understood")

    for port in ports:
        if port["place"] is None:
            statement.fail(f"pin {pin.name} has a port without a placement")
        (x, y, *_), orientation = port["place"]
        if orientation not in ORIENTATIONS:
            statement.fail(f"pin {pin.name}: orientation {orientation} not understood")
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            first, second = turn(x1, y1), turn(x2, y2)
            shape = rectangle(first[0] + x, first[1] + y, second[0] + x, second[1] + y)
            pin.shapes.append((layer, shape))
    if layout.block is None or pin.name in layout.block.pins:
        statement.fail(f"pin {pin.name} outside a design or defined twice")
    layout.block.pins[pin.name] = pin


# Special wires end flush at their points unless a point carries an
# extension, as the router writes the met5 stripes.
def read_special_net(statement, layout):
    if statement.next() != "-":
        statement.fail("special net expected")
    net = statement.next()
    shapes = layout.grid.setdefault(net, [])
    while statement.peek() == "(":
        while statement.next() != ")":
            pass
    while statement.peek() == "+":
        statement.next()
        key = statement.next()
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if key == "SHIELD":
                statement.next()
            read_special_wiring(statement, shapes)
        elif key == "RECT":
            layer = statement.next()
            if statement.peek() == "+" and statement.peek(1) == "MASK":
                statement.position += 3
            first, second = statement.point(), statement.point()
            if layer == GRID_LAYER:
                shapes.append(rectangle(*first[:2], *second[:2]))
        elif key == "POLYGON":
            if statement.peek() == GRID_LAYER:
                statement.fail(f"special net {net}: polygon on {GRID_LAYER} not handled")
            statement.next()
            while statement.peek() == "(" or (statement.peek() == "+" and statement.peek(1) == "MASK"):
                if statement.peek() == "(":
                    statement.point()
                else:
                    statement.position += 3
        elif key == "VIA" or key in NET_OPTIONS:
            statement.skip_option()
        else:
            statement.fail(f"option {key} of special net {net} not handled")
    if statement.peek() != ";":
        statement.fail(f"special net {net}: {statement.peek()} not understood")


def read_special_wiring(statement, shapes):
    while True:
        layer = statement.next()
        width = statement.integer()
        while statement.peek() == "+" and statement.peek(1) in ("SHAPE", "STYLE", "MASK"):
            if statement.peek(1) == "STYLE" and layer == GRID_LAYER:
                statement.fail(f"wire style on {GRID_LAYER} not handled")
            statement.position += 3
        points, after_via = [], False
        while statement.peek() not in ("+", "NEW", ";"):
            word = statement.peek()
            if word == "(":
                if after_via:
                    statement.fail("wiring that goes on past a via is not handled")
                points.append(statement.point(points[-1] if points else None))
            elif word == "MASK":
                statement.position += 2
            elif word == "DO":
                statement.position += 7
            else:
                statement.next()
                after_via = True
        if layer == GRID_LAYER:
            for start, end in zip(points, points[1:]):
                shapes.append(segment(statement, start, end, width))
        if statement.peek() != "NEW":
            return
        statement.next()


def segment(statement, start, end, width):
    half = width / 2
    (x1, y1), (x2, y2) = start[:2], end[:2]
    extension = {tuple(start[:2]): start[2] if len(start) > 2 else 0, tuple(end[:2]): end[2] if len(end) > 2 else 0}
    if y1 == y2 and x1 != x2:
        low, high = min(x1, x2), max(x1, x2)
        return (low - extension[(low, y1)], y1 - half, high + extension[(high, y1)], y1 + half)
    if x1 == x2 and y1 != y2:
        low, high = min(y1, y2), max(y1, y2)
        return (x1 - half, low - extension[(x1, low)], x1 + half, high + extension[(x1, high)])
    statement.fail(f"{GRID_LAYER} wire from {start} to {end} is not a straight segment")


def merge(shapes):
    shapes = sorted(set(shapes))
    merged = True
    while merged:
        merged = False
        for first in range(len(shapes)):
            for second in range(first + 1, len(shapes)):
                a, b = shapes[first], shapes[second]
                along_x = (a[1], a[3]) == (b[1], b[3]) and a[0] <= b[2] and b[0] <= a[2]
                along_y = (a[0], a[2]) == (b[0], b[2]) and a[1] <= b[3] and b[1] <= a[3]
                if along_x or along_y:
                    shapes[first] = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))
                    del shapes[second]
                    merged = True
                    break
            if merged:
                break
    return shapes


def finish(layout, path):
    if layout.block is None or layout.units is None or layout.outline is None:
        raise ReadError(f"{path}: DESIGN, UNITS or DIEAREA missing")
    scale = 1.0 / layout.units
    block = layout.block
    block.outline = tuple(value * scale for value in layout.outline)
    for pin in block.pins.values():
        pin.shapes = [(layer, tuple(value * scale for value in shape)) for layer, shape in pin.shapes]
    layout.grid = {net: [tuple(value * scale for value in shape) for shape in merge(shapes)]
                   for net, shapes in layout.grid.items()}
    return layout


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def close(first, second):
    return all(abs(a - b) <= TOLERANCE + 1e-9 for a, b in zip(first, second))


def shown(shape):
    return " ".join(number(value) for value in shape)


def compare_shapes(subject, expected, found, other_side):
    expected, found = list(expected), list(found)
    for item in list(expected):
        match = next((candidate for candidate in found if candidate[0] == item[0] and close(candidate[1], item[1])),
                     None)
        if match:
            expected.remove(item)
            found.remove(match)
    differences = []
    paired = len(expected) == len(found)
    for layer, shape in expected:
        size = (shape[2] - shape[0], shape[3] - shape[1])
        moved = next((candidate for candidate in found if candidate[0] == layer
                      and close((candidate[1][2] - candidate[1][0], candidate[1][3] - candidate[1][1]), size)), None)
        if moved and paired:
            found.remove(moved)
            offset = (moved[1][0] - shape[0], moved[1][1] - shape[1])
            differences.append(f"{subject}: {layer} {shown(shape)} moved to {shown(moved[1])} "
                               f"(by {shown(offset)} um)")
        else:
            differences.append(f"{subject}: {layer} {shown(shape)} in the table only")
    for layer, shape in found:
        differences.append(f"{subject}: {layer} {shown(shape)} in {other_side} only")
    return differences


def compare(table, block, grid, pin_nets):
    differences = []
    if table.name != block.name:
        differences.append(f"block: {table.name} in the table, {block.name} in the layout")
    if not close(table.outline, block.outline):
        differences.append(f"outline: {shown(table.outline)} in the table, {shown(block.outline)} in the layout")
    for name, pin in table.pins.items():
        other = block.pins.get(name)
        if other is None:
            differences.append(f"pin {name}: in the table only")
            continue
        for field in ("direction", "use"):
            if getattr(pin, field) != getattr(other, field):
                differences.append(f"pin {name}: {field} {getattr(pin, field)} in the table, "
                                   f"{getattr(other, field) or 'none'} in the layout")
        differences += compare_shapes(f"pin {name}", pin.shapes, other.shapes, "the layout")
        if grid is not None and pin.supply:
            net = pin_nets.get(name, name)
            stripes = [(GRID_LAYER, shape) for shape in grid.get(net, [])]
            expected = [shape for shape in pin.shapes if shape[0] == GRID_LAYER]
            differences += compare_shapes(f"{GRID_LAYER} grid {name}", expected, stripes, "the special wiring")
    for name in block.pins:
        if name not in table.pins:
            differences.append(f"pin {name}: in the layout only")
    return differences


def figures(block):
    supplies = sum(pin.supply for pin in block.pins.values())
    shapes = sum(len(pin.shapes) for pin in block.pins.values())
    width, height = block.outline[2] - block.outline[0], block.outline[3] - block.outline[1]
    return (f"{block.name}, {len(block.pins)} pins ({len(block.pins) - supplies} signal, {supplies} supply), "
            f"{shapes} shapes, outline {number(width)} x {number(height)} um")


def check(arguments):
    table = read_table(arguments.table)
    if arguments.lef:
        block, grid, pin_nets, source = read_lef(arguments.lef), None, {}, arguments.lef
    else:
        layout = read_def(arguments.def_file)
        block, grid, pin_nets, source = layout.block, layout.grid, layout.pin_nets, arguments.def_file
    print(f"table   {arguments.table}: {figures(table)}")
    print(f"layout  {source}: {figures(block)}")
    if grid is not None:
        stripes = ", ".join(f"{net} {len(shapes)}" for net, shapes in sorted(grid.items()))
        print(f"{GRID_LAYER} grid in the special wiring: {stripes or 'none'}")
    if not table.pins or not block.pins:
        print("no pins to compare")
        return False
    differences = compare(table, block, grid, pin_nets)
    for line in differences[:SHOWN]:
        print(line)
    if len(differences) > SHOWN:
        print(f"... and {len(differences) - SHOWN} more")
    print(f"{len(differences)} difference{'' if len(differences) == 1 else 's'}")
    return not differences


def main():
    parser = argparse.ArgumentParser(description="Compares a layout's pins and outline with a pin table.")
    parser.add_argument("--table", type=Path, required=True, help="pin table written by pin_table.py")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", type=Path, help="DEF of the layout")
    source.add_argument("--lef", type=Path, help="hand-off LEF of the layout")
    arguments = parser.parse_args()
    try:
        passed = check(arguments)
    except ReadError as error:
        print(f"error: {error}")
        passed = False
    except Exception as error:
        print(f"error: the check stopped: {type(error).__name__}: {error}")
        passed = False
    print("PIN CHECK PASS" if passed else "PIN CHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
