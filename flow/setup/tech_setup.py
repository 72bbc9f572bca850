#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tech_setup.py  Technology set-up generated from the installed kit
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Kit, corners and cell families
# ---------------------------------------------------------------------------

PDK      = "sky130A"
LIBRARY  = "sky130_fd_sc_hd"
PLATFORM = "sky130hd"

# flow corner, Liberty corner, extraction rules
CORNERS = [
    ("slow",    "ss_100C_1v60", "max"),
    ("typical", "tt_025C_1v80", "nom"),
    ("fast",    "ff_n40C_1v95", "min"),
]

# The clock delay buffers share the footprint of buf_*, so a resize that
# keeps footprints can turn a port or repair buffer into one of them.
DONT_USE_FAMILIES = [
    ("delay",     ["dlygate*", "dlymetal*", "clkdlybuf*"]),
    ("probe",     ["probe*"]),
    ("low-power", ["lpflow_*"]),
]

CLOCK_BUFFERS   = "clkbuf_*"
CLOCK_INVERTERS = "clkinv_*"

# ---------------------------------------------------------------------------
# Layers and wire model
# ---------------------------------------------------------------------------

RC_LAYERS     = ["met1", "met2", "met3", "met4", "met5"]
CUT_LAYERS    = ["mcon", "via", "via2", "via3", "via4"]
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
CLOCK_LAYERS  = ["met3", "met4"]

# Chance of a neighbour on the next track, per side, and share of each
# routing layer that is covered by wires. Both are effective values of the
# model, not measured track use (Technology set-up, section 3.2). The
# coverage was 0.5 up to release 2.2; 0.35 serves the sparser 90 MHz layout
# and centres the two corners' capacitance errors (section 3.4).
TRACK_OCCUPANCY = 0.5
LAYER_COVERAGE  = 0.35

# ---------------------------------------------------------------------------
# Setup margins (ns)
# ---------------------------------------------------------------------------

SETUP_MARGINS = [
    ("place", 0.60),
    ("cts",   0.35),
    ("grt",   0.20),
]

# Hold margin (ns) of the last hold repair, on the routed layout after the
# clock tree's last change, with each corner extracted as sign-off does
HOLD_MARGINS = [
    ("route", 0.05),
]


class SetupError(Exception):
    pass


def fail_unless(condition, message):
    if not condition:
        raise SetupError(message)


def read_text(path):
    fail_unless(path.is_file(), f"missing file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as stream:
            return stream.read()
    return path.read_text(errors="replace")


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def read_liberty(path):
    """Cells with their area, footprint and pins (direction, function)."""
    cells = {}
    units = {}
    depth = 0
    cell = pin = None
    for line in read_text(path).splitlines():
        text = line.strip()
        if depth == 1:
            if match := re.match(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(\w+)"?\s*\)', text):
                units["capacitance"] = (float(match[1]), match[2].lower())
            elif match := re.match(r'pulling_resistance_unit\s*:\s*"([\d.]*)\s*(\w+)"', text):
                units["resistance"] = (float(match[1] or 1), match[2].lower())
            elif match := re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
                cell = cells.setdefault(match[1], {"pins": {}, "footprint": "", "area": 0.0})
        elif depth == 2 and cell is not None:
            if match := re.match(r'area\s*:\s*([\d.eE+-]+)', text):
                cell["area"] = float(match[1])
            elif match := re.match(r'cell_footprint\s*:\s*"?([\w$]+)"?', text):
                cell["footprint"] = match[1]
            elif match := re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
                pin = cell["pins"].setdefault(match[1], {"direction": "", "function": None})
        elif depth == 3 and pin is not None:
            if match := re.match(r'direction\s*:\s*"?(\w+)"?', text):
                pin["direction"] = match[1]
            elif match := re.match(r'function\s*:\s*"([^"]*)"', text):
                pin["function"] = match[1].strip()
        depth += line.count("{") - line.count("}")
        if depth <= 2:
            pin = None
        if depth <= 1:
            cell = None
    fail_unless(cells, f"no cell found in {path}")
    fail_unless(set(units) == {"capacitance", "resistance"}, f"no capacitance or resistance unit in {path}")
    return cells, units


def check_units(units, path):
    """The rules and the set-up's files are in kohm and pF, as the kit's Liberty."""
    fail_unless(units["resistance"] == (1.0, "kohm") and units["capacitance"] == (1.0, "pf"),
                f"{path} is not in kohm and pF")


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_cell_lef(path):
    """Macros with their class, size and supply pins."""
    macros = {}
    macro = pin = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = macros.setdefault(words[1], {"class": "", "width": 0.0, "supplies": {}})
        elif macro is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] in macros:
            macro = None
        elif words[0] == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif words[0] == "SIZE":
            macro["width"] = float(words[1])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            macro["supplies"][pin] = words[1]
    fail_unless(macros, f"no macro found in {path}")
    return macros


def read_tech_lef(path):
    """Layers in stack order with type, direction, pitch, width and resistance."""
    layers = []
    layer = None
    for line in read_text(path).splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = {"name": words[1], "type": "", "direction": "", "pitch": [], "width": None, "resistance": None}
        elif layer is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == layer["name"]:
            layers.append(layer)
            layer = None
        elif words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "DIRECTION":
            layer["direction"] = words[1]
        elif words[0] == "PITCH":
            layer["pitch"] = [float(value) for value in words[1:]]
        elif words[0] == "WIDTH" and len(words) == 2:
            layer["width"] = float(words[1])
        elif words[0] == "RESISTANCE" and len(words) == 2:
            layer["resistance"] = float(words[1])
    fail_unless(layers, f"no layer found in {path}")
    return layers


def track_spacing(layer):
    """Edge-to-edge spacing of wires on neighbouring tracks."""
    fail_unless(layer["pitch"] and layer["width"], f"layer {layer['name']} has no pitch or width")
    pitch = layer["pitch"][0]
    if len(layer["pitch"]) == 2 and layer["direction"] == "HORIZONTAL":
        pitch = layer["pitch"][1]
    return pitch - layer["width"]


# ---------------------------------------------------------------------------
# Extraction rules
# ---------------------------------------------------------------------------

def read_rules(path):
    """Tables keyed (metal, kind, below, above); rows of (spacing, coupling, fringe, resistance)."""
    tables = {}
    widths = {}
    key = rows = None
    layer_count = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LayerCount":
            layer_count = int(words[1])
        elif words[0] == "Metal" and len(words) >= 3:
            metal, kind, rest = int(words[1]), words[2], words[3:]
            key = None
            if kind == "OVER" and len(rest) == 3 and rest[1] == "UNDER":
                key = (metal, "OVERUNDER", int(rest[0]), int(rest[2]))
            elif kind in ("RESOVER", "OVER") and len(rest) == 1:
                key = (metal, kind, int(rest[0]), None)
            elif kind == "UNDER" and len(rest) == 1:
                key = (metal, kind, 0, int(rest[0]))
        elif words[0] == "DIST":
            rows = []
            if key is not None:
                widths.setdefault(key[0], float(words[-1]))
        elif words[:2] == ["END", "DIST"]:
            if key is not None and rows:
                tables[key] = rows
            rows = None
        elif rows is not None:
            try:
                rows.append(tuple(float(value) for value in words))
            except ValueError:
                raise SetupError(f"{path}: unreadable table line '{line.strip()}'") from None
    fail_unless(layer_count and tables, f"no extraction tables in {path}")
    return layer_count, widths, tables


def interpolate(rows, spacing):
    """Coupling and fringe per side at a spacing; past the table the wire is alone."""
    coupled = [row for row in rows if row[1] > 0]
    alone = rows[-1][2]
    if not coupled:
        return 0.0, alone
    if spacing <= coupled[0][0]:
        return coupled[0][1], coupled[0][2]
    for near, far in zip(coupled, coupled[1:]):
        if near[0] <= spacing <= far[0]:
            part = (spacing - near[0]) / (far[0] - near[0])
            return (near[1] + part * (far[1] - near[1]), near[2] + part * (far[2] - near[2]))
    return 0.0, alone


def wire_capacitance(tables, metal, top, spacing, path):
    """Capacitance per um of a wire on its rule width at the track spacing."""
    below = {}
    share = 1.0
    for layer in range(metal - 1, 0, -1):
        below[layer] = share * LAYER_COVERAGE
        share *= 1 - LAYER_COVERAGE
    below[0] = share
    above = {}
    share = 1.0
    for layer in range(metal + 1, top + 1):
        above[layer] = share * LAYER_COVERAGE
        share *= 1 - LAYER_COVERAGE
    above[None] = share

    total = 0.0
    for under, under_share in below.items():
        for over, over_share in above.items():
            if over is None:
                key = (metal, "OVER", under, None)
            elif under == 0:
                key = (metal, "UNDER", 0, over)
            else:
                key = (metal, "OVERUNDER", under, over)
            names = {"OVER": f"OVER {under}", "UNDER": f"UNDER {over}", "OVERUNDER": f"OVER {under} UNDER {over}"}
            fail_unless(key in tables, f"{path}: no table for Metal {metal} {names[key[1]]}")
            rows = tables[key]
            coupling, fringe = interpolate(rows, spacing)
            side = TRACK_OCCUPANCY * (coupling + fringe) + (1 - TRACK_OCCUPANCY) * rows[-1][2]
            total += under_share * over_share * 2 * side
    return total


def flat_rules(path, metals):
    """The rules with each set-up layer's R and C in every table and no coupling.

    Extracting a layout with them gives the layer RC on its routed wires, which
    the correlation check compares with sign-off's extraction.
    """
    lines = []
    metal = kind = None
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            metal, kind = int(words[1]), words[2]
        elif words[:1] == ["DIST"] or words[:2] == ["END", "DIST"] or metal not in metals or len(words) != 4:
            pass
        elif kind == "RESOVER":
            line = f"{words[0]} {words[1]} {words[2]} {metals[metal][0]:.6g}"
        elif kind == "DIAGUNDER":
            line = f"{words[0]} 0 0 {metals[metal][0] / 2:.6g}"
        else:
            line = f"{words[0]} 0 {metals[metal][1] / 2:.6g} {metals[metal][0] / 2:.6g}"
        lines.append(line)
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Stock platform
# ---------------------------------------------------------------------------

def read_platform_config(path):
    """Make assignments of the stock platform, continuation lines joined."""
    text = read_text(path).replace("\\\n", " ")
    values = {}
    for line in text.splitlines():
        if match := re.match(r'\s*(?:export\s+)?(\w+)\s*(\+=|\?=|:=|=)\s*(.*)', line):
            name, operator, value = match[1], match[2], match[3].split("#")[0].split()
            values[name] = values.get(name, []) + value if operator == "+=" else value
    return values


def read_stock_rc(path):
    layers, vias = {}, {}
    for line in read_text(path).splitlines():
        words = line.split("#")[0].split()
        if words[:1] != ["set_layer_rc"]:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
    fail_unless(layers and vias, f"no set_layer_rc line in {path}")
    return layers, vias


# ---------------------------------------------------------------------------
# Selection
# ---------------------------------------------------------------------------

def family_cells(names, prefix, patterns, what, source):
    found = sorted(name for name in names if any(fnmatch.fnmatchcase(name, prefix + pattern) for pattern in patterns))
    fail_unless(found, f"no {what} cell ({', '.join(patterns)}) in {source}")
    return found


def drive_strength(cell):
    match = re.search(r"_(\d+)$", cell)
    return (int(match[1]) if match else 0, cell)


def pick_tie(cells, value):
    ties = [(cell["area"], name, pin) for name, cell in cells.items()
            for pin, data in cell["pins"].items()
            if data["direction"] == "output" and data["function"] == value and len(cell["pins"]) <= 2]
    fail_unless(ties, f"no tie cell with an output of constant {value}")
    area, name, pin = min(ties)
    return name, pin


def pick_tap(macros, prefix):
    taps = [(macro["width"], name) for name, macro in macros.items()
            if name.startswith(prefix) and macro["class"] == "CORE WELLTAP" and "lpflow" not in name
            and sorted(macro["supplies"].values()) == ["GROUND", "POWER"]]
    fail_unless(taps, "no well tap whose only supplies are one power and one ground pin")
    return min(taps)[1]


def pick_fills(macros, prefix, liberty_names):
    fills = sorted((macro["width"], name) for name, macro in macros.items()
                   if name.startswith(prefix) and macro["class"] == "CORE SPACER" and name not in liberty_names)
    fail_unless(fills, "no fill cell (spacer without a Liberty view)")
    return [name for width, name in fills]


# ---------------------------------------------------------------------------
# Writers
# ---------------------------------------------------------------------------

def banner(name, description, comment="#"):
    rule = comment + " " + "-" * (77 - len(comment))
    return f"{rule}\n{comment} {name}  {description}\n{rule}\n"


def make_list(name, values):
    lines = [f"export {name} = \\"]
    lines += [f"    {value} \\" for value in values[:-1]]
    lines.append(f"    {values[-1]}")
    return "\n".join(lines) + "\n"


def write_outputs(out, setup, command):
    out.mkdir(parents=True, exist_ok=True)
    written = []

    text = banner("setup.mk", "Cell lists of the technology set-up")
    text += f"# Written by {command}\n\n"
    text += "# Cells withheld from synthesis, placement and repair\n"
    text += make_list("DONT_USE_CELLS", setup["dont_use"]) + "\n"
    text += "# Clock tree buffers\n"
    text += make_list("CTS_BUF_LIST", setup["clock_buffers"]) + "\n"
    text += "# Clock cells, buffers and inverters\n"
    text += make_list("CLOCK_CELLS", setup["clock_buffers"] + setup["clock_inverters"]) + "\n"
    text += "# Tap, tie and fill cells\n"
    text += f"export TAP_CELL_NAME       = {setup['tap']}\n"
    text += f"export TIEHI_CELL_AND_PORT = {' '.join(setup['tie_high'])}\n"
    text += f"export TIELO_CELL_AND_PORT = {' '.join(setup['tie_low'])}\n"
    text += f"export FILL_CELLS          = {' '.join(setup['fills'])}\n\n"
    text += "# Layer RC of every corner\n"
    text += f"export LAYER_PARASITICS_FILE = {(out / 'layer_rc.tcl').absolute()}\n"
    (out / "setup.mk").write_text(text)
    written.append("setup.mk")

    width = max(len(name) for name in RC_LAYERS + CUT_LAYERS)
    for corner in setup["corners"]:
        name = f"rc_{corner['name']}.tcl"
        text = banner(name, f"Layer RC of the {corner['name']} corner")
        text += f"# Written by {command}\n"
        text += f"# from {corner['rules'].name} and {setup['cut_source'].name}\n"
        text += "# Units: kohm and pF per um, kohm per cut.\n\n"
        text += "# Routing layers\n"
        for layer in RC_LAYERS:
            resistance, capacitance = corner["layers"][layer]
            text += (f"set_layer_rc -corner {corner['name']} -layer {layer:<{width}} "
                     f"-resistance {resistance:.4e} -capacitance {capacitance:.4e}\n")
        text += "\n# Cut layers\n"
        for layer in CUT_LAYERS:
            text += f"set_layer_rc -corner {corner['name']} -via {layer:<{width}} -resistance {corner['cuts'][layer]:.4e}\n"
        text += "\n# Wires before global routing\n"
        text += f"set_wire_rc -corner {corner['name']} -signal -layers {{{' '.join(SIGNAL_LAYERS)}}}\n"
        text += f"set_wire_rc -corner {corner['name']} -clock  -layers {{{' '.join(CLOCK_LAYERS)}}}\n"
        (out / name).write_text(text)
        written.append(name)

    for corner in setup["corners"]:
        name = f"layer_rc_{corner['name']}.rules"
        (out / name).write_text(corner["flat_rules"])
        written.append(name)

    names = " ".join(corner["name"] for corner in setup["corners"])
    text = banner("layer_rc.tcl", "Layer RC of every corner in the session")
    text += f"# Written by {command}\n\n"
    text += "# The stock values come first, so that li1 keeps them. The corner files\n"
    text += "# then replace met1 to met5, the cuts and the wire estimates.\n"
    text += f"source {setup['stock_rc']}\n\n"
    text += "set setup_dir [file dirname [file normalize [info script]]]\n"
    text += "set setup_loaded {}\n"
    text += f"foreach setup_corner {{{names}}} {{\n"
    text += "  if {[sta::find_scene $setup_corner] ne \"NULL\"} {\n"
    text += "    source [file join $setup_dir rc_$setup_corner.tcl]\n"
    text += "    lappend setup_loaded $setup_corner\n"
    text += "  }\n"
    text += "}\n\n"
    text += "# A session without these corners would time with no wire load at all.\n"
    text += "if {$setup_loaded eq {}} {\n"
    text += f"  error \"layer_rc.tcl: the session defines none of the corners {names}\"\n"
    text += "}\n"
    (out / "layer_rc.tcl").write_text(text)
    written.append("layer_rc.tcl")

    text = banner("margins.tcl", "Setup and hold margins held by repair, per stage")
    text += f"# Written by {command}\n"
    text += "# Units: ns. Set in the global namespace because hooks run inside a proc.\n\n"
    for stage, margin in SETUP_MARGINS:
        text += f"set ::setup_margin_ns({stage}){' ' * (6 - len(stage))}{margin:.2f}\n"
    for stage, margin in HOLD_MARGINS:
        text += f"set ::hold_margin_ns({stage}){' ' * (7 - len(stage))}{margin:.2f}\n"
    (out / "margins.tcl").write_text(text)
    written.append("margins.tcl")

    (out / "README").write_text(readme(setup, command, written))
    return written + ["README"]


def readme(setup, command, written):
    lines = [
        f"Technology set-up for {PLATFORM} ({PDK}, {LIBRARY})",
        "",
        f"Written by {command}",
        "from these files of the kit and of the stock platform:",
        "",
    ]
    lines += [f"  {path}" for path in setup["sources"]]
    lines += ["", "Files", ""]
    descriptions = {
        "setup.mk": "make variables: DONT_USE_CELLS, CTS_BUF_LIST, CLOCK_CELLS, TAP_CELL_NAME,\n"
                    "                 TIEHI_CELL_AND_PORT, TIELO_CELL_AND_PORT, FILL_CELLS, LAYER_PARASITICS_FILE",
        "layer_rc.tcl": "sources the stock setRC.tcl, then rc_CORNER.tcl for each of slow, typical\n"
                        "                 and fast that the session defines",
        "margins.tcl": "::setup_margin_ns(place), (cts) and (grt), and ::hold_margin_ns(route), in ns",
    }
    for corner in setup["corners"]:
        descriptions[f"rc_{corner['name']}.tcl"] = (f"set_layer_rc and set_wire_rc for corner {corner['name']} "
                                                     f"({corner['liberty']}, {corner['rules'].name})")
        descriptions[f"layer_rc_{corner['name']}.rules"] = (f"{corner['rules'].name} with met1 to met5 flattened to "
                                                            f"rc_{corner['name']}.tcl, for the correlation check")
    for name in written:
        lines.append(f"  {name:<15} {descriptions[name]}")

    lines += ["", "Cells", ""]
    lines.append(f"  DONT_USE_CELLS  {len(setup['dont_use'])} cells: the stock list ({len(setup['stock_dont_use'])})"
                 " and the families below")
    for family, cells in setup["families"]:
        lines.append(f"    {family:<13} {len(cells):>3}  {' '.join(cell.split('__')[-1] for cell in cells)}")
    lines.append(f"  CTS_BUF_LIST    {' '.join(cell.split('__')[-1] for cell in setup['clock_buffers'])}")
    lines.append(f"  CLOCK_CELLS     the buffers and {' '.join(cell.split('__')[-1] for cell in setup['clock_inverters'])}")
    lines.append(f"  TAP_CELL_NAME   {setup['tap']}")
    lines.append(f"  tie cells       {' '.join(setup['tie_high'])}, {' '.join(setup['tie_low'])}")
    lines.append(f"  FILL_CELLS      {' '.join(setup['fills'])}")

    lines += ["", "Layer RC (R in ohm/um, C in fF/um; stock setRC.tcl for comparison)", ""]
    header = f"  {'layer':<6}" + "".join(f"{corner['name'] + ' R':>12}{corner['name'] + ' C':>12}"
                                          for corner in setup["corners"]) + f"{'stock R':>12}{'stock C':>12}"
    lines.append(header)
    for layer in RC_LAYERS:
        row = f"  {layer:<6}"
        for corner in setup["corners"]:
            resistance, capacitance = corner["layers"][layer]
            row += f"{resistance * 1e3:>12.4f}{capacitance * 1e3:>12.4f}"
        stock = setup["stock_layers"].get(layer)
        row += f"{stock[0] * 1e3:>12.4f}{stock[1] * 1e3:>12.4f}" if stock else f"{'-':>12}{'-':>12}"
        lines.append(row)
    lines += ["", f"  {'cut':<6}{'ohm':>12}{'stock ohm':>12}"]
    for layer in CUT_LAYERS:
        stock = setup["stock_vias"].get(layer)
        lines.append(f"  {layer:<6}{setup['cuts'][layer] * 1e3:>12.3f}" + (f"{stock * 1e3:>12.4f}" if stock else f"{'-':>12}"))

    lines += ["", "Setup margins (ns)", ""]
    lines += [f"  {stage:<6}{margin:>6.2f}" for stage, margin in SETUP_MARGINS]
    lines += ["", "Hold margin (ns)", ""]
    lines += [f"  {stage:<6}{margin:>6.2f}" for stage, margin in HOLD_MARGINS]
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Set-up
# ---------------------------------------------------------------------------

def build(pdk_root, flow_home):
    kit = pdk_root / PDK
    library = kit / "libs.ref" / LIBRARY
    platform = flow_home / "platforms" / PLATFORM
    prefix = LIBRARY + "__"
    sources = []

    # Liberty of every corner
    liberties = {}
    for name, liberty_corner, rules in CORNERS:
        path = library / "lib" / f"{LIBRARY}__{liberty_corner}.lib"
        liberties[name] = read_liberty(path)
        check_units(liberties[name][1], path)
        sources.append(path)
    names = set(liberties[CORNERS[0][0]][0])
    for name, (cells, units) in liberties.items():
        fail_unless(set(cells) == names, f"the Liberty of corner {name} holds other cells than that of {CORNERS[0][0]}")
    cells, units = liberties["typical"]

    # Cell families
    stock = read_platform_config(platform / "config.mk")
    sources.append(platform / "config.mk")
    stock_dont_use = stock.get("DONT_USE_CELLS", [])
    fail_unless(stock_dont_use, f"no DONT_USE_CELLS in {platform / 'config.mk'}")
    families = [(family, family_cells(names, prefix, patterns, family, "the Liberty"))
                for family, patterns in DONT_USE_FAMILIES]
    dont_use = list(dict.fromkeys(stock_dont_use + [cell for family, found in families for cell in found]))
    clock_buffers = [cell for cell in family_cells(names, prefix, [CLOCK_BUFFERS], "clock buffer", "the Liberty")
                     if cell not in dont_use]
    clock_inverters = [cell for cell in family_cells(names, prefix, [CLOCK_INVERTERS], "clock inverter", "the Liberty")
                       if cell not in dont_use]
    fail_unless(clock_buffers and clock_inverters, "every clock buffer or inverter is on the don't-use list")
    clock_buffers.sort(key=drive_strength)
    clock_inverters.sort(key=drive_strength)

    # Tap, tie and fill cells
    cell_lef = library / "lef" / f"{LIBRARY}.lef"
    macros = read_cell_lef(cell_lef)
    sources.append(cell_lef)
    tap = pick_tap(macros, prefix)
    tie_high = pick_tie(cells, "1")
    tie_low = pick_tie(cells, "0")
    fills = pick_fills(macros, prefix, names)

    # Only remove or tighten: the stock platform assigns these after the design's config.
    fail_unless(stock.get("TAP_CELL_NAME") == [tap],
                f"tap cell {tap} differs from the stock {' '.join(stock.get('TAP_CELL_NAME', []))}")
    fail_unless(stock.get("TIEHI_CELL_AND_PORT") == list(tie_high),
                f"tie-high {' '.join(tie_high)} differs from the stock {' '.join(stock.get('TIEHI_CELL_AND_PORT', []))}")
    fail_unless(stock.get("TIELO_CELL_AND_PORT") == list(tie_low),
                f"tie-low {' '.join(tie_low)} differs from the stock {' '.join(stock.get('TIELO_CELL_AND_PORT', []))}")
    fail_unless(set(fills) <= set(stock.get("FILL_CELLS", [])),
                f"fill cells {' '.join(sorted(set(fills) - set(stock.get('FILL_CELLS', []))))} are not in the stock list")

    # Layer stack
    tech_lef = platform / "lef" / f"{LIBRARY}.tlef"
    layers = read_tech_lef(tech_lef)
    sources.append(tech_lef)
    routing = [layer for layer in layers if layer["type"] == "ROUTING"]
    by_name = {layer["name"]: layer for layer in layers}
    metal_of = {layer["name"]: number for number, layer in enumerate(routing, 1)}
    for name in RC_LAYERS:
        fail_unless(name in by_name and by_name[name]["type"] == "ROUTING", f"no routing layer {name} in {tech_lef}")
    for name in CUT_LAYERS:
        fail_unless(name in by_name and by_name[name]["type"] == "CUT", f"no cut layer {name} in {tech_lef}")

    # Cut resistance: the rules hold none, and sign-off takes the nominal LEF's at every corner.
    cut_lef = library / "techlef" / f"{LIBRARY}__nom.tlef"
    cut_layers = {layer["name"]: layer for layer in read_tech_lef(cut_lef)}
    sources.append(cut_lef)
    cuts = {}
    for name in CUT_LAYERS:
        fail_unless(name in cut_layers and cut_layers[name]["resistance"], f"no resistance for cut layer {name} in {cut_lef}")
        cuts[name] = cut_layers[name]["resistance"] * 1e-3

    # Routing layers from each corner's rules
    corners = []
    for name, liberty_corner, rules_corner in CORNERS:
        rules = kit / "libs.tech" / "openlane" / f"rules.openrcx.{PDK}.{rules_corner}.calibre"
        layer_count, widths, tables = read_rules(rules)
        sources.append(rules)
        fail_unless(layer_count == len(routing),
                    f"{rules} has {layer_count} layers and {tech_lef} {len(routing)} routing layers")
        values = {}
        for layer_name in RC_LAYERS:
            metal = metal_of[layer_name]
            layer = by_name[layer_name]
            fail_unless(metal in widths and abs(widths[metal] - layer["width"]) < 1e-6,
                        f"{rules}: Metal {metal} is not {layer_name} of width {layer['width']}")
            fail_unless((metal, "RESOVER", 0, None) in tables, f"{rules}: no resistance table for Metal {metal}")
            resistance = tables[(metal, "RESOVER", 0, None)][0][3]
            capacitance = wire_capacitance(tables, metal, layer_count, track_spacing(layer), rules)
            values[layer_name] = (resistance, capacitance)
        metals = {metal_of[layer_name]: values[layer_name] for layer_name in RC_LAYERS}
        corners.append({"name": name, "liberty": liberty_corner, "rules": rules, "layers": values, "cuts": cuts,
                        "flat_rules": flat_rules(rules, metals)})

    # Only tighten: the slow corner carries at least the stock resistance and
    # at least the stock wire delay (the product of R and C). Its capacitance
    # alone may lie below the stock value, which was fitted for one corner and
    # one density of wires (Technology set-up, section 3.2).
    stock_layers, stock_vias = read_stock_rc(platform / "setRC.tcl")
    sources.append(platform / "setRC.tcl")
    slow = corners[0]
    for layer in RC_LAYERS:
        if layer in stock_layers:
            (resistance, capacitance), (stock_r, stock_c) = slow["layers"][layer], stock_layers[layer]
            fail_unless(resistance >= stock_r and resistance * capacitance >= stock_r * stock_c,
                        f"slow corner RC of {layer} lies below the stock setRC.tcl")
    for layer in CUT_LAYERS:
        fail_unless(cuts[layer] >= stock_vias.get(layer, 0.0), f"resistance of {layer} lies below the stock setRC.tcl")

    return {
        "dont_use": dont_use, "stock_dont_use": stock_dont_use, "families": families,
        "clock_buffers": clock_buffers, "clock_inverters": clock_inverters,
        "tap": tap, "tie_high": tie_high, "tie_low": tie_low, "fills": fills,
        "corners": corners, "cuts": cuts, "cut_source": cut_lef,
        "stock_layers": stock_layers, "stock_vias": stock_vias, "stock_rc": platform / "setRC.tcl", "sources": sources,
    }


def main():
    parser = argparse.ArgumentParser(description="Writes the technology set-up from the installed kit.")
    parser.add_argument("--pdk-root", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--flow-home", type=Path, default=os.environ.get("FLOW_HOME"),
                        help="OpenROAD-flow-scripts flow folder (default: $FLOW_HOME)")
    args = parser.parse_args()
    try:
        fail_unless(args.flow_home, "no --flow-home and no FLOW_HOME")
        setup = build(args.pdk_root, Path(args.flow_home))
        command = f"{Path(sys.argv[0]).name} --pdk-root {args.pdk_root}"
        written = write_outputs(args.out, setup, command)
    except SetupError as error:
        print(f"tech_setup: error: {error}", file=sys.stderr)
        return 1
    print(f"tech_setup: wrote {', '.join(written)} to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
