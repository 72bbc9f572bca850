#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# read_path_trace.py  Port 1 read paths traced net by net
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from net_context import CannotMeasure, Grid, census, read_routes, read_widths  # noqa: E402

SRAM = "g_bank[{}].u_bank.u_sram"
REACH = 1.68        # um, net_context.py's default
SYNTHESIS_NAME = re.compile(r"_\d+_$")
BUFFER_CELL = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)")


class CannotTrace(Exception):
    pass


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

def run_session(args, session, spef):
    environment = dict(os.environ)
    environment.update({
        "TRACE_SESSION": session,
        "TRACE_OUT": str(args.out.resolve()),
        "TRACE_LIBERTY": " ".join(str(path.resolve()) for path in args.liberty),
        "TRACE_LEF": " ".join(str(path.resolve()) for path in args.lef),
        "TRACE_DEF": str(args.def_file.resolve()),
        "TRACE_SDC": " ".join(str(path.resolve()) for path in args.sdc),
        "TRACE_SPEF": str(spef.resolve()),
        "TRACE_ENTRIES": " ".join(f"{entry} {pattern}" for entry, (_, pattern) in args.entries.items()),
    })
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(HERE / "read_path_trace.tcl")]
    log = args.out / f"{session}.log"
    with open(log, "w") as stream:
        try:
            # Constraints may source files by relative path, so the session runs where the script was called.
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except FileNotFoundError:
            raise CannotTrace("no such program: openroad") from None
        except subprocess.TimeoutExpired:
            raise CannotTrace(f"the {session} session ran past {args.timeout} s; see {log}") from None
    text = log.read_text(errors="replace")
    if result.returncode != 0 or re.search(r"^\[ERROR |^Error: ", text, re.M):
        raise CannotTrace(f"the {session} session failed (exit {result.returncode}); see {log}")


TIME_LINE = re.compile(r"^\s*(?:-?[\d.]+\s+)*(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(")


def read_path(name):
    """Slack and points of the worst path in one report, with the text report's times (ns) added."""
    try:
        checks = json.loads(name.with_suffix(".json").read_text()).get("checks")
        if not checks:
            raise CannotTrace(f"{name}.json: no path found")
        worst = min(checks, key=lambda check: check["slack"])
        points = [worst["source_clock_path"][-1]] + worst["source_path"]
        text = name.with_suffix(".txt").read_text().split("data arrival time")[0]
        times = [(match[2], float(match[1])) for match in map(TIME_LINE.match, text.splitlines()) if match]
    except OSError as error:
        raise CannotTrace(f"no report: {error}") from None
    except ValueError as error:
        raise CannotTrace(f"{name}: {error}") from None
    except (AttributeError, KeyError, IndexError, TypeError) as error:
        raise CannotTrace(f"{name}.json: a path lacks {error}") from None
    if len(checks) != 1 or [pin for pin, _ in times] != [point.get("pin") for point in points]:
        raise CannotTrace(f"{name}: the text and JSON reports do not give one and the same path")
    for point, (_, time) in zip(points, times):
        point["time"] = time
    return worst["slack"] * 1e9, points


# ---------------------------------------------------------------------------
# Views and parasitics
# ---------------------------------------------------------------------------

def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", "").replace('"', " ").replace(",", " ").split()]
    except ValueError:
        raise CannotTrace(f"{where}: unreadable values '{text.strip()}'") from None


def read_sram_table(liberty_files):
    """Loads (pF), slews (ns) and clk1 to dout1 delays (ns) of the SRAM view."""
    for path in liberty_files:
        text = path.read_text(errors="replace")
        bus = re.search(r"\bbus\s*\(\s*dout1\s*\)", text)
        if not bus:
            continue
        template = re.search(r"lu_table_template\s*\(\s*CELL_TABLE\s*\)\s*\{(.*?)\}", text, re.S)
        rise = re.search(r"cell_rise\s*\(\s*CELL_TABLE\s*\)\s*\{\s*values\s*\((.*?)\)\s*;", text[bus.end():], re.S)
        if not template or not rise:
            raise CannotTrace(f"{path}: no CELL_TABLE template or dout1 delay table")
        slews = numbers(re.search(r"index_1\s*\((.*?)\)", template[1], re.S)[1], path)
        loads = numbers(re.search(r"index_2\s*\((.*?)\)", template[1], re.S)[1], path)
        values = numbers(rise[1], path)
        if len(values) != len(slews) * len(loads):
            raise CannotTrace(f"{path}: the dout1 table has {len(values)} values, not {len(slews) * len(loads)}")
        rows = [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
        return slews, loads, rows
    raise CannotTrace("no Liberty file holds the SRAM's dout1 pins")


def interpolate(axis, value):
    index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
    low, high = axis[index], axis[index + 1]
    return index, (value - low) / (high - low)


def sram_delay(table, slew, load):
    slews, loads, rows = table
    i, u = interpolate(slews, slew)
    j, v = interpolate(loads, load)
    top = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    bottom = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return top + u * (bottom - top)


def read_spef_nets(path, wanted):
    """Resistance (ohm), capacitance and coupling part (fF) of the nets named."""
    text = path.read_text(errors="replace")
    unit_c = re.search(r"^\*C_UNIT\s+(\S+)\s+(FF|PF)\b", text, re.M | re.I)
    unit_r = re.search(r"^\*R_UNIT\s+(\S+)\s+(OHM|KOHM)\b", text, re.M | re.I)
    if not unit_c or not unit_r or "*D_NET" not in text:
        raise CannotTrace(f"{path}: no *C_UNIT, *R_UNIT or *D_NET")
    c_scale = float(unit_c[1]) * (1.0 if unit_c[2].upper() == "FF" else 1e3)
    r_scale = float(unit_r[1]) * (1.0 if unit_r[2].upper() == "OHM" else 1e3)
    divider = re.search(r"^\*DIVIDER\s+(\S)", text, re.M)
    divider = divider[1] if divider else "/"
    head = text[:text.index("*D_NET")]
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)", head[head.index("*NAME_MAP"):], re.M)) if "*NAME_MAP" in head else {}

    found = {}
    for block in re.finditer(r"^\*D_NET\s+(\S+)\s+(\S+)\s*$(.*?)^\*END", text, re.M | re.S):
        name = names.get(block[1], block[1]).replace(divider, "/").replace("\\", "")
        if name not in wanted:
            continue
        section, resistance, ground, coupling = None, 0.0, 0.0, 0.0
        for line in block[3].splitlines():
            words = line.split()
            if not words:
                continue
            if words[0].startswith("*"):
                section = words[0]
                continue
            try:
                if section == "*CAP" and len(words) == 3:
                    ground += float(words[2]) * c_scale
                elif section == "*CAP" and len(words) == 4:
                    coupling += float(words[3]) * c_scale
                elif section == "*RES" and len(words) == 4:
                    resistance += float(words[3]) * r_scale
                elif section in ("*CAP", "*RES"):
                    raise ValueError
            except ValueError:
                raise CannotTrace(f"{path}: unreadable line '{line.strip()}' in net {name}") from None
        found[name] = (resistance, ground + coupling, coupling)
    missing = [name for name in wanted if name not in found]
    if missing:
        raise CannotTrace(f"{path}: no net {', '.join(missing)}")
    return found


def read_congestion(path):
    """Overflowed gcells: bbox (um), capacity, usage and nets."""
    cells = []
    for block in path.read_text(errors="replace").split("violation type:")[1:]:
        nets = re.search(r"srcs:(.*)", block)
        comment = re.search(r"capacity:(\d+)\s+usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not nets or not comment or not box:
            raise CannotTrace(f"{path}: unreadable entry '{block.strip().splitlines()[0]}'")
        names = [word[4:].replace("\\", "") for word in nets[1].split() if word.startswith("net:")]
        cells.append((tuple(float(value) for value in box.groups()), int(comment[1]), int(comment[2]), names))
    return cells


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def table(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    return ["  " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


def trace_bank(entry, extracted, estimated, parasitics, routes, table_sram, congestion):
    lines = []
    slack, points = extracted
    _, other = estimated
    if [point["pin"] for point in points] != [point["pin"] for point in other]:
        raise CannotTrace(f"{entry}: the layer RC path does not pass the pins of the extracted one")
    delay = [path[-1]["time"] - path[0]["time"] for path in (other, points)]
    first, last = points[1], points[-1]
    dx, dy = 1e6 * (last["x"] - first["x"]), 1e6 * (last["y"] - first["y"])

    lines.append(f"{entry}: {points[0]['pin']} to {last['pin']} through {first['pin'].split('/')[-1]}")
    lines.append(f"  delay {delay[0]:.4f} ns layer RC, {delay[1]:.4f} ns extracted"
                 f" ({100 * (delay[0] / delay[1] - 1):+.2f} %), slack {slack:.3f} ns extracted")
    lines.append(f"  capture pin to macro pin: dx {dx:+.1f} um, dy {dy:+.1f} um, {abs(dx) + abs(dy):.1f} um Manhattan")
    buffers = dict.fromkeys(f"{point['instance']} ({point['cell'].split('__')[-1]})" for point in points[2:-1]
                            if BUFFER_CELL.match(point["cell"]) and not SYNTHESIS_NAME.search(point["instance"]))
    lines.append(f"  repair buffers: {', '.join(buffers) or 'none'}")
    view = [sram_delay(table_sram, path[0]["slew"] * 1e9, path[1]["capacitance"] * 1e12) for path in (other, points)]
    lines.append(f"  SRAM clk1 to dout1 (estimate, typical view): load {1e15 * other[1]['capacitance']:.2f} fF layer RC,"
                 f" {1e15 * first['capacitance']:.2f} fF extracted; view without derate {1e3 * view[0]:.1f} ps"
                 f" against {1e3 * view[1]:.1f} ps; at its load limit ({1e3 * table_sram[1][-1]:.2f} fF)"
                 f" {1e3 * max(row[-1] for row in table_sram[2]):.0f} ps")

    lines.append("  stages (ps; load in fF at the driver)")
    rows = []
    for index in range(1, len(points)):
        before, after = points[index - 1], points[index]
        kind = "wire" if after.get("net") and before.get("net") == after.get("net") else "cell"
        name = after["net"] if kind == "wire" else f"{after['instance']} {after['cell'].split('__')[-1]}"
        step = [1e3 * (path[index]["time"] - path[index - 1]["time"]) for path in (other, points)]
        load = ["", ""] if kind == "wire" else [f"{1e15 * path[index]['capacitance']:.2f}" for path in (other, points)]
        rows.append([kind, name, f"{step[0]:.1f}", f"{step[1]:.1f}", f"{step[0] - step[1]:+.1f}", *load])
    lines += table(rows, ["stage", "through", "layer_rc", "extracted", "difference", "load_layer_rc", "load_extracted"])

    nets = list(dict.fromkeys(point["net"] for point in points[1:]))
    lines.append("  nets (R in ohm, C in fF; beside, above and below in % of the layer's length)")
    rows = []
    for net in nets:
        (r_est, c_est, _), (r_ext, c_ext, coupling) = parasitics["layer_rc"][net], parasitics["extracted"][net]
        layers = census(routes[1], routes[0], net, REACH)
        length = sum(values[0] for values in layers.values())
        rows.append([net, "all", f"{length:.2f}", "", "", "", f"{r_est:.1f}", f"{r_ext:.1f}", f"{c_est:.2f}",
                     f"{c_ext:.2f}", f"{coupling:.2f}", f"{100 * (c_est / c_ext - 1):+.1f}"])
        for layer, (size, side, above, below) in sorted(layers.items()):
            rows.append(["", layer, f"{size:.2f}", f"{100 * side / size:.0f}", f"{100 * above / size:.0f}",
                         f"{100 * below / size:.0f}", "", "", "", "", "", ""])
    lines += table(rows, ["net", "layer", "length_um", "beside", "above", "below", "r_layer_rc", "r_extracted",
                          "c_layer_rc", "c_extracted", "coupling", "c_error_pct"])

    if congestion is not None:
        crossing = []
        for (x1, y1, x2, y2), _, _, names in congestion:
            for net in nets:
                touches = any(rect[1] < x2 and rect[3] > x1 and rect[2] < y2 and rect[4] > y1
                              for rect in routes[2][net])
                if net in names or touches:
                    crossing.append(f"{net} at ({x1}, {y1})")
        lines.append(f"  overflowed gcells on the path: {', '.join(crossing) or 'none'}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Traces each bank's worst port 1 read path under two SPEF files.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology LEF first, then cells and macro")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="Liberty of the corner, SRAM included")
    parser.add_argument("--sdc", type=Path, nargs="+", required=True)
    parser.add_argument("--spef", type=Path, nargs=2, required=True, metavar=("EXTRACTED", "LAYER_RC"))
    parser.add_argument("--banks", nargs="+", required=True,
                        help="banks by number; N:PIN traces the worst path through that pin of bank N's SRAM")
    parser.add_argument("--congestion", type=Path, help="global-route congestion report to check the paths against")
    parser.add_argument("--out", type=Path, default=Path("build/read-path-trace"))
    parser.add_argument("--reports", action="store_true", help="read the path reports of an earlier run in --out")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()

    try:
        args.entries = {}
        for bank in args.banks:
            match = re.fullmatch(r"(\d+)(?::(dout1\[\d+\]))?", bank)
            if not match:
                raise CannotTrace(f"unreadable bank '{bank}'")
            sram = SRAM.format(match[1])
            name = f"bank{match[1]}" + (f"_{match[2].replace('[', '_').strip(']')}" if match[2] else "")
            args.entries[name] = (sram, f"{sram}/{match[2] or 'dout1*'}")
        inputs = [args.def_file, *args.lef, *args.liberty, *args.sdc, *args.spef]
        inputs += [args.congestion] if args.congestion else []
        for path in inputs:
            if not path.is_file():
                raise CannotTrace(f"missing file {path}")
        table_sram = read_sram_table(args.liberty)

        # Worst paths under extraction, then the same under the layer RC
        if not args.reports:
            args.out.mkdir(parents=True, exist_ok=True)
            run_session(args, "extracted", args.spef[0])
            lines = []
            for entry in args.entries:
                _, points = read_path(args.out / "extracted" / entry)
                lines.append(f"{entry}\t{points[1]['pin']}\t{points[-1]['pin']}")
            (args.out / "paths.tsv").write_text("\n".join(lines) + "\n")
            run_session(args, "layer_rc", args.spef[1])
        paths = {entry: (read_path(args.out / "extracted" / entry), read_path(args.out / "layer_rc" / entry))
                 for entry in args.entries}
        for entry, (extracted, _) in paths.items():
            sram = args.entries[entry][0]
            if extracted[1][0]["pin"] != f"{sram}/clk1" or not extracted[1][1]["pin"].startswith(f"{sram}/dout1"):
                raise CannotTrace(f"{entry}: the worst path does not run from {sram}/clk1 through its dout1")

        nets = {point["net"] for extracted, _ in paths.values() for point in extracted[1][1:]}
        parasitics = {"extracted": read_spef_nets(args.spef[0], nets), "layer_rc": read_spef_nets(args.spef[1], nets)}
        rects = read_routes(args.def_file, read_widths(args.lef[0]))
        unrouted = sorted(nets - {rect[5] for rect in rects})
        if unrouted:
            raise CannotTrace(f"{args.def_file}: no routed net {', '.join(unrouted)}")
        congestion = read_congestion(args.congestion) if args.congestion else None
    except (OSError, CannotTrace, CannotMeasure) as error:
        print(f"read_path_trace: cannot trace: {error}", file=sys.stderr)
        return 1

    # Nothing is printed until every bank is traced, so that a failure leaves no partial table.
    lines = [f"# read_path_trace.py on {args.def_file}", f"# extracted {args.spef[0]}",
             f"# layer RC  {args.spef[1]}", ""]
    routes = (rects, Grid(rects), {net: [rect for rect in rects if rect[5] == net] for net in nets})
    try:
        for entry, (extracted, estimated) in paths.items():
            lines += trace_bank(entry, extracted, estimated, parasitics, routes, table_sram, congestion)
    except CannotTrace as error:
        print(f"read_path_trace: cannot trace: {error}", file=sys.stderr)
        return 1
    except (KeyError, TypeError, ZeroDivisionError) as error:
        print(f"read_path_trace: cannot trace: unusable path data ({error!r})", file=sys.stderr)
        return 1

    if congestion is not None:
        lines.append(f"overflowed gcells in {args.congestion}")
        for (x1, y1, x2, y2), capacity, usage, names in congestion:
            lines.append(f"  ({x1}, {y1}) - ({x2}, {y2}) capacity {capacity} usage {usage}: {' '.join(names)}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
