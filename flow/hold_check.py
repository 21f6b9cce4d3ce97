#!/usr/bin/env python3
"""Hold check of a routed design from the SDF that nextpnr-ecp5 writes (--sdf)."""
import argparse
import collections
import sys

from sdf_paths import Timing, Walk, clock_name

# The SDF gives global clock nets no delay, so the skew between two loads of one clock
# is an assumed figure (ps), taken off every path.
CLOCK_SKEW = 300


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--skew", type=int, default=CLOCK_SKEW, help="assumed skew, ps")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    try:
        timing = Timing(args.sdf, "min")
    except (OSError, ValueError) as error:
        print(f"hold_check: cannot check: {error}", file=sys.stderr)
        return 1
    walk = Walk(timing, latest=False)

    results = collections.defaultdict(list)
    untimed = 0
    for cell, data, clock, hold in timing.checks:
        capture = timing.clock_source(cell, clock)
        arrival = walk.arrival_in(cell, data).get(capture)
        if capture is None or arrival is None:
            untimed += 1
            continue
        at = arrival[0]
        results[capture].append((at - hold - args.skew, cell, data, at, hold))

    failures = 0
    print(f"hold_check: {sum(len(v) for v in results.values())} same-clock endpoints, "
          f"{untimed} others (no path, a port or another clock only), assumed skew {args.skew} ps")
    for clock, rows in sorted(results.items(), key=lambda item: clock_name(item[0])):
        rows.sort()
        bad = [row for row in rows if row[0] < 0]
        failures += len(bad)
        print(f"  {clock_name(clock)}: {len(rows)} endpoints, worst hold slack {rows[0][0]} ps, "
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
