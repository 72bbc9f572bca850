#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# margin_coverage.py  Stage setup margins against the loss to sign-off
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

STAGES = ["place", "cts", "grt"]
COLUMNS = ["run"] + [f"{stage}_wns_ns" for stage in STAGES] + ["signoff_wns_ns"]
RUNS_NEEDED = 3

# Worst setup slack of each stage: placement from the placed-block report
# (ideal clocks), the tree stage from its log after repair, global routing
# from the flow's metric
PLACE_WNS = re.compile(r"^\S+\s+setup WNS\s+(-?[\d.]+) ns$", re.M)
CTS_WNS = re.compile(r"^worst slack max (-?[\d.]+)$", re.M)
GRT_METRIC = "globalroute__timing__setup__ws"


class CannotJudge(Exception):
    pass


def read_margins(path):
    if not path.is_file():
        raise CannotJudge(f"missing file {path}")
    margins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(?:::)?setup_margin_ns\((\w+)\)\s+([\d.]+)", text)
        if not match:
            raise CannotJudge(f"{path}:{number}: unreadable line '{text}'")
        margins[match[1]] = float(match[2])
    missing = [stage for stage in STAGES if stage not in margins]
    if missing:
        raise CannotJudge(f"{path} gives no margin for {', '.join(missing)}")
    return margins


def read_runs(path):
    if not path.is_file():
        raise CannotJudge(f"missing file {path}")
    lines = [(number, line) for number, line in enumerate(path.read_text().splitlines(), 1)
             if line.strip() and not line.startswith("#")]
    if not lines:
        raise CannotJudge(f"{path} is empty")
    header = lines[0][1].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise CannotJudge(f"{path}: the header lacks {', '.join(missing)}")
    runs = []
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CannotJudge(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        try:
            runs.append({"run": row["run"], **{column: float(row[column]) for column in COLUMNS[1:]}})
        except ValueError:
            raise CannotJudge(f"{path}:{number}: a WNS that is not a number") from None
    return runs


def check(args):
    margins = read_margins(args.margins)
    runs = read_runs(args.runs)[-RUNS_NEEDED:]
    if not runs:
        raise CannotJudge(f"{args.runs} holds no run")

    failed = []
    print(f"{'run':<16}{'stage':<7}{'wns_ns':>9}{'signoff_ns':>12}{'loss_ns':>9}{'margin_ns':>11}  covered")
    for run in runs:
        for stage in STAGES:
            wns = run[f"{stage}_wns_ns"]
            loss = wns - run["signoff_wns_ns"]
            covered = loss <= margins[stage] + 1e-9
            print(f"{run['run']:<16}{stage:<7}{wns:>9.3f}{run['signoff_wns_ns']:>12.3f}{loss:>9.3f}"
                  f"{margins[stage]:>11.2f}  {'yes' if covered else 'NO'}")
            if not covered:
                failed.append(f"{run['run']}: the {stage} margin of {margins[stage]:.2f} ns misses a loss of {loss:.3f} ns")
    if len(runs) < RUNS_NEEDED:
        failed.append(f"the record needs the sign-off run and the two before it; {args.runs} holds {len(runs)}")
    for reason in failed:
        print(f"fail: {reason}")
    print("MARGIN COVERAGE " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def read_text(path):
    try:
        return path.read_text()
    except OSError:
        raise CannotJudge(f"missing file {path}") from None


def row(args):
    """One line of the runs table from the stage reports and sign-off's report."""
    place = [float(value) for value in PLACE_WNS.findall(read_text(args.place_report))]
    if not place:
        raise CannotJudge(f"no setup WNS line in {args.place_report}")
    cts = CTS_WNS.findall(read_text(args.cts_log))
    if not cts:
        raise CannotJudge(f"no line 'worst slack max' in {args.cts_log}")
    try:
        grt = float(json.loads(read_text(args.grt_metrics))[GRT_METRIC])
    except (ValueError, KeyError, TypeError):
        raise CannotJudge(f"no {GRT_METRIC} in {args.grt_metrics}") from None
    try:
        report = json.loads(read_text(args.signoff_report))
        signoff = float(report["figures"]["setup_slack_ns"])
    except (ValueError, KeyError, TypeError):
        raise CannotJudge(f"no figure setup_slack_ns in {args.signoff_report}") from None
    values = [min(place), float(cts[-1]), grt, signoff]
    print("\t".join([args.name] + [f"{value:.3f}" for value in values]))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checks that each stage's setup margin covers its loss to sign-off.")
    commands = parser.add_subparsers(dest="command", required=True)
    judge = commands.add_parser("check", help="judge the last three runs of the table")
    judge.add_argument("--runs", type=Path, default=Path("runs/stage_wns.tsv"))
    judge.add_argument("--margins", type=Path, default=Path("build/setup/margins.tcl"))
    line = commands.add_parser("row", help="print a table row for a finished run")
    line.add_argument("name")
    line.add_argument("--place-report", type=Path, required=True, help="placed-block timing report, function mode")
    line.add_argument("--cts-log", type=Path, required=True, help="log of the tree stage, with repair")
    line.add_argument("--grt-metrics", type=Path, required=True, help="metrics of the global routing stage (JSON)")
    line.add_argument("--signoff-report", type=Path, required=True, help="sign-off's report.json")
    args = parser.parse_args()
    try:
        return check(args) if args.command == "check" else row(args)
    except CannotJudge as error:
        print(f"margin_coverage: cannot judge: {error}", file=sys.stderr)
        print("MARGIN COVERAGE FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
