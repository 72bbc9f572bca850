#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_handoff.py  Agreement of the hand-off views
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met5"}
CORNER_NAME = re.compile(r"(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d+)")
SPEED_ORDER = {"ss": 0, "tt": 1, "ff": 2}
SHOWN = 6

# sky130 GDS datatypes of a metal layer
LABEL_DATATYPE = 5
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# sky130 GDS layers of each layer of the technology LEF, and the metals that
# each cut joins. A cut counts as covered where both its metals are.
LEF_LAYERS = {"nwell": [(64, 20), (64, 16)], "pwell": [(64, 44), (122, 16)], "li1": [(67, 20), (67, 16)],
              "mcon": [(67, 44)], "met1": [(68, 20), (68, 16)], "via": [(68, 44)], "met2": [(69, 20), (69, 16)],
              "via2": [(69, 44)], "met3": [(70, 20), (70, 16)], "via3": [(70, 44)], "met4": [(71, 20), (71, 16)],
              "via4": [(71, 44)], "met5": [(72, 20), (72, 16)]}
CUT_METALS = {"mcon": ("li1", "met1"), "via": ("met1", "met2"), "via2": ("met2", "met3"),
              "via3": ("met3", "met4"), "via4": ("met4", "met5")}


class CannotRead(Exception):
    pass


def bits(name, high, low):
    if high is None:
        return [name]
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(high, low - step, -step)]


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


# ---------------------------------------------------------------------------
# RTL
# ---------------------------------------------------------------------------
RTL_PORT = re.compile(r"(input|output|inout)?\s*(?:logic|wire|reg|var\s+logic)?\s*"
                      r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)")


def read_rtl(path, top):
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\)\s*;", text, re.S)
    if not header:
        raise CannotRead(f"no module {top} with a port list")
    body = header.group(1).strip()
    if body.startswith("#"):
        depth = 0
        for at, char in enumerate(body):
            depth += {"(": 1, ")": -1}.get(char, 0)
            if char == ")" and depth == 0:
                body = body[at + 1:].strip()
                break
        else:
            raise CannotRead("unbalanced parameter list")
    if not body.startswith("("):
        raise CannotRead("no ANSI port list")
    ports = {}
    direction, high, low = None, None, None
    for item in body[1:].split(","):
        item = item.strip()
        match = RTL_PORT.fullmatch(item)
        if not match:
            raise CannotRead(f"unparsed port declaration '{item}'")
        if match[1]:
            direction = match[1]
            high, low = (int(match[2]), int(match[3])) if match[2] else (None, None)
        elif direction is None:
            raise CannotRead(f"port '{item}' has no direction")
        for bit in bits(match[4], high, low):
            ports[bit] = direction
    if not ports:
        raise CannotRead("empty port list")
    return ports


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
NETLIST_PORT = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                          r"([A-Za-z_]\w*)\s*;\s*")
NETLIST_INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")


def read_netlist(path, top):
    ports, masters, modules = {}, Counter(), []
    ended = False
    with path.open(errors="replace") as netlist:
        for number, line in enumerate(netlist, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                modules.append(words[1].split("(")[0])
            elif words[0] == "endmodule":
                ended = True
            elif words[0] in ("input", "output", "inout"):
                match = NETLIST_PORT.fullmatch(line)
                if not match:
                    raise CannotRead(f"line {number}: unparsed port declaration '{line.strip()}'")
                high, low = (int(match[2]), int(match[3])) if match[2] else (None, None)
                for bit in bits(match[4], high, low):
                    ports[bit] = match[1]
            elif match := NETLIST_INSTANCE.match(line):
                if match[1] not in ("wire", "assign", "module"):
                    masters[match[1]] += 1
    if modules != [top]:
        raise CannotRead(f"modules {modules or 'none'}, expected {top} alone")
    if not ended:
        raise CannotRead("no endmodule")
    return ports, masters


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO", "FOREIGN",
                  "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT",
                  "LAYER", "RECT", "POLYGON", "VIA", "OBS", "PROPERTY", "ANTENNAMODEL", "ANTENNAGATEAREA",
                  "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                  "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


def read_lef(path, top):
    lef = {"macro": None, "class": None, "size": None, "pins": {}, "obstructions": set(), "obstruction_rects": {}}
    pin, section, layer = None, None, None
    with path.open(errors="replace") as text:
        for number, line in enumerate(text, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword not in LEF_STATEMENTS:
                raise CannotRead(f"line {number}: unparsed line '{line.strip()}'")
            if keyword == "MACRO":
                if lef["macro"] is not None:
                    raise CannotRead(f"line {number}: a second macro {words[1]}")
                lef["macro"] = words[1]
            elif keyword == "CLASS" and section is None:
                lef["class"] = words[1]
            elif keyword == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "layers": set(), "rects": {}}
                lef["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "LAYER" and section == "pin":
                pin["layers"].add(words[1])
                layer = words[1]
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER" and section == "obs":
                lef["obstructions"].add(words[1])
                layer = words[1]
            elif keyword == "RECT" and section in ("pin", "obs"):
                if layer is None or len(words) < 5:
                    raise CannotRead(f"line {number}: a rectangle without a layer or corners")
                rect = tuple(float(value) for value in words[1:5])
                owner = pin["rects"] if section == "pin" else lef["obstruction_rects"]
                owner.setdefault(layer, []).append(rect)
            elif keyword == "POLYGON" and section in ("pin", "obs"):
                raise CannotRead(f"line {number}: polygons are not read, only rectangles")
            elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] in lef["pins"]:
                section = None
            elif keyword == "END" and section == "obs" and len(words) == 1:
                section = None
    if lef["macro"] != top:
        raise CannotRead(f"macro {lef['macro']}, expected {top}")
    return lef


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes, self.groups = {}, []


def liberty_tokens(text):
    tokens, at = [], 0
    while at < len(text):
        match = LIBERTY_TOKEN.match(text, at)
        if not match:
            line = text.count("\n", 0, at) + 1
            raise CannotRead(f"line {line}: unreadable text '{text[at:at + 30]}'")
        token = match.group()
        if token.strip() and not token.startswith(("/*", "\\")):
            tokens.append(token)
        at = match.end()
    return tokens


def parse_liberty(text):
    tokens = liberty_tokens(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise CannotRead(f"expected '{token}' at token {position}, found '{found}'")
        position += 1

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                expect(";")
                group.attributes[name] = " ".join(value).strip('"')
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                expect(")")
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
                    group.attributes.setdefault(name, arguments)
                else:
                    group.attributes.setdefault(name, arguments)
            else:
                found = tokens[position] if position < len(tokens) else "the end"
                raise CannotRead(f"unparsed statement '{name} {found}'")

    root = Group("file", [])
    statements(root)
    if position != len(tokens):
        raise CannotRead(f"unmatched '{tokens[position]}'")
    return root


def walk(group):
    yield group
    for child in group.groups:
        yield from walk(child)


def read_liberty(path, top):
    root = parse_liberty(path.read_text(errors="replace"))
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise CannotRead(f"{len(libraries)} library groups")
    library = libraries[0]
    cells = [group for group in library.groups if group.kind == "cell"]
    if [cell.arguments[0] for cell in cells] != [top]:
        raise CannotRead(f"cells {[cell.arguments[0] for cell in cells]}, expected {top} alone")
    types = {group.arguments[0]: group for group in library.groups if group.kind == "type"}
    ports, timed = {}, set()

    def has_arcs(group):
        return any(child.kind == "timing" for child in group.groups)

    for group in cells[0].groups:
        if group.kind == "pin":
            ports[group.arguments[0]] = group.attributes.get("direction")
            if has_arcs(group):
                timed.add(group.arguments[0])
        elif group.kind == "bus":
            members = [pin for pin in group.groups if pin.kind == "pin"]
            if members:
                for pin in members:
                    ports[pin.arguments[0]] = pin.attributes.get("direction", group.attributes.get("direction"))
                    if has_arcs(pin) or has_arcs(group):
                        timed.add(pin.arguments[0])
            else:
                bus_type = types.get(group.attributes.get("bus_type"))
                if bus_type is None:
                    raise CannotRead(f"bus {group.arguments[0]} has no known bus_type")
                high, low = int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])
                for bit in bits(group.arguments[0], high, low):
                    ports[bit] = group.attributes.get("direction")
                    if has_arcs(group):
                        timed.add(bit)
    delays = []
    for group in walk(cells[0]):
        if group.kind in ("cell_rise", "cell_fall"):
            values = group.attributes.get("values", [])
            delays += [float(value) for row in values for value in row.split(",") if value.strip()]
    try:
        temperature = float(library.attributes["nom_temperature"])
        voltage = float(library.attributes["nom_voltage"])
    except (KeyError, ValueError) as error:
        raise CannotRead(f"no readable nominal conditions ({error})")
    return {"ports": ports, "timed": timed, "temperature": temperature, "voltage": voltage,
            "comment": library.attributes.get("comment", ""), "name": library.arguments[0],
            "largest_delay": max(delays) if delays else None}


# ---------------------------------------------------------------------------
# SPEF
# ---------------------------------------------------------------------------
SPEF_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                 "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*NAME_MAP",
                 "*POWER_NETS", "*GROUND_NETS", "*PORTS", "*D_NET", "*R_NET", "*CONN", "*CAP", "*RES",
                 "*INDUC", "*END", "*P", "*I", "*N", "*C", "*L", "*S", "*D", "*DEFINE", "*PDEFINE"}
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}


def read_spef(path, top):
    spef = {"design": None, "ports": {}, "nets": 0, "capacitance": 0.0}
    names, section = {}, None
    with path.open(errors="replace") as text:
        for number, line in enumerate(text, 1):
            if section == "nets" and not line.startswith("*"):
                continue
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head.startswith("*") and head[1:].isdigit():
                if section == "names":
                    names[head] = words[1]
                continue
            if head.startswith("*"):
                if head not in SPEF_KEYWORDS:
                    raise CannotRead(f"line {number}: unparsed line '{line.strip()}'")
                section = {"*NAME_MAP": "names", "*PORTS": "ports"}.get(head, section)
                if head == "*DESIGN":
                    spef["design"] = words[1].strip('"')
                elif head == "*D_NET":
                    section = "nets"
                    spef["nets"] += 1
                    spef["capacitance"] += float(words[2])
                continue
            if section == "ports":
                if len(words) < 2 or words[1] not in SPEF_DIRECTIONS:
                    raise CannotRead(f"line {number}: unparsed port '{line.strip()}'")
                name = names.get(words[0], words[0]).replace("\\", "")
                spef["ports"][name] = SPEF_DIRECTIONS[words[1]]
            elif section != "nets":
                raise CannotRead(f"line {number}: unparsed line '{line.strip()}'")
    if spef["design"] != top:
        raise CannotRead(f"design {spef['design']}, expected {top}")
    return spef


# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
def read_gds(path, top):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRead(f"no GDS reader: {error}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRead(str(error).splitlines()[0])
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise CannotRead(f"top cells {tops}, expected {top} alone")
    cell = layout.cell(top)
    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
              for index in layout.layer_indexes()}

    # A label must sit on a pin shape and on a drawn one. The DRC deck reads
    # the drawing datatype alone, and the chip's wires can stop short of a pin
    # that has no drawn shape.
    labels, bare = set(), {}
    for (number, datatype), index in layers.items():
        if datatype != LABEL_DATATYPE:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            name = shape.text.string
            labels.add(name)
            spot = shape.text.bbox().enlarged(1)
            for wanted in (PIN_DATATYPE, DRAWING_DATATYPE):
                shapes = layers.get((number, wanted))
                if shapes is None or cell.begin_shapes_rec_touching(shapes, spot).at_end():
                    bare.setdefault(name, []).append(f"{number}/{wanted}")
    box = cell.dbbox()
    return {"labels": labels, "bare": bare, "size": (round(box.width(), 3), round(box.height(), 3)),
            "origin": (round(box.left, 3), round(box.bottom, 3)), "layout": layout, "cell": cell, "layers": layers}


def uncovered_layers(gds, lef):
    """Each LEF layer with shapes in the GDS, and the box of its shapes that
    lie outside the LEF's obstructions and pins on it (None where covered)."""
    import klayout.db as db
    layout, cell = gds["layout"], gds["cell"]

    def rects_region(rects):
        region = db.Region()
        for rect in rects:
            region.insert(db.DBox(*rect).to_itype(layout.dbu))
        return region.merged()

    cover = {}
    for name in LEF_LAYERS:
        rects = list(lef["obstruction_rects"].get(name, []))
        for pin in lef["pins"].values():
            rects += pin["rects"].get(name, [])
        cover[name] = rects_region(rects)
    for cut, (lower, upper) in CUT_METALS.items():
        cover[cut] = cover[cut] | (cover[lower] & cover[upper])

    found = {}
    for name, pairs in LEF_LAYERS.items():
        indexes = [gds["layers"][pair] for pair in pairs if pair in gds["layers"]]
        indexes = [index for index in indexes if not cell.bbox_per_layer(index).empty()]
        if not indexes:
            continue
        # The box alone decides where one obstruction holds the whole layer.
        extent = db.Region()
        for index in indexes:
            extent.insert(cell.bbox_per_layer(index))
        if (extent - cover[name]).is_empty():
            found[name] = None
            continue
        shapes = db.Region()
        for index in indexes:
            shapes.insert(db.Region(cell.begin_shapes_rec(index)))
        outside = shapes - cover[name]
        found[name] = None if outside.is_empty() else outside.bbox().to_dtype(layout.dbu)
    return found


# ---------------------------------------------------------------------------
# SDC
# ---------------------------------------------------------------------------
SDC_PORTS = re.compile(r"get_ports\s+(\{[^}]*\}|[^\s\]]+)")


def sdc_patterns(path):
    patterns = []
    for match in SDC_PORTS.finditer(path.read_text(errors="replace")):
        patterns += match[1].strip("{}").split()
    return patterns


SDC_REFERENCE = re.compile(r"-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")
SDC_SOURCED = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$")
SDC_GRADE = re.compile(r"set\s+(\w+)\s+\$(?:::env\()?CORE_PERIOD")


def sdc_commands(text):
    """Commands without comments, those over several lines joined into one."""
    commands, pending = [], ""
    for line in text.splitlines():
        line = line.strip()
        if not pending and (not line or line.startswith("#")):
            continue
        pending = f"{pending} {line}".strip() if pending else line
        if pending.count("{") <= pending.count("}"):
            commands.append(pending)
            pending = ""
    if pending:
        raise CannotRead(f"unbalanced braces in '{pending[:60]}'")
    return commands


def sdc_differences(path, source, period):
    """The hand-off SDC must say that it is generated, source nothing, and
    hold the mode's own commands, with the grade's core period written as a
    value, the budget variables resolved to a clock and a reference pin and
    the clocks propagated."""
    text = path.read_text(errors="replace")
    found = []
    if "generated" not in " ".join(text.splitlines()[:6]).lower():
        found.append(f"{path.name} does not say in its first lines that it is generated")
    try:
        handoff = sdc_commands(text)
        source_commands = sdc_commands(source.read_text(errors="replace"))
    except CannotRead as error:
        return found + [f"{path.name} or {source.parent.name}/{source.name} cannot be read: {error}"]
    for command in handoff:
        if command.split()[0] == "source":
            found.append(f"{path.name} sources {command.split()[1] if len(command.split()) > 1 else 'a file'}")
        if "CORE_PERIOD" in command or "::env(" in command:
            found.append(f"{path.name} takes its core period from the environment that reads it")
    handoff = [SDC_REFERENCE.sub(r"-clock \1 -reference_pin PIN", command) for command in handoff
               if command.split()[0] not in ("source", "set_propagated_clock")]
    budgets, own, graded = {}, [], False
    for command in source_commands:
        match = SDC_SOURCED.match(command)
        grade = SDC_GRADE.search(command)
        if match:
            budgets[match[1]] = match[2]
        elif command.split()[0] == "if" and grade:
            own.append(f"set {grade[1]} {period}")
            graded = True
        elif command.split()[0] != "source":
            for variable, clock in budgets.items():
                command = command.replace(f"{{*}}${variable}", f"-clock {clock} -reference_pin PIN")
            own.append(command)
    if not graded:
        found.append(f"{source.parent.name}/{source.name} takes no core period from CORE_PERIOD, "
                     f"so {path.name} cannot be held to {period} ns")
    for number, (written, wanted) in enumerate(zip(handoff, own), 1):
        if " ".join(written.split()) != " ".join(wanted.split()):
            found.append(f"{path.name} differs from {source.parent.name}/{source.name} at command {number}: "
                         f"'{written}' against '{wanted}'")
            break
    else:
        if len(handoff) != len(own):
            found.append(f"{path.name} has {len(handoff)} commands, {source.parent.name}/{source.name} "
                         f"{len(own)} once resolved")
    return found


def pattern_matches(pattern, names):
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return any(re.fullmatch(expression, name) for name in names)


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
class Judge:
    def __init__(self):
        self.faults = []
        self.rows = []

    def fault(self, view, message):
        self.faults.append(f"FAULT {view}: {message}")

    def compare_ports(self, view, ports, expected):
        missing = set(expected) - set(ports)
        extra = set(ports) - set(expected)
        turned = {name for name in set(ports) & set(expected) if ports[name] != expected[name]}
        if missing:
            self.fault(view, f"{len(missing)} ports of the RTL missing: {listed(missing)}")
        if extra:
            self.fault(view, f"{len(extra)} ports not in the RTL: {listed(extra)}")
        for name in sorted(turned)[:SHOWN]:
            self.fault(view, f"port {name} is {ports[name]}, the RTL has {expected[name]}")
        if len(turned) > SHOWN:
            self.fault(view, f"{len(turned) - SHOWN} more ports with another direction")


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def present(judge, view, path):
    if not path.is_file():
        judge.fault(view, f"{path.name} is missing")
        return False
    if path.stat().st_size == 0:
        judge.fault(view, f"{path.name} is empty")
        return False
    return True


def corner_conditions(corner):
    match = CORNER_NAME.fullmatch(corner)
    if not match:
        raise SystemExit(f"check_handoff.py: corner name {corner} is not like ss_100C_1v60")
    temperature = -float(match[3]) if match[2] else float(match[3])
    return match[1], temperature, float(f"{match[4]}.{match[5]}")


def check(arguments):
    judge = Judge()
    top, views = arguments.top, arguments.views
    corners = {corner: corner_conditions(corner) for corner in arguments.corners}
    sets = {name: (mode, period) for name, mode, period in arguments.set}
    if len(sets) != len(arguments.set):
        raise SystemExit("check_handoff.py: a constraint set is named twice")
    for model in arguments.model_sets:
        if model not in sets:
            raise SystemExit(f"check_handoff.py: the model set {model} is no --set")

    try:
        expected = read_rtl(arguments.rtl, top)
    except (CannotRead, OSError) as error:
        judge.fault("rtl", f"{arguments.rtl.name}: {error}")
        return judge, 0
    judge.rows.append(("rtl", arguments.rtl.name, len(expected), ""))

    def reader(view, path, read):
        if not present(judge, view, path):
            return None
        try:
            result = read(path, top)
        except (CannotRead, OSError, ValueError, IndexError, KeyError) as error:
            judge.fault(view, f"{path.name}: cannot be read: {error}")
            return None
        return result

    # Abstract
    lef = reader("lef", views / f"{top}.lef", read_lef)
    if lef:
        signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        supply = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        judge.compare_ports("lef", signal, expected)
        judge.rows.append(("lef", f"{top}.lef", len(signal), f"{len(supply)} supply pins"))
        if lef["class"] != "BLOCK":
            judge.fault("lef", f"macro class {lef['class']}, expected BLOCK")
        for name, pin in sorted(signal.items()):
            off = lef["pins"][name]["layers"] - SIGNAL_LAYERS
            if off or not lef["pins"][name]["layers"]:
                judge.fault("lef", f"signal pin {name} on {listed(off) or 'no layer'}")
        uses = {pin["use"] for pin in supply.values()}
        if uses != {"POWER", "GROUND"}:
            judge.fault("lef", f"supply pins {listed(supply) or 'none'}, expected power and ground")
        for name, pin in sorted(supply.items()):
            if pin["layers"] != SUPPLY_LAYERS:
                judge.fault("lef", f"supply pin {name} on {listed(pin['layers']) or 'no layer'}, expected met5 only")
        # An obstruction over a supply pin would stop the chip's grid from
        # joining it.
        for name, pin in sorted(supply.items()):
            for layer, rects in pin["rects"].items():
                for obstruction in lef["obstruction_rects"].get(layer, []):
                    if any(overlap(obstruction, rect) for rect in rects):
                        judge.fault("lef", f"obstruction on {layer} covers the supply pin {name}")
                        break

    # Layout
    gds = reader("gds", views / f"{top}.gds", read_gds)
    if gds:
        judge.rows.append(("gds", f"{top}.gds", len(gds["labels"] & set(expected)),
                           f"{gds['size'][0]:g} x {gds['size'][1]:g} um"))
        missing = set(expected) - gds["labels"]
        if missing:
            judge.fault("gds", f"{len(missing)} ports without a label: {listed(missing)}")
        for name, layers in sorted(gds["bare"].items()):
            judge.fault("gds", f"label {name} has no shape on {', '.join(layers)}")
        if lef:
            supply_names = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
            if supply_names - gds["labels"]:
                judge.fault("gds", f"supply pins without a label: {listed(supply_names - gds['labels'])}")
            if lef["size"] and (gds["size"] != lef["size"] or gds["origin"] != (0.0, 0.0)):
                judge.fault("gds", f"extent {gds['size']} at {gds['origin']}, the LEF has {lef['size']} at (0, 0)")

            # Every layer that the block draws on must be obstructed, or be a
            # pin, wherever it carries shapes.
            try:
                layers = uncovered_layers(gds, lef)
            except (RuntimeError, KeyError, ValueError) as error:
                judge.fault("lef", f"cannot compare the obstructions with the GDS: {error}")
                layers = {}
            if not layers:
                judge.fault("lef", "no layer of the technology LEF carries shapes in the GDS")
            for name, box in layers.items():
                if box is not None:
                    judge.fault("lef", f"{name} carries shapes of the GDS outside the obstructions and pins, "
                                f"within ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um")
            judge.rows.append(("lef layers", f"{top}.lef", len(layers),
                               f"covered over the GDS: {', '.join(name for name in layers if layers[name] is None)}"))

    # Netlist
    netlist = reader("netlist", views / f"{top}.v", read_netlist)
    if netlist:
        ports, masters = netlist
        judge.compare_ports("netlist", ports, expected)
        judge.rows.append(("netlist", f"{top}.v", len(ports), f"{sum(masters.values())} instances"))
        physical = {name: masters[name] for name in arguments.physical_cells if masters[name]}
        if physical:
            judge.fault("netlist", "physical cells left in: "
                        + ", ".join(f"{count} {name}" for name, count in sorted(physical.items())))
        if not masters:
            judge.fault("netlist", "no cell instances")

    # Timing views and parasitics
    largest, capacitance = {model: {} for model in arguments.model_sets}, {}
    for corner, (speed, temperature, voltage) in corners.items():
        for model in arguments.model_sets:
            mode = sets[model][0]
            view = f"liberty {model} {corner}"
            name = f"{top}_{model}_{corner}.lib"
            liberty = reader(view, views / name, read_liberty)
            if not liberty:
                continue
            judge.compare_ports(view, liberty["ports"], expected)
            judge.rows.append((view, name, len(liberty["ports"]),
                               f"largest delay {liberty['largest_delay'] or 0:.3f} ns, {len(liberty['timed'])} ports timed"))
            if liberty["name"] != f"{top}_{model}_{corner}":
                judge.fault(view, f"library {liberty['name']}, expected {top}_{model}_{corner}")
            if (liberty["temperature"], liberty["voltage"]) != (temperature, voltage):
                judge.fault(view, f"nominal {liberty['temperature']:g} C and {liberty['voltage']:g} V, "
                            f"the corner is {temperature:g} C and {voltage:g} V")
            if "estimate" not in liberty["comment"]:
                judge.fault(view, "no note that the SRAM figures are estimates")
            if mode == "shift":
                for port in arguments.shift_ports:
                    bits_of_port = [name for name in expected if name == port or name.startswith(f"{port}[")]
                    if not bits_of_port:
                        judge.fault(view, f"no port {port} in the RTL to time in shift mode")
                    untimed = [name for name in bits_of_port if name not in liberty["timed"]]
                    if untimed:
                        judge.fault(view, f"no arcs on {listed(untimed)}")
            if liberty["largest_delay"] is None:
                judge.fault(view, "no delay arcs")
            else:
                largest[model][corner] = liberty["largest_delay"]
        view = f"spef {corner}"
        spef = reader(view, views / f"{top}_{corner}.spef", read_spef)
        if spef:
            judge.compare_ports(view, spef["ports"], expected)
            judge.rows.append((view, f"{top}_{corner}.spef", len(spef["ports"]),
                               f"{spef['nets']} nets, {spef['capacitance']:.1f} pF"))
            if not spef["nets"]:
                judge.fault(view, "no nets")
            else:
                capacitance[corner] = spef["capacitance"]

    # Slower corners must read slower and heavier. Equal delays are what a
    # session with several corners loaded writes.
    compared = [(largest[model], "largest cell delay", f"liberty {model}") for model in arguments.model_sets]
    for figures, what, view in compared + [(capacitance, "total capacitance", "spef")]:
        ranked = sorted(figures, key=lambda corner: SPEED_ORDER[corners[corner][0]])
        for slower, faster in zip(ranked, ranked[1:]):
            if not figures[slower] > figures[faster]:
                judge.fault(view, f"{what} {figures[faster]:.4g} at {faster} is not below "
                            f"{figures[slower]:.4g} at {slower}")

    # Constraints
    names = set(expected) | {name.split("[")[0] for name in expected}
    for name, (mode, period) in sets.items():
        view = f"sdc {name}"
        path = views / f"{name}.sdc"
        if not present(judge, view, path):
            continue
        source = arguments.constraints / f"{mode}.sdc"
        if not source.is_file():
            judge.fault(view, f"no {source.parent.name}/{source.name} to compare with")
        else:
            for message in sdc_differences(path, source, period):
                judge.fault(view, message)
        patterns = sdc_patterns(path)
        unknown = [pattern for pattern in patterns if not pattern_matches(pattern, names)]
        if unknown:
            judge.fault(view, f"get_ports names no port for {listed(set(unknown))}")
        judge.rows.append((view, path.name, len(expected),
                           f"mode {mode}, core period {period} ns, {len(patterns)} port names"))
    return judge, len(expected)


def main():
    parser = argparse.ArgumentParser(description="Checks that the hand-off views exist and agree on the ports.")
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--rtl", type=Path, required=True, help="RTL file of the top module")
    parser.add_argument("--constraints", type=Path, required=True, help="folder of the mode SDC files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--set", nargs=3, action="append", required=True, metavar=("NAME", "MODE", "PERIOD"),
                        help="constraint set: NAME.sdc is the mode's SDC at the core period PERIOD in ns")
    parser.add_argument("--model-sets", nargs="+", required=True, help="constraint sets that have models")
    parser.add_argument("--physical-cells", nargs="+", required=True, help="tap and fill cells")
    parser.add_argument("--shift-ports", nargs="+", default=[], help="ports that every shift model must time")
    arguments = parser.parse_args()

    judge, port_count = check(arguments)
    print(f"{'view':<27} {'file':<36} {'ports':>6}  figures")
    for view, name, count, figures in judge.rows:
        print(f"{view:<27} {name:<36} {count:>6}  {figures}")
    for fault in judge.faults:
        print(fault)
    if judge.faults:
        print(f"HANDOFF CHECK FAILED: {len(judge.faults)} faults")
        return 1
    print(f"HANDOFF CHECK PASS: {len(judge.rows) - 1} views agree on {port_count} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
