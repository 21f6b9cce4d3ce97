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

from sdf_paths import Timing, Walk, clock_name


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
        timing = Timing(args.sdf, "max")
    except (OSError, ValueError) as error:
        print(f"setup_report: cannot report: {error}", file=sys.stderr)
        return 1
    walk = Walk(timing, latest=True)

    rows = []
    clock_nets = set()
    for cell, data, clock, setup in timing.checks:
        capture = timing.clock_source(cell, clock)
        if capture is None or args.clock not in capture[0]:
            continue
        clock_nets.add(capture)
        arrival = walk.arrival_in(cell, data).get(capture)
        if arrival is None:
            continue
        rows.append((arrival[0] + setup, arrival[1], cell, data, capture))
    if not rows:
        print(f"setup_report: no endpoint of a clock named like {args.clock}", file=sys.stderr)
        return 1
    if len(clock_nets) != 1:
        print(f"setup_report: {args.clock} matches {sorted(map(clock_name, clock_nets))}",
              file=sys.stderr)
        return 1

    rows.sort(reverse=True)
    over = [row for row in rows if row[0] > args.period]
    print(f"{clock_name(clock_nets.pop())}: {len(rows)} same-clock endpoints, worst {rows[0][0]} ps, "
          f"{len(over)} over {args.period} ps")
    groups = collections.Counter((unit(row[1], args.depth), unit(row[2], args.depth)) for row in over)
    for (source, sink), count in groups.most_common():
        worst = max(row[0] for row in over
                    if unit(row[1], args.depth) == source and unit(row[2], args.depth) == sink)
        print(f"  {count:5d}  worst {worst:6d} ps  {source} -> {sink}")

    for arrival, start, cell, data, capture in rows[:args.trace]:
        print(f"path {arrival} ps: {start} -> {cell}.{data}")
        for kind, delay, src_cell, src_port in walk.trace(cell, data, capture):
            if delay:
                print(f"    {kind} {delay:5d}  {src_cell}.{src_port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
