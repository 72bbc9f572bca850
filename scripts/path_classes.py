#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_classes.py  Setup paths sorted into classes
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import OrderedDict

WIRE_SHARE = 0.30

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report_checks text with input pins, one path per endpoint")
parser.add_argument("--below", type=float, default=0.0, help="slack under which an endpoint is counted")
parser.add_argument("--stages", action="store_true", help="print each class's worst path stage by stage")
args = parser.parse_args()


def unit(name):
    parts = re.sub(r"\[\d+\]", "", name.split("/")[0]).split(".")
    units = [part for part in parts if part.startswith("u_")]
    return ".".join(units[:2]) if units else parts[0]


def parse(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            sys.exit(f"path_classes: unreadable path near '{block[:80]}'")
        arrival = block.split("data arrival time")[0]
        stages = []
        for line in arrival.splitlines():
            match = re.match(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+([\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
            if match:
                stages.append((float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)))
        paths.append(dict(start=start.group(1), start_kind=start.group(2), end=end.group(1),
                          end_kind=end.group(2), group=group.group(1), slack=float(slack.group(1)),
                          stages=stages, block=block))
    return paths


def classify(path):
    start_clock = re.search(r"clocked by (\S+)", path["start_kind"])
    end_clock = re.search(r"clocked by (\S+)", path["end_kind"])
    masters = [stage[3] for stage in path["stages"]]
    if "input port" in path["start_kind"]:
        return "input port " + re.sub(r"\[.*", "", path["start"])
    if "output port" in path["end_kind"]:
        return "output port " + re.sub(r"\[.*", "", path["end"])
    if path["group"] == "asynchronous" or "recovery" in path["end_kind"]:
        return f"reset release {unit(path['start'])} -> {unit(path['end'])}"
    if start_clock and end_clock and start_clock.group(1) != end_clock.group(1):
        return f"crossing {start_clock.group(1)} -> {end_clock.group(1)}"
    if masters and "sram" in masters[0]:
        return f"SRAM read -> {unit(path['end'])}"
    if masters and "sram" in masters[-1]:
        return f"SRAM address or write {unit(path['start'])} ->"
    if masters and "dlclkp" in masters[-1]:
        return f"clock gate enable {unit(path['start'])} -> {unit(path['end'])}"
    return f"{unit(path['start'])} -> {unit(path['end'])}"


def shares(path):
    wire = cell = 0.0
    for delay, _time, pin, master in path["stages"][1:]:
        if re.search(r"/(X|Y|Q|Q_N|COUT|SUM|GCLK|dout\d\[\d+\])$", pin):
            cell += delay
        else:
            wire += delay
    cells = sum(1 for _d, _t, pin, _m in path["stages"][1:] if re.search(r"/(X|Y|Q|Q_N|COUT|SUM|GCLK)$", pin))
    return wire, cell, cells


with open(args.report) as source:
    paths = [path for path in parse(source.read()) if path["slack"] < args.below]

classes = OrderedDict()
for path in sorted(paths, key=lambda path: path["slack"]):
    classes.setdefault(classify(path), []).append(path)

print(f"{len(paths)} endpoints with slack below {args.below:.3f} ns in {len(classes)} classes")
print(f"{'class':<62} {'endpoints':>9} {'worst':>8} {'nets':>6} {'cells':>5}  kind")
for name, members in classes.items():
    wire, cell, cells = shares(members[0])
    share = wire / (wire + cell) if wire + cell else 0.0
    kind = "wire" if share >= WIRE_SHARE else "logic depth"
    print(f"{name:<62} {len(members):>9} {members[0]['slack']:>8.3f} {share:>6.0%} {cells:>5}  {kind}")
if args.stages:
    for name, members in classes.items():
        print(f"\n{name}: worst path, {members[0]['start']} to {members[0]['end']}, slack {members[0]['slack']:.3f} ns")
        for delay, time, pin, master in members[0]["stages"]:
            print(f"  {delay:7.3f} {time:7.3f}  {pin} ({master})")
