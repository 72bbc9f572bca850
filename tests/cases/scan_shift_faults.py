#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift_faults.py  Broken netlist and chain list copies
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Flops whose scan inputs are swapped: two chains, two positions
SWAPPED = [(2, 700), (5, 300)]

# Flop whose scan input passes an added inverter
INVERTED = (3, 500)

# Flop left out of the chain list
DROPPED = (4, 1000)


def read_chains(path):
    rows = [line.split("\t") for line in path.read_text().splitlines()[1:]]
    return {(int(row[0]), int(row[2])): row[3] for row in rows}


def verilog_name(name):
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def scan_input(netlist, name):
    instance = re.search(r"\n\s*sky130_fd_sc_hd__sdf\w+\s+" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);",
                         netlist, re.DOTALL)
    if not instance:
        sys.exit(f"scan_shift_faults: no scan flop {name} in the netlist")
    pin = re.search(r"\.SCD\((\\\S+ |[^()\s]+)\)", instance[1])
    if not pin:
        sys.exit(f"scan_shift_faults: {name} has no SCD connection")
    return instance.start(1) + pin.start(1), instance.start(1) + pin.end(1), pin[1]


def swap(args):
    chains = read_chains(args.chains)
    netlist = args.netlist.read_text()
    first, second = (scan_input(netlist, chains[key]) for key in SWAPPED)
    if first[0] > second[0]:
        first, second = second, first
    netlist = (netlist[:first[0]] + second[2] + netlist[first[1]:second[0]] + first[2] + netlist[second[1]:])
    args.out.write_text(netlist)
    print(f"scan_shift_faults: scan inputs of chain {SWAPPED[0][0]} position {SWAPPED[0][1]} and "
          f"chain {SWAPPED[1][0]} position {SWAPPED[1][1]} swapped")
    return 0


def invert(args):
    chains = read_chains(args.chains)
    netlist = args.netlist.read_text()
    start, end, net = scan_input(netlist, chains[INVERTED])
    netlist = netlist[:start] + "scan_fault_inverted" + netlist[end:]
    body = netlist.index(";", netlist.index("module ")) + 1
    netlist = netlist[:body] + "\n wire scan_fault_inverted;" + netlist[body:]
    close = netlist.rindex("endmodule")
    netlist = (netlist[:close] + f" sky130_fd_sc_hd__inv_1 scan_fault_inverter (.A({net}),\n    .Y(scan_fault_inverted));\n"
               + netlist[close:])
    args.out.write_text(netlist)
    print(f"scan_shift_faults: scan input of chain {INVERTED[0]} position {INVERTED[1]} inverted")
    return 0


def drop(args):
    lines = args.chains.read_text().splitlines()
    chain, position = DROPPED
    kept = [lines[0]]
    for line in lines[1:]:
        fields = line.split("\t")
        row_chain, row_position = int(fields[0]), int(fields[2])
        if row_chain == chain and row_position == position:
            continue
        if row_chain == chain and row_position > position:
            fields[2] = str(row_position - 1)
        kept.append("\t".join(fields))
    if len(kept) != len(lines) - 1:
        sys.exit(f"scan_shift_faults: chain {chain} has no position {position}")
    args.out.write_text("\n".join(kept) + "\n")
    print(f"scan_shift_faults: chain {chain} position {position} left out of the chain list")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Writes copies of a netlist or chain list with one planted scan fault.")
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("swap", help="netlist copy with two scan inputs swapped across chains")
    netlist.add_argument("--chains", type=Path, required=True)
    netlist.add_argument("--netlist", type=Path, required=True)
    netlist.add_argument("--out", type=Path, required=True)
    inverted = commands.add_parser("invert", help="netlist copy with an inverter before one scan input")
    inverted.add_argument("--chains", type=Path, required=True)
    inverted.add_argument("--netlist", type=Path, required=True)
    inverted.add_argument("--out", type=Path, required=True)
    chain_list = commands.add_parser("drop", help="chain list copy with one flop left out")
    chain_list.add_argument("--chains", type=Path, required=True)
    chain_list.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    return {"swap": swap, "invert": invert, "drop": drop}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
