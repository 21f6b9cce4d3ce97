#!/usr/bin/env python3
"""Setup report of a routed design from its SDF: every same-clock endpoint that misses.

nextpnr-ecp5 0.11 prints one critical path a clock. This walks the SDF that it writes
(--sdf) for the longest path into every register input of one clock, with the largest
of the min:typ:max figures of every routed and cell arc, adds the register's setup, and
lists the endpoints over the period grouped by the units that launch and capture them,
with the worst paths traced arc by arc. The SDF gives global clock nets no delay, so
clock skew is not in these figures. It is a diagnostic: it decides nothing in the flow.
"""
import argparse
import collections
import sys

from hold_check import parse


def unit(name, depth):
    return ".".join(name.split(".")[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--clock", required=True, help="part of the clock net's name, e.g. clk_a")
    parser.add_argument("--period", type=int, required=True, help="ps")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels of a unit")
    parser.add_argument("--trace", type=int, default=2, help="worst paths traced")
    args = parser.parse_args()

    try:
        arcs_in, cell_arcs, checks = parse(args.sdf, corner="max")
    except (OSError, ValueError) as error:
        print(f"setup_report: cannot report: {error}", file=sys.stderr)
        return 1
    if not checks or not arcs_in:
        print("setup_report: the SDF holds no timing checks or no routed arcs", file=sys.stderr)
        return 1

    clock_pins = {(c, k) for c, _, k, _ in checks}
    sequential = {c for c, _ in clock_pins}

    def clock_source(cell, port):
        sources = arcs_in.get((cell, port), [])
        return (sources[0][0], sources[0][1]) if sources else None

    sys.setrecursionlimit(400000)
    latest_out_memo, latest_in_memo, previous = {}, {}, {}

    def latest_out(cell, port):
        key = (cell, port)
        if key in latest_out_memo:
            return latest_out_memo[key]
        latest_out_memo[key] = (None, None, None)
        best = (None, None, None)
        for in_port, delay in cell_arcs.get(key, []):
            if cell in sequential and (cell, in_port) in clock_pins:
                candidate = (delay, clock_source(cell, in_port), cell)
            elif cell in sequential:
                continue
            else:
                at, clock, start = latest_in(cell, in_port)
                if at is None:
                    continue
                candidate = (at + delay, clock, start)
            if best[0] is None or candidate[0] > best[0]:
                best = candidate
                previous[key] = (cell, in_port, delay)
        latest_out_memo[key] = best
        return best

    def latest_in(cell, port):
        key = (cell, port)
        if key in latest_in_memo:
            return latest_in_memo[key]
        best = (None, None, None)
        for src_cell, src_port, delay in arcs_in.get(key, []):
            at, clock, start = latest_out(src_cell, src_port)
            if at is None:
                continue
            if best[0] is None or at + delay > best[0]:
                best = (at + delay, clock, start)
                previous[key] = (src_cell, src_port, delay)
        latest_in_memo[key] = best
        return best

    setup = {}
    for cell, data, clock, value in checks:
        key = (cell, data, clock)
        setup[key] = max(value, setup.get(key, value))

    rows = []
    clock_nets = set()
    for (cell, data, clock), value in setup.items():
        if data == clock:
            continue
        capture = clock_source(cell, clock)
        if capture is None or args.clock not in capture[0]:
            continue
        clock_nets.add(capture[0])
        at, launch, start = latest_in(cell, data)
        if at is None or launch != capture:
            continue
        rows.append((at + value, start, cell, data))
    if not rows:
        print(f"setup_report: no endpoint of a clock named like {args.clock}", file=sys.stderr)
        return 1
    if len(clock_nets) != 1:
        print(f"setup_report: {args.clock} matches {sorted(clock_nets)}", file=sys.stderr)
        return 1

    rows.sort(reverse=True)
    over = [row for row in rows if row[0] > args.period]
    print(f"{clock_nets.pop()}: {len(rows)} same-clock endpoints, worst {rows[0][0]} ps, "
          f"{len(over)} over {args.period} ps")
    groups = collections.Counter((unit(start, args.depth), unit(cell, args.depth))
                                 for _, start, cell, _ in over)
    for (source, sink), count in groups.most_common():
        worst = max(row[0] for row in over
                    if unit(row[1], args.depth) == source and unit(row[2], args.depth) == sink)
        print(f"  {count:5d}  worst {worst:6d} ps  {source} -> {sink}")

    for arrival, start, cell, data in rows[:args.trace]:
        print(f"path {arrival} ps: {start} -> {cell}.{data}")
        key, into, steps = (cell, data), True, []
        while key in previous:
            src_cell, src_port, delay = previous[key]
            if delay:
                steps.append(f"    {'wire' if into else 'cell'} {delay:5d}  {src_cell}.{src_port}")
            key, into = (src_cell, src_port), not into
            if into and src_cell in sequential and (src_cell, src_port) in clock_pins:
                break
        for step in reversed(steps):
            print(step)
    return 0


if __name__ == "__main__":
    sys.exit(main())
