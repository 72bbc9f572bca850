#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# grade_design.py  Design description of a speed grade
# -----------------------------------------------------------------------------
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--clock", required=True)
parser.add_argument("--period", type=float, required=True)
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)

clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    sys.exit(f"grade_design: {args.design} has {len(clocks)} clocks named {args.clock}")
clocks[0]["period_ns"] = args.period
clocks[0]["target_ns"] = args.period

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
