#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# net_context.py  Surroundings of routed nets and their extracted capacitance
# ---------------------------------------------------------------------------
#
# Reads a routed DEF and, for each net named, measures along its wires how
# much of their length has another wire on the same layer within the reach of
# the extraction tables, and how much lies under a wire of the layer above or
# over one of the layer below, supply rails included. With two SPEF files it
# gives each net's wire capacitance per um in both, so that a net whose
# extraction differs from the layer RC can be put beside its surroundings.
# A sample of other nets gives the typical surroundings for comparison.

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
STEP = 0.1          # um between samples along a wire
BUCKET = 10.0       # um, side of the search grid


class CannotMeasure(Exception):
    pass


def read_widths(path):
    widths, layer = {}, None
    for line in path.read_text(errors="replace").splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and len(words) == 2 and layer in LAYERS and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    missing = [name for name in LAYERS if name not in widths]
    if missing:
        raise CannotMeasure(f"{path}: no width for {', '.join(missing)}")
    return widths


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_routes(path, widths):
    """Rectangles (layer, x1, y1, x2, y2, net) of every routed wire, in um."""
    text = path.read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CannotMeasure(f"{path}: no UNITS line")
    scale = float(units[1])
    rects = []
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            raise CannotMeasure(f"{path}: no {section} section")
        for statement in match[1].split(";"):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if not head:
                continue
            net = head[1].replace("\\", "")
            for piece in re.split(r"\+\s*ROUTED|\+\s*FIXED|\+\s*COVER|\bNEW\b", statement)[1:]:
                words = piece.split()
                if not words or words[0] not in widths:
                    continue
                layer = words[0]
                width = widths[layer]
                if len(words) > 1 and re.fullmatch(r"\d+", words[1]):
                    width = float(words[1]) / scale or width
                body = piece.split(None, 1)[1] if len(words) > 1 else ""
                if "RECT" in body:
                    continue
                points = []
                for x, y in POINT.findall(body):
                    px = points[-1][0] if x == "*" else float(x) / scale
                    py = points[-1][1] if y == "*" else float(y) / scale
                    points.append((px, py))
                half = width / 2
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    if x1 == x2 and y1 == y2:
                        continue
                    rects.append((layer, min(x1, x2) - half, min(y1, y2) - half,
                                  max(x1, x2) + half, max(y1, y2) + half, net, (x1, y1, x2, y2)))
    if not rects:
        raise CannotMeasure(f"{path}: no routed wire")
    return rects


class Grid:
    def __init__(self, rects):
        self.cells = defaultdict(list)
        for rect in rects:
            layer, x1, y1, x2, y2 = rect[:5]
            for i in range(int(x1 // BUCKET), int(x2 // BUCKET) + 1):
                for j in range(int(y1 // BUCKET), int(y2 // BUCKET) + 1):
                    self.cells[(layer, i, j)].append(rect)

    def hits(self, layer, x1, y1, x2, y2, net):
        seen = set()
        for i in range(int(x1 // BUCKET), int(x2 // BUCKET) + 1):
            for j in range(int(y1 // BUCKET), int(y2 // BUCKET) + 1):
                for rect in self.cells.get((layer, i, j), ()):
                    if rect[5] != net and id(rect) not in seen and rect[1] < x2 and rect[3] > x1 \
                            and rect[2] < y2 and rect[4] > y1:
                        seen.add(id(rect))
                        yield rect


def census(grid, rects, net, reach):
    """Per layer: length, and the share of it with a neighbour, a wire above and one below."""
    result = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for layer, x1, y1, x2, y2, owner, (ax, ay, bx, by) in rects:
        if owner != net or layer not in LAYERS[1:5]:
            continue
        index = LAYERS.index(layer)
        length = abs(bx - ax) + abs(by - ay)
        count = max(1, int(round(length / STEP)))
        horizontal = ay == by
        half = (y2 - y1) / 2 if horizontal else (x2 - x1) / 2
        row = result[layer]
        row[0] += length
        for k in range(count):
            t = (k + 0.5) / count
            px, py = ax + t * (bx - ax), ay + t * (by - ay)
            if horizontal:
                side = (px - STEP / 2, py - half - reach, px + STEP / 2, py + half + reach)
            else:
                side = (px - half - reach, py - STEP / 2, px + half + reach, py + STEP / 2)
            spot = (px - half, py - half, px + half, py + half)
            share = length / count
            if any(True for _ in grid.hits(layer, *side, net)):
                row[1] += share
            if any(True for _ in grid.hits(LAYERS[index + 1], *spot, net)):
                row[2] += share
            if any(True for _ in grid.hits(LAYERS[index - 1], *spot, net)):
                row[3] += share
    return result


def read_spef_caps(path, nets):
    """Total capacitance in fF of the nets named."""
    text = path.read_text(errors="replace")
    unit = re.search(r"^\*C_UNIT\s+([\d.eE+-]+)\s+(FF|PF)\b", text, re.M | re.I)
    if not unit:
        raise CannotMeasure(f"{path}: no *C_UNIT")
    scale = float(unit[1]) * (1.0 if unit[2].upper() == "FF" else 1e3)
    keys = {}
    for key, name in re.findall(r"^(\*\d+)\s+(\S+)$", text[:text.index("*D_NET")], re.M):
        keys[key] = name.replace("\\", "")
    caps = {}
    for key, value in re.findall(r"^\*D_NET\s+(\S+)\s+(\S+)", text, re.M):
        name = keys.get(key, key.replace("\\", ""))
        if name in nets:
            caps[name] = float(value) * scale
    missing = [name for name in nets if name not in caps]
    if missing:
        raise CannotMeasure(f"{path}: no net {', '.join(missing[:5])}")
    return caps


def main():
    parser = argparse.ArgumentParser(description="Surroundings of routed nets and their extracted capacitance.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
    parser.add_argument("--tech-lef", type=Path, required=True, help="technology LEF (layer widths)")
    parser.add_argument("--nets", nargs="+", required=True, help="nets to measure")
    parser.add_argument("--reach", type=float, default=1.68,
                        help="um to the side within which a wire counts as a neighbour (default: 1.68, "
                             "the last coupled row of the kit's met1 and met2 tables)")
    parser.add_argument("--spef", type=Path, nargs=2, metavar=("EXTRACTED", "ESTIMATED"),
                        help="two parasitics files whose net capacitance is compared")
    parser.add_argument("--sample", type=int, default=0, help="other nets drawn at random for comparison")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        rects = read_routes(args.def_file, read_widths(args.tech_lef))
        grid = Grid(rects)
        signal = sorted({rect[5] for rect in rects if rect[0] != "li1"})
        unknown = [net for net in args.nets if net not in signal]
        if unknown:
            raise CannotMeasure(f"no routed net {', '.join(unknown)}")
        sample = []
        if args.sample:
            chooser = random.Random(args.seed)
            pool = [net for net in signal if net not in args.nets and not net.startswith(("VPWR", "VGND"))]
            sample = chooser.sample(pool, min(args.sample, len(pool)))
        caps = read_spef_caps(args.spef[0], args.nets + sample) if args.spef else {}
        estimates = read_spef_caps(args.spef[1], args.nets + sample) if args.spef else {}
    except (OSError, CannotMeasure) as error:
        print(f"net_context: cannot measure: {error}", file=sys.stderr)
        return 1

    print(f"# net_context.py on {args.def_file}, reach {args.reach} um")
    print("net\tlayer\tlength_um\tneighbour_pct\tabove_pct\tbelow_pct")
    for net in args.nets:
        for layer, (length, side, above, below) in sorted(census(grid, rects, net, args.reach).items()):
            print(f"{net}\t{layer}\t{length:.2f}\t{100 * side / length:.0f}\t{100 * above / length:.0f}"
                  f"\t{100 * below / length:.0f}")
    if sample:
        totals = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        for net in sample:
            for layer, values in census(grid, rects, net, args.reach).items():
                totals[layer] = [a + b for a, b in zip(totals[layer], values)]
        for layer, (length, side, above, below) in sorted(totals.items()):
            print(f"sample of {len(sample)}\t{layer}\t{length:.2f}\t{100 * side / length:.0f}"
                  f"\t{100 * above / length:.0f}\t{100 * below / length:.0f}")
    if caps:
        print("net\textracted_fF\testimated_fF\terror_pct")
        for net in args.nets:
            print(f"{net}\t{caps[net]:.3f}\t{estimates[net]:.3f}\t{100 * (estimates[net] - caps[net]) / caps[net]:+.1f}")
        if sample:
            extracted = sum(caps[net] for net in sample)
            estimated = sum(estimates[net] for net in sample)
            print(f"sample of {len(sample)}\t{extracted:.3f}\t{estimated:.3f}\t{100 * (estimated - extracted) / extracted:+.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
