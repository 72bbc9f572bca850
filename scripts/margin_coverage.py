#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# margin_coverage.py  Stage margins against the loss to sign-off
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

STAGES = ["place", "cts", "grt"]
COLUMNS = ["run"] + [f"{stage}_wns_ns" for stage in STAGES] + ["signoff_wns_ns"]
RUNS_NEEDED = 3

# Hold at the fast corner in each mode: the routed hold stage's report after
# its repair, and sign-off's. Runs from before that stage hold "-" there.
MODES = ["func", "shift"]
HOLD_STAGE = "route"
HOLD_COLUMNS = [f"{HOLD_STAGE}_hold_{mode}_ns" for mode in MODES] + [f"signoff_hold_{mode}_ns" for mode in MODES]
ROUTED_HOLD = re.compile(r"^routed (\w+) fast hold WNS (-?[\d.]+) ns$", re.M)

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
        match = re.fullmatch(r"set\s+(?:::)?(setup|hold)_margin_ns\((\w+)\)\s+([\d.]+)", text)
        if not match:
            raise CannotJudge(f"{path}:{number}: unreadable line '{text}'")
        margins[(match[1], match[2])] = float(match[3])
    missing = [f"setup {stage}" for stage in STAGES if ("setup", stage) not in margins]
    if ("hold", HOLD_STAGE) not in margins:
        missing.append(f"hold {HOLD_STAGE}")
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
            run = {"run": row["run"], **{column: float(row[column]) for column in COLUMNS[1:]}}
            for column in HOLD_COLUMNS:
                value = row.get(column, "-")
                run[column] = None if value == "-" else float(value)
        except ValueError:
            raise CannotJudge(f"{path}:{number}: a slack that is not a number") from None
        runs.append(run)
    return runs


def check(args):
    margins = read_margins(args.margins)
    runs = read_runs(args.runs)[-RUNS_NEEDED:]
    if not runs:
        raise CannotJudge(f"{args.runs} holds no run")

    failed = []
    print(f"{'run':<22}{'stage':<7}{'wns_ns':>9}{'signoff_ns':>12}{'loss_ns':>9}{'margin_ns':>11}  covered")
    for run in runs:
        for stage in STAGES:
            margin = margins[("setup", stage)]
            wns = run[f"{stage}_wns_ns"]
            loss = wns - run["signoff_wns_ns"]
            covered = loss <= margin + 1e-9
            print(f"{run['run']:<22}{stage:<7}{wns:>9.3f}{run['signoff_wns_ns']:>12.3f}{loss:>9.3f}"
                  f"{margin:>11.2f}  {'yes' if covered else 'NO'}")
            if not covered:
                failed.append(f"{run['run']}: the {stage} margin of {margin:.2f} ns misses a loss of {loss:.3f} ns")
    if len(runs) < RUNS_NEEDED:
        failed.append(f"the record needs the sign-off run and the two before it; {args.runs} holds {len(runs)}")

    # Hold, with the routed hold stage's margin, in each mode
    margin = margins[("hold", HOLD_STAGE)]
    print(f"{'run':<22}{'mode':<7}{'hold_ns':>9}{'signoff_ns':>12}{'loss_ns':>9}{'margin_ns':>11}  covered")
    for run in runs:
        if any(run[column] is None for column in HOLD_COLUMNS):
            failed.append(f"{run['run']}: no routed hold figures; the hold record needs the sign-off run and the two before it")
            continue
        for mode in MODES:
            stage_slack = run[f"{HOLD_STAGE}_hold_{mode}_ns"]
            signoff = run[f"signoff_hold_{mode}_ns"]
            loss = stage_slack - signoff
            covered = loss <= margin + 1e-9
            print(f"{run['run']:<22}{mode:<7}{stage_slack:>9.3f}{signoff:>12.3f}{loss:>9.3f}{margin:>11.2f}  "
                  f"{'yes' if covered else 'NO'}")
            if not covered:
                failed.append(f"{run['run']}: the routed hold margin of {margin:.2f} ns misses a {mode} loss of {loss:.3f} ns")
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
    report = read_text(args.signoff_report)
    try:
        figures = json.loads(report)["figures"]
        signoff = float(figures["setup_slack_ns"])
        signoff_hold = [float(figures[f"hold_slack_{mode}_ff_n40C_1v95_ns"]) for mode in MODES]
    except (ValueError, KeyError, TypeError):
        raise CannotJudge(f"no figure setup_slack_ns or hold_slack_MODE_ff_n40C_1v95_ns in {args.signoff_report}") from None
    routed = {}
    for mode, path in zip(MODES, [args.hold_func_report, args.hold_shift_report]):
        found = dict(ROUTED_HOLD.findall(read_text(path)))
        if mode not in found:
            raise CannotJudge(f"no line 'routed {mode} fast hold WNS' in {path}")
        routed[mode] = float(found[mode])
    values = [min(place), float(cts[-1]), grt, signoff] + [routed[mode] for mode in MODES] + signoff_hold
    print("\t".join([args.name] + [f"{value:.3f}" for value in values]))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checks that each stage's margin covers its loss to sign-off.")
    commands = parser.add_subparsers(dest="command", required=True)
    judge = commands.add_parser("check", help="judge the last three runs of the table")
    judge.add_argument("--runs", type=Path, default=Path("runs/stage_wns.tsv"))
    judge.add_argument("--margins", type=Path, default=Path("build/setup/margins.tcl"))
    line = commands.add_parser("row", help="print a table row for a finished run")
    line.add_argument("name")
    line.add_argument("--place-report", type=Path, required=True, help="placed-block timing report, function mode")
    line.add_argument("--cts-log", type=Path, required=True, help="log of the tree stage, with repair")
    line.add_argument("--grt-metrics", type=Path, required=True, help="metrics of the global routing stage (JSON)")
    line.add_argument("--hold-func-report", type=Path, required=True, help="routed hold report, function mode")
    line.add_argument("--hold-shift-report", type=Path, required=True, help="routed hold report, shift mode")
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
