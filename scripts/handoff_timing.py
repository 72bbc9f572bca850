#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_timing.py  Hand-off SDC and timing models in plain OpenSTA
# ---------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
SESSION_LIMIT_S = 1800
MODEL_COMMANDS = ("create_clock", "set_propagated_clock", "set_driving_cell", "set_load")
PLAIN_VALUE = re.compile(r"\s*set\s+\w+\s+-?[\d.]+\s*")

# The flow exports CORE_PERIOD, and a hand-off SDC that still read it would
# take the period of the session. Every session runs without it.
SESSION_ENVIRONMENT = {name: value for name, value in os.environ.items() if name != "CORE_PERIOD"}


def run_sta(arguments, script, environment, log):
    command = [arguments.sta, "-no_init", "-no_splash", "-exit", str(script)]
    if arguments.cpus:
        command = ["taskset", "-c", arguments.cpus] + command
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, env={**SESSION_ENVIRONMENT, **environment}, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=SESSION_LIMIT_S)
        except subprocess.TimeoutExpired:
            return f"no end after {SESSION_LIMIT_S} s"
        except OSError as error:
            return f"cannot start: {error}"
    return result.returncode


def run_all(arguments, sessions):
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {name: pool.submit(run_sta, arguments, *session) for name, session in sessions.items()}
    return {name: future.result() for name, future in futures.items()}


def cell_lib(arguments, corner):
    return arguments.cell_lib.replace("CORNER", corner)


def set_modes(arguments):
    modes = dict(arguments.set)
    if len(modes) != len(arguments.set):
        raise SystemExit("handoff_timing.py: a constraint set is named twice")
    return modes


# ---------------------------------------------------------------------------
# SDC sessions
# ---------------------------------------------------------------------------
def check_sdc(arguments):
    modes = set_modes(arguments)
    periods = {}
    for name, clock, period in arguments.clock_period:
        if name not in modes:
            raise SystemExit(f"handoff_timing.py: --clock-period names {name}, which is no --set")
        periods.setdefault(name, []).append(f"{clock} {period}")
    sessions = {}
    for name in modes:
        for corner in arguments.corners:
            environment = {
                "VIEW": f"sdc {name} {corner}",
                "NETLIST": str(arguments.views / f"{arguments.top}.v"),
                "TOP": arguments.top,
                "SPEF_FILE": str(arguments.views / f"{arguments.top}_{corner}.spef"),
                "LIB_FILES": f"{cell_lib(arguments, corner)} {arguments.sram_lib}",
                "SDC_FILE": str(arguments.views / f"{name}.sdc"),
                "CLOCK_PERIODS": " ".join(periods.get(name, [])),
            }
            log = arguments.out / f"sdc_{name}_{corner}.txt"
            sessions[(name, corner)] = (SCRIPTS / "check_handoff_sdc.tcl", environment, log)
    statuses = run_all(arguments, sessions)

    failed = 0
    for (name, corner), status in statuses.items():
        text = Path(sessions[(name, corner)][2]).read_text(errors="replace")
        for line in text.splitlines():
            if re.match(r"(bounded|FAULT|HANDOFF SDC|sdc )", line):
                print(line)
        if status != 0 or f"HANDOFF SDC CHECK PASS: sdc {name} {corner}" not in text:
            failed += 1
            if "HANDOFF SDC CHECK FAILED" not in text:
                print(f"FAULT sdc {name} {corner}: the session ended ({status}) without a verdict, "
                      f"see {sessions[(name, corner)][2]}")
    total = len(statuses)
    if failed:
        print(f"HANDOFF SDC FAILED: {failed} of {total} sessions")
        return 1
    print(f"HANDOFF SDC PASS: {total} sessions, {len(modes)} constraint sets at {len(arguments.corners)} corners")
    return 0


# ---------------------------------------------------------------------------
# Model sessions
# ---------------------------------------------------------------------------
NETLIST_PORT = re.compile(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;")


def wrapper(netlist, top):
    declarations = []
    with open(netlist, errors="replace") as text:
        for line in text:
            match = NETLIST_PORT.match(line)
            if match:
                declarations.append((match[1], match[2] or "", match[3]))
            elif declarations and not line.strip().startswith(("input", "output", "inout")):
                break
    if not declarations:
        raise SystemExit(f"handoff_timing.py: no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_model_top ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
    lines.append(f"  {top} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def read_figures(log):
    figures, done = {}, False
    for line in Path(log).read_text(errors="replace").splitlines():
        fields = line.split("\t")
        if fields[0] == "figure" and len(fields) == 6:
            figures[fields[1]] = (float(fields[4]), fields[5])
        elif line.startswith("PORT TIMING DONE"):
            done = True
    return figures if done else None


def check_models(arguments):
    modes = set_modes(arguments)
    if not arguments.model:
        raise SystemExit("handoff_timing.py: models needs at least one --model")
    netlist = arguments.views / f"{arguments.top}.v"
    model_netlist = arguments.out / "model_top.v"
    model_netlist.write_text(wrapper(netlist, arguments.top))

    # A model is held against the block under the SDC of a constraint set.
    # The model session keeps the clocks, drivers and loads of that SDC, and
    # the plain values that they name, such as the core period.
    sessions, ports = {}, {}
    for library, name in arguments.model:
        if name not in modes:
            raise SystemExit(f"handoff_timing.py: --model names {name}, which is no --set")
        ports[name] = [port for port in arguments.port if port[0] in (modes[name], "all")]
        words = " ".join(" ".join(port[1:]) for port in ports[name])
        sdc = arguments.views / f"{name}.sdc"
        model_sdc = arguments.out / f"model_{name}.sdc"
        kept = [line for line in sdc.read_text().splitlines()
                if (line.split()[:1] and line.split()[0] in MODEL_COMMANDS) or PLAIN_VALUE.fullmatch(line)]
        model_sdc.write_text("\n".join(kept) + "\n")
        for corner in arguments.corners:
            model_lib = arguments.views / f"{arguments.top}_{library}_{corner}.lib"
            sessions[(name, corner, "block")] = (SCRIPTS / "port_timing.tcl", {
                "SIDE": "block", "PORTS": words, "TOP": arguments.top, "NETLIST": str(netlist),
                "LIB_FILES": f"{cell_lib(arguments, corner)} {arguments.sram_lib}",
                "SPEF_FILE": str(arguments.views / f"{arguments.top}_{corner}.spef"), "SDC_FILE": str(sdc),
            }, arguments.out / f"block_{name}_{corner}.txt")
            sessions[(library, name, corner, "model")] = (SCRIPTS / "port_timing.tcl", {
                "SIDE": "model", "PORTS": words, "TOP": f"{arguments.top}_model_top", "NETLIST": str(model_netlist),
                "LIB_FILES": f"{cell_lib(arguments, corner)} {model_lib}",
                "SPEF_FILE": "", "SDC_FILE": str(model_sdc),
            }, arguments.out / f"model_{library}_{name}_{corner}.txt")
    run_all(arguments, sessions)

    rows, faults = [], []
    for library, name in arguments.model:
        label = library if library == name else f"{library} under {name}"
        for corner in arguments.corners:
            sides = {}
            for side, key in (("model", (library, name, corner, "model")), ("block", (name, corner, "block"))):
                log = sessions[key][2]
                sides[side] = read_figures(log)
                if sides[side] is None:
                    faults.append(f"FAULT models {label} {corner}: the {side} session gave no figures, see {log}")
            if None in sides.values():
                continue
            for _, port, kind, clock in ports[name]:
                if port not in sides["model"] or port not in sides["block"]:
                    faults.append(f"FAULT models {label} {corner}: no figure for {port}")
                    continue
                model, block = sides["model"][port][0], sides["block"][port][0]
                rows.append((port, kind, clock, corner, library, name, model, block, model - block))
                if abs(model - block) > arguments.tolerance:
                    faults.append(f"FAULT models {label} {corner}: {port} {kind} {model:.3f} ns in the model, "
                                  f"{block:.3f} ns in the block")

    header = ("port", "figure", "clock", "corner", "model", "sdc", "model_ns", "block_ns", "difference_ns")
    with open(arguments.out / "models.tsv", "w") as table:
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(row[:6]) + "".join(f"\t{value:.4f}" for value in row[6:]) + "\n")
    print(f"{'port':<12} {'figure':<7} {'clock':<11} {'corner':<13} {'model':<7} {'sdc':<8} "
          f"{'model':>7} {'block':>7} {'diff':>7}")
    for row in rows:
        print(f"{row[0]:<12} {row[1]:<7} {row[2]:<11} {row[3]:<13} {row[4]:<7} {row[5]:<8} "
              f"{row[6]:>7.3f} {row[7]:>7.3f} {row[8]:>+7.3f}")
    for fault in faults:
        print(fault)
    worst = max((abs(row[8]) for row in rows), default=0.0)
    if faults or not rows:
        print(f"HANDOFF MODELS FAILED: {len(faults)} faults, {len(rows)} figures compared")
        return 1
    print(f"HANDOFF MODELS PASS: {len(rows)} figures within {arguments.tolerance:.3f} ns, worst {worst:.4f} ns")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off SDC and models in plain OpenSTA.")
    parser.add_argument("step", choices=("sdc", "models"))
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--set", nargs=2, action="append", required=True, metavar=("NAME", "MODE"),
                        help="constraint set: the hand-off SDC NAME.sdc, of mode MODE")
    parser.add_argument("--clock-period", nargs=3, action="append", default=[], metavar=("SET", "CLOCK", "NS"),
                        help="sdc: the period that the set must give the clock")
    parser.add_argument("--model", nargs=2, action="append", default=[], metavar=("LIBRARY", "SET"),
                        help="models: the models LIBRARY_CORNER.lib against the block under the set's SDC")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--cell-lib", required=True, help="cell Liberty path, with CORNER for the corner")
    parser.add_argument("--sram-lib", required=True, help="the kit's SRAM Liberty")
    parser.add_argument("--port", nargs=4, action="append", default=[], metavar=("MODE", "PORT", "KIND", "CLOCK"),
                        help="port to compare: mode or 'all', port, 'setup' or 'output', clock")
    parser.add_argument("--tolerance", type=float, default=0.010, help="largest difference in ns")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--cpus", default="", help="CPU list for taskset")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    if arguments.step == "models" and not arguments.port:
        raise SystemExit("handoff_timing.py: models needs at least one --port")
    return check_sdc(arguments) if arguments.step == "sdc" else check_models(arguments)


if __name__ == "__main__":
    sys.exit(main())
