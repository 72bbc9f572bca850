#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_table.py  Table of the spare cells by type and place
# ----------------------------------------------------------------------------
"""Counts the spare cells of a layout (instances named spare_N_*) by cell and
by place, and writes the table as reStructuredText between the markers of a
document. A cluster's place is taken at its tie cell: beside a reset unit
(the clusters that hold more than one flop), in the spine between the bank
columns (the fabric band where its flops are clocked by fabric_clk), in a
gap between two banks of a column (P0 where the gap is the narrow one), or
in an end channel. The clock of a spare flop is traced up its clock net to a
clock port in the netlist."""

import argparse
import collections
import re
import sys
from pathlib import Path

BEGIN = ".. begin generated spare table"
END = ".. end generated spare table"
KIT = "sky130_fd_sc_hd__"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CLOCKS = ("core_clk", "fabric_clk")


def read_def(path):
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places, macros = {}, []
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        name = name.replace("\\", "")
        places[name] = (master, int(x) / units, int(y) / units)
        if master == SRAM:
            macros.append((int(x) / units, int(y) / units))
    return places, macros


def read_netlist(path):
    text = path.read_text()
    driver, inputs = {}, {}
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        name = name.replace("\\", "")
        inputs[name] = pins
        for output in ("X", "GCLK"):
            if output in pins:
                driver[pins[output]] = name
    return driver, inputs


def clock_of(flop, driver, inputs):
    net = inputs[flop].get("CLK")
    for _ in range(60):
        if net in CLOCKS:
            return net
        cell = driver.get(net)
        if cell is None:
            return None
        pins = inputs[cell]
        net = pins.get("A", pins.get("CLK"))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--netlist", required=True, help="the layout's Verilog netlist")
    parser.add_argument("--macro-size", default="683.1,416.54", help="the SRAM's width and height in um")
    parser.add_argument("--source", default="the layout", help="the run named in the table's note")
    parser.add_argument("document", help="the document whose generated table is replaced")
    args = parser.parse_args()

    places, macros = read_def(Path(args.def_file))
    driver, inputs = read_netlist(Path(args.netlist))
    if len(macros) != 8:
        sys.exit(f"spare_table: {len(macros)} SRAM macros in the DEF, not 8")
    width, height = (float(value) for value in args.macro_size.split(","))
    xs = sorted({x for x, _ in macros})
    if len(xs) != 2:
        sys.exit("spare_table: the macros do not stand in two columns")
    spine = (xs[0] + width, xs[1])
    ys = sorted({y for _, y in macros})
    gaps = [(ys[i] + height, ys[i + 1]) for i in range(len(ys) - 1)]
    narrow = min(top - bottom for bottom, top in gaps)

    clusters = collections.defaultdict(list)
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            clusters[int(match.group(1))].append((name, master.replace(KIT, ""), x, y))
    if not clusters:
        sys.exit("spare_table: no spare cells in the DEF")

    columns = ["Reset units", "Spine", "Fabric band", "P1 gaps", "P0 gaps", "End channels"]
    counts = collections.defaultdict(lambda: collections.Counter())
    for number, cells in sorted(clusters.items()):
        ties = [cell for cell in cells if cell[1] == "conb_1"]
        flops = [cell for cell in cells if cell[1].startswith("sdfrtp")]
        if len(ties) != 1 or not flops:
            sys.exit(f"spare_table: cluster {number} has {len(ties)} tie cells and {len(flops)} flops")
        _, _, x, y = ties[0]
        domains = {clock_of(flop[0], driver, inputs) for flop in flops}
        if None in domains:
            sys.exit(f"spare_table: a flop of cluster {number} reaches no clock port")
        if len(flops) > 1:
            place = "Reset units"
        elif spine[0] <= x <= spine[1]:
            place = "Fabric band" if domains == {"fabric_clk"} else "Spine"
        elif any(bottom <= y <= top for bottom, top in gaps):
            bottom, top = next(gap for gap in gaps if gap[0] <= y <= gap[1])
            place = "P0 gaps" if top - bottom <= narrow + 0.01 else "P1 gaps"
        else:
            place = "End channels"
        for name, cell, _, _ in cells:
            if cell.startswith("sdfrtp"):
                cell = f"{cell} ({clock_of(name, driver, inputs)})"
            counts[cell][place] += 1
        counts["Clusters"][place] += 1

    order = sorted((cell for cell in counts if cell != "Clusters"), key=lambda cell: (not cell.startswith("sdfrtp"), cell))
    header = ["Cell"] + columns + ["Total"]
    body = []
    for cell in order + ["Clusters"]:
        label = cell if cell == "Clusters" else "``" + cell.replace(" (", "`` (``").replace(")", "``)") + ("``" if "(" not in cell else "")
        values = [counts[cell][column] for column in columns]
        body.append([label] + [f"{value:,}" for value in values] + [f"{sum(values):,}"])
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    table = "\n".join([BEGIN, "", f".. Generated by scripts/spare_table.py from {args.source}; do not edit by hand.", "",
                       rule, line(header), rule] + [line(row) for row in body] + [rule, "", END])

    document = Path(args.document)
    text = document.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"spare_table: {document} needs one '{BEGIN}' and one '{END}' line")
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    document.write_text(head + table + tail)
    print(f"spare_table: {len(clusters)} clusters written to {document}")


if __name__ == "__main__":
    main()
