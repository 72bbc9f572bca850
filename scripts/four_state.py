#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# four_state.py  Judge of the four-state reset run
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CONTROL_OUTPUTS = ["in_ready", "rsp_valid", "rsp_last", "pix_valid", "pix_sof", "pix_eol"] + \
                  [f"scan_out[{chain}]" for chain in range(8)]
DATA_OUTPUTS = ["rsp_data", "pix_data"]
RULES = ["fabric_reset_ports_low", "core_reset_pix_valid_low", "core_reset_in_ready_low"]

OUTPUT_LINE = re.compile(r"OUTPUT (\S+)\s+(core_clk|fabric_clk)\s+known from edge (\d+)\s+last unknown edge\s+(-?\d+)"
                         r"\s+samples\s+(\d+)\s+unknown\s+(\d+)\s+(pass|FAIL)")
DATA_LINE = re.compile(r"DATA\s+(\S+)\s+while (\w+)\s+samples\s+(\d+)\s+unknown\s+(\d+)\s+(pass|FAIL)")
RULE_LINE = re.compile(r"RULE\s+(\S+)\s+checked\s+(\d+)\s+violations\s+(\d+)\s+(pass|FAIL)")
EXCHANGE_LINE = re.compile(r"EXCHANGE responses (\d+)\s+missing (\d+)")
FRAME_LINE = re.compile(r"FRAME first pair (-?\d+) cycles after the sync\s+pairs (\d+)\s+lines (\d+)")
VERDICT_LINE = re.compile(r"FOUR-STATE (PASS|FAIL) (\d+) errors")
REPORT_WORDS = ("OUTPUT", "DATA", "RULE", "EXCHANGE", "FRAME", "FOUR-STATE")


class CannotJudge(Exception):
    pass


def read_log(path):
    if not path.is_file():
        raise CannotJudge(f"missing simulation log {path}")
    found = {"outputs": {}, "data": {}, "rules": {}, "errors": [], "exchange": None, "frame": None, "verdict": None}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if "ERROR" in line or line.startswith("FATAL"):
            found["errors"].append(line.strip())
        if not line.startswith(REPORT_WORDS):
            continue
        if match := OUTPUT_LINE.fullmatch(line):
            found["outputs"][match[1]] = match
        elif match := DATA_LINE.fullmatch(line):
            found["data"][match[1]] = match
        elif match := RULE_LINE.fullmatch(line):
            found["rules"][match[1]] = match
        elif match := EXCHANGE_LINE.fullmatch(line):
            found["exchange"] = match
        elif match := FRAME_LINE.fullmatch(line):
            found["frame"] = match
        elif match := VERDICT_LINE.fullmatch(line):
            found["verdict"] = match
        else:
            raise CannotJudge(f"{path}:{number}: unreadable line '{line}'")
    missing = [name for name in CONTROL_OUTPUTS if name not in found["outputs"]]
    missing += [name for name in DATA_OUTPUTS if name not in found["data"]]
    missing += [name for name in RULES if name not in found["rules"]]
    missing += [word for word in ("exchange", "frame", "verdict") if found[word] is None]
    if missing:
        raise CannotJudge(f"{path}: the run reports nothing on {', '.join(missing)}")
    return found


def judge(args):
    if args.status is None:
        raise CannotJudge("no exit status of the simulator given")
    found = read_log(args.log)
    failed = []

    print(f"{'output':<15}{'clock':<12}{'known from':>11}{'last x':>8}{'samples':>9}{'unknown':>9}  result")
    for name in CONTROL_OUTPUTS:
        match = found["outputs"][name]
        clock, known_from, last_unknown, samples, unknown = match[2], int(match[3]), int(match[4]), int(match[5]), int(match[6])
        passed = unknown == 0 and samples > 0
        print(f"{name:<15}{clock:<12}{known_from:>11}{last_unknown:>8}{samples:>9}{unknown:>9}  {'pass' if passed else 'FAIL'}")
        if not passed:
            failed.append(f"{name} is x or z at {unknown} of {samples} samples, the last at {clock} edge {last_unknown}")
    for name in DATA_OUTPUTS:
        match = found["data"][name]
        samples, unknown = int(match[3]), int(match[4])
        passed = unknown == 0 and samples > 0
        print(f"{name:<15}{'while ' + match[2]:<23}{'':>8}{samples:>9}{unknown:>9}  {'pass' if passed else 'FAIL'}")
        if not passed:
            failed.append(f"{name} is x or z at {unknown} of {samples} samples with {match[2]} high"
                          if samples else f"{name} was never sampled with {match[2]} high")
    for name in RULES:
        match = found["rules"][name]
        checked, violations = int(match[2]), int(match[3])
        passed = violations == 0 and checked > 0
        print(f"{name:<34}{'':>6}{checked:>9}{violations:>9}  {'pass' if passed else 'FAIL'}")
        if not passed:
            failed.append(f"rule {name} broken at {violations} of {checked} samples")

    if int(found["exchange"][2]):
        failed.append(f"{found['exchange'][2]} responses missing")
    if int(found["frame"][3]) == 0:
        failed.append("no line of the frame was seen")
    if found["errors"]:
        failed.append(f"{len(found['errors'])} error lines, the first: {found['errors'][0]}")
    if found["verdict"][1] != "PASS":
        failed.append("the testbench reports a failure")
    if args.status != 0:
        failed.append(f"the simulator exited with status {args.status}")

    print(f"responses {found['exchange'][1]}, first pair {found['frame'][1]} cycles after the frame sync, "
          f"{found['frame'][3]} lines")
    for reason in dict.fromkeys(failed):
        print(f"fail: {reason}")
    print(f"FOUR-STATE {'FAIL' if failed else 'PASS'} ({args.label})")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Judges the log of a four-state run after reset.")
    parser.add_argument("--log", type=Path, required=True, help="simulation log")
    parser.add_argument("--status", type=int, help="exit status of the simulator")
    parser.add_argument("--label", default="run", help="name of the run in the verdict")
    args = parser.parse_args()
    try:
        return judge(args)
    except CannotJudge as error:
        print(f"four_state: cannot judge: {error}", file=sys.stderr)
        print(f"FOUR-STATE FAIL ({args.label})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
