#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py  Power of a sign-off run by clock stage and group
# ----------------------------------------------------------------------------
"""Breaks the instance power table of a sign-off run down into the clock
network's cell classes and stages and the logic's groups. The clock network
is every instance that the run's power step put in its clock group."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# Clock cells by name, first match wins
CLOCK_CLASSES = [
    ("root", r"^ctree_root$"),
    ("hubs", r"^ctree_hub_\d+$"),
    ("trunk repeaters", r"^ctree_node_\d+_repeater$"),
    ("top level", r"^ctree_node_\d+$"),
    ("second level", r"^ctree_node_\d+_\d+$"),
    ("trim buffers", r"^ctree_trim_"),
    ("routed trim buffers", r"^ctree_eco_trim_"),
    ("macro clusters", r"^ctree_macro_\d+_cluster$"),
    ("macro leaves", r"^ctree_macro_\d+_leaf$"),
    ("gated leaves", r"^ctree_gate_\d+_leaf_\d+$"),
    ("leaves", r"^ctree_tap_\d+_flops_leaf_\d+$"),
    ("clusters", r"^ctree_tap_\d+_cluster_\d+$"),
    ("taps", r"^ctree_tap_\d+_\d+$"),
    ("fabric tree", r"fabric_clk"),
]

LOGIC_GROUPS = [
    ("banks", r"^g_bank\["),
    ("pixel pipe", r"^u_pixel_pipe\."),
    ("register file", r"^u_register_file\."),
    ("fabric side", r"^u_(ingress|response|host|packet)"),
    ("spare cells", r"^spare_"),
]


def classify_clock(name, cell):
    if "sdlclkp" in cell or "dlclkp" in cell:
        return "clock gates and copies"
    for label, pattern in CLOCK_CLASSES:
        if re.search(pattern, name):
            return label
    return "other clock cells"


def classify_logic(name, sequential):
    for label, pattern in LOGIC_GROUPS:
        if re.search(pattern, name):
            return f"{label}, {'registers' if sequential else 'logic'}"
    return f"other, {'registers' if sequential else 'logic'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder, build/signoff/NAME")
    args = parser.parse_args()
    power_dir = Path(args.run) / "power"
    table, groups = power_dir / "instances.tsv", power_dir / "clocks.log"
    for path in (table, groups):
        if not path.is_file():
            sys.exit(f"power_breakdown: cannot read {path}")

    group_of = {}
    for line in groups.read_text().splitlines():
        words = line.split(" ", 2)
        if len(words) == 3 and words[0] == "GROUP":
            group_of.setdefault(words[2], words[1])

    clock = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    logic = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    with table.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected columns in {table}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: {table}:{number}: unreadable line")
            name, cell = fields[0], fields[1].replace("sky130_fd_sc_hd__", "")
            internal, switching, _, power = (float(value) * 1e3 for value in fields[2:])
            total += power
            if group_of.get(name) == "clock":
                entry = clock[(classify_clock(name, cell), cell)]
                entry[0] += 1
                entry[1] += internal
                entry[2] += switching
                entry[3] += power
            elif "sram" in cell:
                logic["SRAM macros, instance table"][0] += 1
                logic["SRAM macros, instance table"][1] += power
            else:
                entry = logic[classify_logic(name, group_of.get(name) == "sequential")]
                entry[0] += 1
                entry[1] += power

    report = Path(args.run) / "report.json"
    if not report.is_file():
        sys.exit(f"power_breakdown: cannot read {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in names if name not in figures]
    if missing:
        sys.exit(f"power_breakdown: {report} has no {', '.join(missing)}")
    print("Sign-off groups: " + ", ".join(f"{name} {figures[name]:.2f}" for name in names))
    print()

    clock_total = sum(entry[3] for entry in clock.values())
    print(f"{'Clock network':32s} {'Cell':12s} {'Count':>7s} {'Internal':>9s} {'Switching':>10s} {'Total mW':>9s}")
    for (label, cell), (count, internal, switching, power) in sorted(clock.items(), key=lambda item: -item[1][3]):
        print(f"{label:32s} {cell:12s} {count:7d} {internal:9.3f} {switching:10.3f} {power:9.3f}")
    print(f"{'clock network total':32s} {'':12s} {sum(e[0] for e in clock.values()):7d} "
          f"{sum(e[1] for e in clock.values()):9.3f} {sum(e[2] for e in clock.values()):10.3f} {clock_total:9.3f}")
    print()
    print(f"{'Logic and macros':45s} {'Count':>7s} {'Total mW':>9s}")
    for label, (count, power) in sorted(logic.items(), key=lambda item: -item[1][1]):
        print(f"{label:45s} {count:7d} {power:9.3f}")
    print(f"{'instance table total':45s} {'':7s} {total:9.3f}")


if __name__ == "__main__":
    main()
