#!/usr/bin/env python3
"""Hold check of a routed design from the SDF that nextpnr-ecp5 writes (--sdf)."""
import argparse
import collections
import re
import sys

# nextpnr-ecp5 0.11 analyses setup only, but its SDF has every routed and cell arc as
# min:typ:max and every register's hold, so the shortest paths between registers of
# one clock are walked here. The SDF gives global clock nets no delay, so the skew
# between two loads of one clock is an assumed figure (ps), taken off every path.
CLOCK_SKEW = 300

TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)")
CELLTYPE = re.compile(r'\(CELLTYPE "([^"]+)"\)')
INSTANCE = re.compile(r"\(INSTANCE ?(\S*)\)")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)")
SETUPHOLD = re.compile(r"\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                       + TRIPLE + r" " + TRIPLE + r"\)")
KNOWN = re.compile(r"\s*(\(DELAYFILE|\(SDFVERSION|\(DESIGN|\(VENDOR|\(PROGRAM|\(DIVIDER|"
                   r"\(TIMESCALE|\(CELL$|\(DELAY$|\(ABSOLUTE$|\(TIMINGCHECK$|\)+$|$)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    cell, _, port = unescape(text).rpartition("/")
    return cell, port


def arc_delay(found, first, corner):
    """An arc's delay from its two triples starting at group `first`: the rise minimum
    for hold, the largest of both maxima for setup."""
    if corner == "min":
        return int(found.group(first))
    return max(int(found.group(first + 2)), int(found.group(first + 5)))


def parse(path, corner="min"):
    """Arcs and checks of an SDF: with corner "min" the delays for hold and each check's
    hold, with "max" the delays for setup and each check's setup."""
    arcs_in = collections.defaultdict(list)     # (cell, port) -> [(src cell, src port, delay)]
    cell_arcs = collections.defaultdict(list)   # (cell, out port) -> [(in port, delay)]
    checks = []                                 # (cell, data port, clock port, check max)
    clock_outs = set()                          # (cell, port) launched by a clock edge
    cell = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = INTERCONNECT.search(line)
            if found:
                src = split_pin(found.group(1))
                dst = split_pin(found.group(2))
                arcs_in[dst].append((src[0], src[1], arc_delay(found, 3, corner)))
                continue
            found = IOPATH.search(line)
            if found:
                if cell is None:
                    raise ValueError(f"line {number}: IOPATH outside a cell")
                cell_arcs[(cell, found.group(2))].append((found.group(1), arc_delay(found, 3, corner)))
                continue
            found = SETUPHOLD.search(line)
            if found:
                if cell is None:
                    raise ValueError(f"line {number}: SETUPHOLD outside a cell")
                check = int(found.group(10)) if corner == "min" else int(found.group(7))
                checks.append((cell, found.group(2), found.group(4), check))
                continue
            found = INSTANCE.search(line)
            if found:
                cell = unescape(found.group(1))
                continue
            if CELLTYPE.search(line) or KNOWN.match(line):
                continue
            raise ValueError(f"line {number}: not understood: {line.strip()[:120]}")
    return arcs_in, cell_arcs, checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--skew", type=int, default=CLOCK_SKEW, help="assumed skew, ps")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    try:
        arcs_in, cell_arcs, checks = parse(args.sdf)
    except (OSError, ValueError) as error:
        print(f"hold_check: cannot check: {error}", file=sys.stderr)
        return 1
    if not checks or not arcs_in:
        print("hold_check: the SDF holds no timing checks or no routed arcs", file=sys.stderr)
        return 1

    clock_pins = {(c, clock) for c, _, clock, _ in checks}
    sequential = {c for c, _ in clock_pins}

    def clock_source(cell, port):
        sources = arcs_in.get((cell, port), [])
        return (sources[0][0], sources[0][1]) if sources else None

    # earliest arrival at a pin, with its launching clock
    memo = {}
    sys.setrecursionlimit(200000)

    def earliest_out(cell, port):
        key = (cell, port)
        if key in memo:
            return memo[key]
        memo[key] = (None, None)
        best = (None, None)
        for in_port, delay in cell_arcs.get(key, []):
            if cell in sequential and (cell, in_port) in clock_pins:
                start = (delay, clock_source(cell, in_port))
            elif cell in sequential:
                continue
            else:
                at, clock = earliest_in(cell, in_port)
                if at is None:
                    continue
                start = (at + delay, clock)
            if best[0] is None or start[0] < best[0]:
                best = start
        memo[key] = best
        return best

    memo_in = {}

    def earliest_in(cell, port):
        key = (cell, port)
        if key in memo_in:
            return memo_in[key]
        best = (None, None)
        for src_cell, src_port, delay in arcs_in.get(key, []):
            at, clock = earliest_out(src_cell, src_port)
            if at is None:
                continue
            if best[0] is None or at + delay < best[0]:
                best = (at + delay, clock)
        memo_in[key] = best
        return best

    # one check per data pin, for its rising and falling data alike
    worst_hold = {}
    for cell, data, clock, hold in checks:
        key = (cell, data, clock)
        worst_hold[key] = max(hold, worst_hold.get(key, hold))

    results = collections.defaultdict(list)
    untimed = 0
    for (cell, data, clock), hold in worst_hold.items():
        if data == clock:
            continue
        capture = clock_source(cell, clock)
        at, launch = earliest_in(cell, data)
        if at is None or capture is None or launch != capture:
            untimed += 1
            continue
        results[capture].append((at - hold - args.skew, cell, data, at, hold))

    failures = 0
    print(f"hold_check: {sum(len(v) for v in results.values())} same-clock endpoints, "
          f"{untimed} others (no path, a port or another clock), assumed skew {args.skew} ps")
    for clock, rows in sorted(results.items(), key=lambda item: str(item[0])):
        rows.sort()
        bad = [row for row in rows if row[0] < 0]
        failures += len(bad)
        name = "/".join(clock)
        print(f"  {name}: {len(rows)} endpoints, worst hold slack {rows[0][0]} ps, "
              f"{len(bad)} below zero")
        for slack, cell, data, at, hold in rows[:args.worst] if bad else []:
            print(f"    {slack:6d} ps  {cell}.{data}  earliest {at} ps, hold {hold} ps")
    if failures:
        print(f"FAIL: {failures} hold violations")
        return 1
    print("PASS: no hold violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
