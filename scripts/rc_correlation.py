#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rc_correlation.py  Layer RC estimates against extracted parasitics
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

DELAY_LIMIT_PCT = 5.0
CAPACITANCE_LIMIT_PCT = 10.0
PATH_COUNT = 200
MATCHED_NETS_PCT = 99.0

# The specification measures the layer RC on the delay of the worst setup
# paths at every corner. Hold paths can be compared with --check hold, and
# --record-only prints such a comparison without judging it.
CHECK_OF_CORNER = {"slow": "setup", "typical": "setup", "fast": "setup"}
PATH_TYPE = {"setup": "max", "hold": "min"}

HERE = Path(__file__).resolve().parent


class CannotJudge(Exception):
    pass


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

def read_cuts(path):
    """Cut resistance in ohms from the set-up's set_layer_rc -via lines (kohm)."""
    cuts = []
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["set_layer_rc"] and "-via" in words:
            options = dict(zip(words[1::2], words[2::2]))
            cuts += [options["-via"], f"{float(options['-resistance']) * 1e3:.6g}"]
    if not cuts:
        raise CannotJudge(f"{path} sets no cut resistance")
    return " ".join(cuts)


def run_session(args, session, out, tool, design):
    environment = dict(os.environ)
    environment.update({
        "RC_SESSION": session,
        "RC_CORNER": args.corner,
        "RC_OUT": str(out),
        "RC_LIBERTY": " ".join(str(path.resolve()) for path in args.liberty),
        "RC_DESIGN": str(design.resolve()),
        "RC_LEF": " ".join(str(path.resolve()) for path in args.lef or []),
        "RC_SDC": " ".join(str(path.resolve()) for path in args.sdc),
        "RC_SETUP": str(args.setup.resolve()),
        "RC_SPEF": str(args.spef.resolve()),
        "RC_CUTS": read_cuts(args.setup / f"rc_{args.corner}.tcl"),
        "RC_COUNT": str(args.paths),
        "RC_DELAY": PATH_TYPE[args.check],
    })
    command = [tool, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(HERE / "rc_correlation.tcl")]
    log = out / f"{session}.log"
    with open(log, "w") as stream:
        try:
            # Run from where the script was called, since constraints may source files by relative path.
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except FileNotFoundError:
            raise CannotJudge(f"no such program: {tool}") from None
        except subprocess.TimeoutExpired:
            raise CannotJudge(f"the {session} session ran past {args.timeout} s; see {log}") from None
    text = log.read_text(errors="replace")
    if result.returncode != 0 or re.search(r"^\[ERROR |^Error: ", text, re.M):
        raise CannotJudge(f"the {session} session failed (exit {result.returncode}); see {log}")


def worst_paths(out, count, check_kind):
    """The worst paths under sign-off's parasitics, one per start and end, across path groups."""
    found = {}
    for index, check in enumerate(read_checks(out / "extracted_paths.json")):
        path = describe(check, f"extracted path {index}")
        if path["type"] != PATH_TYPE[check_kind]:
            raise CannotJudge(f"extracted path {index} is a {path['type']} path, not a {check_kind} path")
        key = (path["from"], path["to"])
        if key not in found or path["slack"] < found[key]["slack"]:
            found[key] = path
    if not found:
        raise CannotJudge("the extracted session reported no path")
    return sorted(found.values(), key=lambda path: path["slack"])[:count]


def write_pairs(paths, out):
    lines = []
    for path in paths:
        lines.append("\t".join(path["from"] + path["to"]))
    (out / "paths.tsv").write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# The one timer message that may precede a JSON report: with core_clk at
# 11.111 ns and fabric_clk at 20 ns the timer finds no common period of the
# two clocks while it reports the first crossing path, and writes that into
# the report's file. Any other line before the report is refused.
KNOWN_MESSAGES = (
    "[WARNING STA-1010] No common period was found between clocks core_clk and fabric_clk.",
)


# Reports that began with a known message, by message, for one note each
PRECEDED = {}


def read_checks(path):
    try:
        text = path.read_text()
        lines = text.split("\n")
        while lines and lines[0].strip() in KNOWN_MESSAGES:
            PRECEDED.setdefault(lines[0].strip(), []).append(path.name)
            lines.pop(0)
        checks = json.loads("\n".join(lines)).get("checks")
    except (OSError, ValueError) as error:
        raise CannotJudge(f"{path}: {error}") from None
    if not isinstance(checks, list):
        raise CannotJudge(f"{path}: no list of checks")
    return checks


def describe(check, where):
    """Startpoint, endpoint and data delay of one reported path."""
    try:
        launch = check.get("source_clock_path") or []
        points = check["source_path"]
        start_time = launch[-1]["arrival"] if launch else points[0]["arrival"]
        first = launch[-1] if launch else points[0]
        last = points[-1]
        return {
            "type": check["path_type"],
            "from": ("pin" if first["instance"] else "port", first["pin"]),
            "to": ("pin" if last["instance"] else "port", last["pin"]),
            "delay": (check["data_arrival_time"] - start_time) * 1e9,
            "slack": check["slack"] * 1e9,
        }
    except (KeyError, IndexError, TypeError) as error:
        raise CannotJudge(f"{where}: a path lacks {error}") from None


def read_spef_totals(path):
    """Total capacitance of every net in pF, names with '/' as divider."""
    try:
        text = path.read_text(errors="replace")
    except OSError as error:
        raise CannotJudge(f"{path}: {error}") from None
    unit = re.search(r"^\*C_UNIT\s+([\d.eE+-]+)\s+(FF|PF)\b", text, re.M | re.I)
    if not unit or "*D_NET" not in text:
        raise CannotJudge(f"{path}: no *C_UNIT or no *D_NET")
    scale = float(unit[1]) * (1e-3 if unit[2].upper() == "FF" else 1.0)
    divider = re.search(r"^\*DIVIDER\s+(\S)", text, re.M)
    divider = divider[1] if divider else "/"
    names = {}
    head = text[:text.index("*D_NET")]
    if "*NAME_MAP" in head:
        for key, name in re.findall(r"^(\*\d+)\s+(\S+)", head[head.index("*NAME_MAP"):], re.M):
            names[key] = name
    totals = {}
    for line in re.findall(r"^\*D_NET\s+.*$", text, re.M):
        words = line.split()
        if len(words) != 3:
            raise CannotJudge(f"{path}: unreadable line '{line}'")
        name = names.get(words[1], words[1])
        name = name.replace(divider, "/").replace("\\", "")
        try:
            totals[name] = float(words[2]) * scale
        except ValueError:
            raise CannotJudge(f"{path}: unreadable line '{line}'") from None
    return totals


# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------

def compare_paths(out, session, extracted, check_kind):
    rows = []
    for index, path in enumerate(extracted):
        checks = read_checks(out / session / f"{index}.json")
        if len(checks) != 1:
            raise CannotJudge(f"{session} path {index} ({path['from'][1]} to {path['to'][1]}) was reported {len(checks)} times")
        estimate = describe(checks[0], f"{session} path {index}")
        if estimate["type"] != PATH_TYPE[check_kind]:
            raise CannotJudge(f"{session} path {index} ({path['from'][1]} to {path['to'][1]}) is a "
                              f"{estimate['type']} path, not a {check_kind} path")
        if estimate["from"] != path["from"] or estimate["to"] != path["to"]:
            raise CannotJudge(f"{session} path {index} runs from {estimate['from'][1]} to {estimate['to'][1]}, "
                              f"not from {path['from'][1]} to {path['to'][1]}")
        if path["delay"] <= 0:
            raise CannotJudge(f"extracted path {index} has a delay of {path['delay']:.3f} ns")
        error = 100.0 * (estimate["delay"] - path["delay"]) / path["delay"]
        rows.append((path, estimate, error))
    return rows


def compare_capacitance(estimated_caps, extracted_caps):
    matched = set(estimated_caps) & set(extracted_caps)
    matched_pct = 100.0 * len(matched) / len(extracted_caps)
    total_estimated = sum(estimated_caps.values())
    total_extracted = sum(extracted_caps.values())
    error = 100.0 * (total_estimated - total_extracted) / total_extracted
    return (len(estimated_caps), len(extracted_caps), matched_pct, total_estimated, total_extracted, error)


def judge(out, count, session, check_kind):
    rows = compare_paths(out, session, worst_paths(out, count, check_kind), check_kind)
    caps = compare_capacitance(read_spef_totals(out / f"{session}.spef"), read_spef_totals(out / "extracted.spef"))
    return rows, caps


def report(rows, caps, count, title, judged, check_kind):
    errors = [error for *_, error in rows]
    worst = max(rows, key=lambda row: abs(row[2]))
    within = sum(1 for error in errors if abs(error) <= DELAY_LIMIT_PCT)
    # Error in ps of each path, estimate less extraction
    offsets = [1e3 * (estimate["delay"] - extracted["delay"]) for extracted, estimate, _ in rows]
    estimated_nets, extracted_nets, matched_pct, total_estimated, total_extracted, cap_error = caps
    figures = [
        ("paths compared", f"{len(rows)} {check_kind} paths"),
        ("delay error mean", f"{sum(errors) / len(errors):+.2f} %"),
        ("delay error worst", f"{worst[2]:+.2f} %  ({worst[0]['from'][1]} to {worst[0]['to'][1]}, "
                              f"{worst[1]['delay']:.3f} ns against {worst[0]['delay']:.3f} ns)"),
        ("delay error range", f"{min(offsets):+.1f} to {max(offsets):+.1f} ps  "
                              f"(worst path {1e3 * (worst[1]['delay'] - worst[0]['delay']):+.1f} ps)"),
        (f"paths within {DELAY_LIMIT_PCT:.0f} %", f"{within} of {len(rows)}"),
        ("nets", f"{estimated_nets} against {extracted_nets} extracted ({matched_pct:.1f} % of these in both)"),
        ("total capacitance", f"{total_estimated:.4f} pF against {total_extracted:.4f} pF"),
        ("capacitance error", f"{cap_error:+.2f} %"),
    ]
    lines = [title] + [f"  {name:<20}{value}" for name, value in figures]
    if len(rows) < count:
        lines.append(f"  note: the layout has {len(rows)} constrained paths by start and end, fewer than {count}")

    failed = []
    if judged:
        if within < len(rows):
            failed.append(f"{len(rows) - within} of {len(rows)} paths differ by more than {DELAY_LIMIT_PCT:.0f} % in delay")
        if matched_pct < MATCHED_NETS_PCT:
            failed.append(f"only {matched_pct:.1f} % of the extracted nets are in both files; they are not of one layout")
        if abs(cap_error) > CAPACITANCE_LIMIT_PCT:
            failed.append(f"total capacitance differs by {cap_error:+.2f} %, over {CAPACITANCE_LIMIT_PCT:.0f} %")
    return lines, failed


def write_table(rows, path):
    lines = ["index\tfrom\tto\testimated_ns\textracted_ns\terror_pct\textracted_slack_ns"]
    for index, (extracted, estimate, error) in enumerate(rows):
        lines.append(f"{index}\t{extracted['from'][1]}\t{extracted['to'][1]}\t{estimate['delay']:.4f}"
                     f"\t{extracted['delay']:.4f}\t{error:+.2f}\t{extracted['slack']:.4f}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compares the set-up's layer RC with sign-off's extraction.")
    parser.add_argument("--design", type=Path, help="routed layout as sign-off reads it (.odb, or .def with --lef)")
    parser.add_argument("--lef", type=Path, nargs="+", help="technology, cell and macro LEF for a .def layout")
    parser.add_argument("--sdc", type=Path, nargs="+", help="constraints of the mode")
    parser.add_argument("--liberty", type=Path, nargs="+", help="Liberty files of the corner, macros included")
    parser.add_argument("--spef", type=Path, help="sign-off's extracted parasitics of the corner")
    parser.add_argument("--flow-db", type=Path, help="the flow's own database with its global routes (optional)")
    parser.add_argument("--judge-global-route", action="store_true",
                        help="hold the global-route estimate of --flow-db to the limits too")
    parser.add_argument("--corner", default="slow", choices=sorted(CHECK_OF_CORNER),
                        help="corner of the set-up (default: slow)")
    parser.add_argument("--check", choices=sorted(PATH_TYPE),
                        help="paths to compare (default: setup, the specification's measure, at every corner)")
    parser.add_argument("--record-only", action="store_true",
                        help="compare and print, but hold nothing to the limits; a comparison that cannot be "
                             "made still fails")
    parser.add_argument("--setup", type=Path, default=Path("build/setup"))
    parser.add_argument("--out", type=Path, help="work folder (default: build/setup/correlation/CORNER)")
    parser.add_argument("--paths", type=int, default=PATH_COUNT)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--judge", type=Path, metavar="FOLDER", help="judge the files of an earlier run in FOLDER")
    args = parser.parse_args()
    args.check = args.check or CHECK_OF_CORNER[args.corner]

    sessions = [("layer_rc", "layer RC on the routed wires" + (" (recorded, not judged)" if args.record_only else ""),
                 not args.record_only)]
    global_route = ("global_route", "global-route estimate" + ("" if args.judge_global_route else " (not judged)"),
                    args.judge_global_route)
    try:
        if args.judge:
            out = args.judge
            if (out / "global_route.spef").exists():
                sessions.append(global_route)
        else:
            for name in ("design", "sdc", "liberty", "spef"):
                if not getattr(args, name):
                    raise CannotJudge(f"--{name} is needed")
            if args.design.suffix == ".def" and not args.lef:
                raise CannotJudge("a .def layout needs --lef")
            rules = args.setup / f"layer_rc_{args.corner}.rules"
            needed = [args.design, args.spef, rules, args.setup / "layer_rc.tcl", args.setup / f"rc_{args.corner}.tcl",
                      *args.sdc, *args.liberty, *(args.lef or [])]
            needed += [args.flow_db] if args.flow_db else []
            for path in needed:
                if not path.is_file():
                    raise CannotJudge(f"missing file {path}")
            out = (args.out or args.setup / "correlation" / args.corner).resolve()
            if out.exists():
                shutil.rmtree(out)
            out.mkdir(parents=True)
            shutil.copy(rules, out / "layer_rc.rules")
            (out / "extracted.spef").symlink_to(args.spef.resolve())

            # Sign-off's extraction is read by the open timer, as sign-off does.
            run_session(args, "extracted", out, "openroad", args.design)
            write_pairs(worst_paths(out, args.paths, args.check), out)
            run_session(args, "layer_rc", out, "openroad", args.design)
            if args.flow_db:
                # The flow's own tool, as the make include names it, reads its database.
                run_session(args, "global_route", out, os.environ.get("OPENROAD_EXE", "openroad"), args.flow_db)
                sessions.append(global_route)
        results = [(session, title, judged, *judge(out, args.paths, session, args.check))
                   for session, title, judged in sessions]
    except CannotJudge as error:
        print(f"rc_correlation: cannot judge: {error}", file=sys.stderr)
        print("RC CORRELATION FAIL")
        return 1

    text = [f"note: {len(names)} reports began with the timer's message, which was read past: {message}"
            for message, names in PRECEDED.items()]
    failed = []
    for session, title, judged, rows, caps in results:
        if not args.judge:
            write_table(rows, out / f"{session}_paths.tsv")
        lines, reasons = report(rows, caps, args.paths, f"{args.corner} corner, {title}", judged, args.check)
        text += lines + [""]
        failed += reasons
    text += [f"fail: {reason}" for reason in failed]
    text.append("RC CORRELATION " + ("FAIL" if failed else "RECORDED" if args.record_only else "PASS"))
    if not args.judge:
        (out / "summary.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
