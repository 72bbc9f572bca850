#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py  Scan shift stimulus and its judge
# ---------------------------------------------------------------------------

import argparse
import random
import re
import sys
from pathlib import Path

CHAIN_COUNT = 8
CHAIN_DOMAINS = {chain: "core" for chain in range(7)} | {7: "fabric"}
HEADER = ["chain", "domain", "position", "instance"]

# Shift cycles beyond twice the longest chain, which leave room to fit a
# chain that is longer than its list
EXTRA_SHIFTS = 16


class CannotJudge(Exception):
    pass


# ---------------------------------------------------------------------------
# Chain list
# ---------------------------------------------------------------------------
def read_chains(path):
    if not path.is_file():
        raise CannotJudge(f"missing chain list {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CannotJudge(f"{path}: the header is not {' '.join(HEADER)}")
    positions = {chain: [] for chain in range(CHAIN_COUNT)}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit() or not fields[3]:
            raise CannotJudge(f"{path}:{number}: unreadable line '{line}'")
        chain, domain, position = int(fields[0]), fields[1], int(fields[2])
        if chain not in positions:
            raise CannotJudge(f"{path}:{number}: chain {chain} does not exist")
        if domain != CHAIN_DOMAINS[chain]:
            raise CannotJudge(f"{path}:{number}: chain {chain} is a {CHAIN_DOMAINS[chain]} chain, the line says {domain}")
        positions[chain].append(position)
    lengths = {}
    for chain, found in positions.items():
        if not found:
            raise CannotJudge(f"{path}: chain {chain} has no flop")
        if sorted(found) != list(range(len(found))):
            raise CannotJudge(f"{path}: the positions of chain {chain} are not 0 to {len(found) - 1}")
        lengths[chain] = len(found)
    return lengths


# ---------------------------------------------------------------------------
# Patterns
# ---------------------------------------------------------------------------
# Every chain gets its own pseudo-random sequence, so that a dropped,
# added or inverted flop and a crossing into another chain each change what
# leaves the chain. The sequences depend on the chain number only.
def patterns(shifts):
    result = {}
    for chain in range(CHAIN_COUNT):
        source = random.Random(f"scan chain {chain}")
        result[chain] = [source.getrandbits(1) for _ in range(shifts)]
    return result


def write_stimulus(args):
    lengths = read_chains(args.chains)
    shifts = 2 * max(lengths.values()) + EXTRA_SHIFTS
    bits = patterns(shifts)
    lines = []
    for cycle in range(shifts):
        lines.append("".join(str(bits[chain][cycle]) for chain in reversed(range(CHAIN_COUNT))))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"scan_shift: {shifts} shift cycles for chains of {min(lengths.values())} to {max(lengths.values())} flops")
    return 0


# ---------------------------------------------------------------------------
# Judge
# ---------------------------------------------------------------------------
def read_stimulus(path):
    if not path.is_file():
        raise CannotJudge(f"missing stimulus {path}")
    rows = path.read_text().split()
    for number, row in enumerate(rows, 1):
        if not re.fullmatch(r"[01]{8}", row):
            raise CannotJudge(f"{path}:{number}: unreadable line '{row}'")
    return {chain: [int(row[CHAIN_COUNT - 1 - chain]) for row in rows] for chain in range(CHAIN_COUNT)}


# The trace holds one output sample for every shift cycle and one after the
# last. Any other line that starts with SHIFT is an error.
def read_trace(path, shifts):
    if not path.is_file():
        raise CannotJudge(f"missing simulation log {path}")
    samples = []
    done = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("SHIFT"):
            continue
        sample = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]{8})", line)
        end = re.fullmatch(r"SHIFT DONE (\d+)", line)
        if sample and done is None and int(sample[1]) == len(samples):
            samples.append(sample[2].lower())
        elif end and done is None:
            done = int(end[1])
        else:
            raise CannotJudge(f"{path}:{number}: unexpected line '{line}'")
    if done is None:
        raise CannotJudge(f"{path}: the run did not finish ({len(samples)} samples)")
    if done != len(samples) or done != shifts + 1:
        raise CannotJudge(f"{path}: {len(samples)} samples for {shifts} shift cycles")
    return {chain: [row[CHAIN_COUNT - 1 - chain] for row in samples] for chain in range(CHAIN_COUNT)}


def mismatches(output, pattern, delay):
    """Output samples that are not the pattern delayed by the given cycles."""
    return sum(output[cycle] != str(pattern[cycle - delay]) for cycle in range(delay, len(output)))


def bitset(values, wanted):
    return sum(1 << index for index, value in enumerate(values) if value == wanted)


# For a failing chain, the pattern and delay that explain its output best:
# its own pattern after another length, another chain's pattern, or an
# inverted one. Fits over fewer than MIN_COMPARED bits are not weighed.
MIN_COMPARED = 64


def best_explanation(output, bits):
    samples = len(output)
    ones = bitset(output, "1")
    zeros = bitset(output, "0")
    if not ones | zeros:
        return "scan_out never leaves x or z"
    everything = (1 << samples) - 1
    best = None
    for source in range(CHAIN_COUNT):
        pattern = bitset(bits[source], 1)
        for delay in range(1, samples - MIN_COMPARED + 1):
            window = everything & ~((1 << delay) - 1)
            expected = (pattern << delay) & window
            compared = samples - delay
            for invert in (False, True):
                target = (window & ~expected) if invert else expected
                matched = ((ones & target) | (zeros & window & ~target)).bit_count()
                missed = compared - matched
                if best is None or missed * best[3] < best[0] * compared:
                    best = (missed, source, delay, compared, invert)
    missed, source, delay, compared, invert = best
    return (f"closest fit: the {'inverted ' if invert else ''}pattern of chain {source} after {delay} shifts, "
            f"{missed} of {compared} bits differ")


def judge(args):
    if args.status is None:
        raise CannotJudge("no exit status of the simulator given")
    lengths = read_chains(args.chains)
    bits = read_stimulus(args.stimulus)
    shifts = len(bits[0])
    if shifts < 2 * max(lengths.values()):
        raise CannotJudge(f"{args.stimulus} has {shifts} cycles, fewer than twice the longest chain")
    output = read_trace(args.trace, shifts)

    failed = []
    print(f"{'chain':<7}{'domain':<8}{'flops':>7}{'compared':>10}{'differ':>8}  result")
    for chain in range(CHAIN_COUNT):
        length = lengths[chain]
        missed = mismatches(output[chain], bits[chain], length)
        compared = len(output[chain]) - length
        print(f"{chain:<7}{CHAIN_DOMAINS[chain]:<8}{length:>7}{compared:>10}{missed:>8}  {'pass' if missed == 0 else 'FAIL'}")
        if missed:
            failed.append(f"chain {chain}: {best_explanation(output[chain], bits)}")
    if args.status != 0:
        failed.append(f"the simulator exited with status {args.status}")
    for reason in failed:
        print(f"fail: {reason}")
    print(f"SCAN SHIFT {'FAIL' if failed else 'PASS'}: {CHAIN_COUNT} chains, {sum(lengths.values())} flops, "
          f"{shifts} shift cycles")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain and checks what leaves it.")
    commands = parser.add_subparsers(dest="command", required=True)
    stimulus = commands.add_parser("stimulus", help="write the scan inputs of every shift cycle")
    stimulus.add_argument("--chains", type=Path, required=True, help="chain list of the stitcher")
    stimulus.add_argument("--out", type=Path, required=True)
    check = commands.add_parser("judge", help="compare the scan outputs of a run with the chain list")
    check.add_argument("--chains", type=Path, required=True)
    check.add_argument("--stimulus", type=Path, required=True)
    check.add_argument("--trace", type=Path, required=True, help="simulation log")
    check.add_argument("--status", type=int, help="exit status of the simulator")
    args = parser.parse_args()
    try:
        return write_stimulus(args) if args.command == "stimulus" else judge(args)
    except CannotJudge as error:
        print(f"scan_shift: cannot judge: {error}", file=sys.stderr)
        print("SCAN SHIFT FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
