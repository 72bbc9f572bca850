#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# layer_cap_fit.py  Capacitance per um of each routing layer on a layout
# ---------------------------------------------------------------------------
# Fits each net's total capacitance in a SPEF against its routed length on
# met1 to met5 and its count of vias (least squares, no constant term), and
# gives the fitted capacitance per um of each layer next to the set-up's
# value, with each layer's routed length and its share of the layer's
# tracks. With the layer RC SPEF of the correlation check in place of the
# extraction, the fit returns the set-up's own values, which shows that the
# fit reads the layers apart.
#
#   layer_cap_fit.py --def final.def --spef extracted.spef --setup rc_slow.tcl

import argparse
import re
import sys
from pathlib import Path

import numpy

LAYERS = ["met1", "met2", "met3", "met4", "met5"]
# Track pitch in um (sky130hd technology LEF) and the direction of each layer
PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92, "met5": 3.40}
MIN_LENGTH_UM = 20.0


class CannotFit(Exception):
    pass


def read_def(path):
    """Routed length per layer (um) and via count of every regular net."""
    nets = {}
    units = None
    die = None
    section = None
    name = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = numbers
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and words[1:2] == ["NETS"]:
                section = None
            elif section == "nets":
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    current = {layer: 0.0 for layer in LAYERS}
                    current["vias"] = 0
                    nets[name] = current
                if "ROUTED" in words or words[0] == "NEW":
                    start = words.index("ROUTED") + 1 if "ROUTED" in words else 1
                    layer = words[start]
                    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line)
                    if len(points) >= 2 and layer in current:
                        (x0, y0), (x1, y1) = points[0], points[1]
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        current[layer] += abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))
                    tail = line.split(")")[-1].split()
                    if tail and tail[0] != "RECT" and not tail[0].startswith(("+", ";")) and len(points) >= 1:
                        current["vias"] += 1
    if units is None or die is None or not nets:
        raise CannotFit(f"{path}: no units, die area or nets")
    for net in nets.values():
        for layer in LAYERS:
            net[layer] /= units
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return nets, width, height


def read_spef(path):
    """Total capacitance in pF of each net by name."""
    names = {}
    totals = {}
    scale = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                _, key, total = line.split()[:3]
                name = names.get(key, key)
                totals[name.replace("\\", "")] = float(total) * scale
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if scale is None or not totals:
        raise CannotFit(f"{path}: no capacitance unit or nets")
    return totals


def read_setup(path):
    """Capacitance per um (pF) of each layer from the set-up's set_layer_rc lines."""
    values = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["set_layer_rc"] and "-layer" in words:
            options = dict(zip(words[1::2], words[2::2]))
            if options["-layer"] in LAYERS:
                values[options["-layer"]] = float(options["-capacitance"])
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        raise CannotFit(f"{path}: no capacitance for {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--setup", required=True, type=Path, help="the set-up's rc_CORNER.tcl")
    args = parser.parse_args()
    try:
        nets, width, height = read_def(args.def_file)
        totals = read_spef(args.spef)
        setup = read_setup(args.setup)
    except (OSError, KeyError, ValueError, CannotFit) as error:
        print(f"layer_cap_fit: cannot fit: {error}")
        return 1
    rows = []
    caps = []
    for name, net in nets.items():
        length = sum(net[layer] for layer in LAYERS)
        if length < MIN_LENGTH_UM or name not in totals:
            continue
        rows.append([net[layer] for layer in LAYERS] + [net["vias"]])
        caps.append(totals[name])
    matched = len(rows)
    routed = sum(1 for net in nets.values() if sum(net[layer] for layer in LAYERS) >= MIN_LENGTH_UM)
    if routed == 0 or matched < 0.99 * routed:
        print(f"layer_cap_fit: cannot fit: {matched} of {routed} routed nets found in the SPEF")
        return 1
    matrix = numpy.array(rows)
    vector = numpy.array(caps)
    # A layer that carries no signal wire (met5 here) is left out of the fit.
    used = [index for index in range(matrix.shape[1]) if matrix[:, index].sum() > 0]
    part, _, rank, _ = numpy.linalg.lstsq(matrix[:, used], vector, rcond=None)
    solution = numpy.zeros(matrix.shape[1])
    solution[used] = part
    if rank < len(used):
        print("layer_cap_fit: cannot fit: the layers' lengths are not independent")
        return 1
    fitted = matrix @ solution
    residual = numpy.sqrt(numpy.mean((fitted - vector) ** 2)) / numpy.mean(vector) * 100
    print(f"nets fitted: {matched} of {routed} routed nets of {MIN_LENGTH_UM:.0f} um or more")
    print(f"rms residual: {residual:.1f} % of the mean net capacitance")
    print(f"{'layer':6} {'length um':>12} {'tracks used':>11} {'fit fF/um':>10} {'set-up':>8} {'set-up/fit':>10}")
    area = width * height
    for index, layer in enumerate(LAYERS):
        length = matrix[:, index].sum()
        share = length * PITCH[layer] / area * 100
        if index not in used:
            print(f"{layer:6} {0:12.0f} {0:10.1f}% {'no wire':>10} {setup[layer] * 1e3:8.4f}")
            continue
        fit = solution[index] * 1e3
        ratio = setup[layer] * 1e3 / fit if fit > 0 else float("nan")
        print(f"{layer:6} {length:12.0f} {share:10.1f}% {fit:10.4f} {setup[layer] * 1e3:8.4f} {ratio:10.3f}")
    print(f"via    {matrix[:, -1].sum():12.0f} {'':>11} {solution[-1] * 1e3:10.4f} fF a via")
    estimated = sum(setup[layer] * matrix[:, index].sum() for index, layer in enumerate(LAYERS))
    print(f"wire capacitance of the fitted nets: set-up {estimated:.1f} pF, SPEF {vector.sum():.1f} pF "
          f"({(estimated / vector.sum() - 1) * 100:+.2f} %, vias and pins aside)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
