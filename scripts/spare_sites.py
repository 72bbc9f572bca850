#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_sites.py  Spare cluster sites of a placed layout
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCKS = {"core_clk": "core", "fabric_clk": "fabric"}


class CannotRead(Exception):
    pass


def read_sizes(path):
    sizes, macro = {}, None
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) == 2:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro and len(words) >= 4:
            sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise CannotRead(f"{path}: no MACRO with a SIZE")
    return sizes


def read_def(path, sizes):
    text = path.read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CannotRead(f"{path}: no UNITS line")
    scale = float(units[1])
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        raise CannotRead(f"{path}: no COMPONENTS or NETS section")

    # Cells by cluster, with their centres
    clusters = defaultdict(list)
    pattern = re.compile(r"-\s+spare_(\d+)_(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for match in pattern.finditer(components[1]):
        cluster, role, master, x, y = match.groups()
        if master not in sizes:
            raise CannotRead(f"{path}: no size for {master}")
        width, height = sizes[master]
        clusters[int(cluster)].append((role, float(x) / scale + width / 2, float(y) / scale + height / 2))
    if not clusters:
        raise CannotRead(f"{path}: no spare cells")

    # Clock of each spare flop
    clock_of = {}
    for statement in nets[1].split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match and match[1] in CLOCKS:
            for flop in re.findall(r"\(\s*(spare_\d+_flop_\d+)\s+CLK\s*\)", statement):
                clock_of[flop] = CLOCKS[match[1]]
    return clusters, clock_of


def main():
    parser = argparse.ArgumentParser(description="Writes the spare cluster sites of a placed layout.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="placed DEF")
    parser.add_argument("--lef", type=Path, required=True, help="cell LEF with the spare cells' sizes")
    parser.add_argument("--source", required=True, help="name of the layout, for the header")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        clusters, clock_of = read_def(args.def_file, read_sizes(args.lef))
        lines = [
            f"# Spare cluster sites of layout {args.source}, written by scripts/spare_sites.py",
            "# (make spare-sites) and not edited by hand. Centres in um.",
            "cluster\tx_um\ty_um\tkind\tflops",
        ]
        for cluster in sorted(clusters):
            cells = clusters[cluster]
            x = sum(cell[1] for cell in cells) / len(cells)
            y = sum(cell[2] for cell in cells) / len(cells)
            kind = "unit" if sum(1 for cell in cells if cell[0].startswith("nand2_")) > 1 else "grid"
            flops = sorted((cell[0] for cell in cells if cell[0].startswith("flop_")), key=lambda role: int(role[5:]))
            domains = []
            for flop in flops:
                name = f"spare_{cluster}_{flop}"
                if name not in clock_of:
                    raise CannotRead(f"{args.def_file}: {name} is on no block clock")
                domains.append(clock_of[name])
            if not domains:
                raise CannotRead(f"{args.def_file}: cluster {cluster} holds no flop")
            lines.append(f"{cluster}\t{x:.3f}\t{y:.3f}\t{kind}\t{','.join(domains)}")
        args.out.write_text("\n".join(lines) + "\n")
        print(f"spare_sites: {len(clusters)} clusters from {args.def_file} to {args.out}")
    except (CannotRead, OSError) as error:
        print(f"spare_sites: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
