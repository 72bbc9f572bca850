#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_splice.py  Changed nets into a routed DEF
# ----------------------------------------------------------------------------
"""The ECO's DEF is the start DEF with the changed nets' entries taken from
the routing session's DEF. Every other line stays as it was."""

import argparse
import re
import sys


def fail(text):
    print(f"def_splice: {text}", file=sys.stderr)
    sys.exit(1)


def section(lines, name):
    """Index of the section's count line and of its END line."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;$", line)), None)
    end = next((i for i, line in enumerate(lines) if line == f"END {name}"), None)
    if start is None or end is None or end < start:
        fail(f"no {name} section")
    return start, end


def net_entries(lines, start, end):
    """Net name to its entry's lines, in order."""
    entries = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"^    - (\S+)", line)
        if not match:
            fail(f"unreadable line {index + 1} in NETS: {line[:80]}")
        name = match.group(1)
        entry = [line]
        while not entry[-1].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"net {name} runs past END NETS")
            entry.append(lines[index])
        entries[name] = entry
        order.append(name)
        index += 1
    return entries, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the routed DEF that the ECO changes")
    parser.add_argument("--routed", required=True, help="the routing session's DEF")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = open(args.start).read().split("\n")
    routed = open(args.routed).read().split("\n")
    changed = [name for name in open(args.nets).read().split("\n") if name]
    if not changed:
        fail(f"{args.nets} names no net")

    nets_start, nets_end = section(start, "NETS")
    entries, order = net_entries(start, nets_start, nets_end)
    routed_start, routed_end = section(routed, "NETS")
    routed_entries, _ = net_entries(routed, routed_start, routed_end)

    missing = [name for name in changed if name not in routed_entries]
    if missing:
        fail(f"the routing session's DEF lacks {len(missing)} changed nets, the first {missing[0]}")
    unrouted = [name for name in changed if not any("+ ROUTED" in line for line in routed_entries[name])
                and sum(line.count("( ") for line in routed_entries[name]) > 1]
    if unrouted:
        fail(f"{len(unrouted)} changed nets have no wires in the routing session's DEF, the first {unrouted[0]}")

    added = [name for name in changed if name not in entries]
    replaced = len(changed) - len(added)
    for name in changed:
        entries[name] = routed_entries[name]
    order += added
    nets = [f"NETS {len(order)} ;"] + [line for name in order for line in entries[name]]

    out = start[:nets_start] + nets + start[nets_end:]
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"def_splice: {replaced} nets replaced, {len(added)} added, {len(order)} nets")


if __name__ == "__main__":
    main()
