#!/usr/bin/env python3
"""Check every clock-domain crossing path of a routed run against the bound of its pair."""
import argparse
import collections
import os
import sys

from sdf_paths import Timing, Walk, clock_name


def read_table(path):
    bounds = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: expected five tab-separated fields")
            bounds[(fields[0], fields[1])] = (float(fields[2]), fields[3], fields[4])
    if not bounds:
        raise ValueError(f"{path}: no crossing listed")
    return bounds


# Clocks by the cell that drives their global net: the clock buffers of tau_clocks.v,
# and the global buffers that nextpnr inserts on the PLL and divider outputs
DRIVERS = {
    "u_clocks.osc_buffer": "clk_o",
    "u_clocks.bunch_buffer": "clk_b",
    "u_clocks.phase_buffer_l": "c40_l",
    "u_clocks.phase_buffer_a": "c40_a",
    "$gbuf$clk_a": "clk_a",
    "$gbuf$clk_ll": "clk_ll",
    "$gbuf$clk_lr": "clk_lr",
}


def name(source):
    return DRIVERS.get(source[0], clock_name(source)) if source else clock_name(source)


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("run", help="place-and-route folder holding tau_top.sdf")
    ap.add_argument("--table", default="flow/crossings.tsv")
    ap.add_argument("--worst", type=int, default=3, help="paths listed for a failing pair")
    args = ap.parse_args()

    try:
        bounds = read_table(args.table)
        timing = Timing(os.path.join(args.run, "tau_top.sdf"), "max")
    except (OSError, ValueError) as error:
        print(f"crossings: cannot check: {error}", file=sys.stderr)
        return 1
    walk = Walk(timing, latest=True)

    # every path into a register from a clock other than its own, with the setup
    paths = collections.defaultdict(list)
    for cell, data, clock, setup in timing.checks:
        capture = name(timing.clock_source(cell, clock))
        for launch, (at, start) in walk.arrival_in(cell, data).items():
            launch = name(launch)
            if launch != capture:
                paths[(launch, capture)].append((at + setup, start, f"{cell}.{data}"))
    if not paths:
        print("crossings: no path between two clocks in the SDF", file=sys.stderr)
        return 1

    failed = 0
    rows = []
    for pair in sorted(set(paths) | set(bounds)):
        found = sorted(paths.get(pair, []), reverse=True)
        if pair not in bounds:
            failed += 1
            rows.append(f"FAIL {pair[0]} -> {pair[1]}: {len(found)} paths, worst {found[0][0] / 1000:.2f} ns, "
                        f"not in the crossing list")
            rows += [f"       {at / 1000:6.2f} ns  {start} -> {end}" for at, start, end in found[:args.worst]]
            continue
        bound, sync, what = bounds[pair]
        if not found:
            failed += 1
            rows.append(f"FAIL {pair[0]} -> {pair[1]}: listed ({what}) but no path found")
            continue
        over = [path for path in found if path[0] > bound * 1000]
        failed += bool(over)
        rows.append(f"{'FAIL' if over else 'ok  '} {pair[0]} -> {pair[1]}: {len(found)} paths, "
                    f"{len(over)} over the bound, worst {found[0][0] / 1000:.2f} ns "
                    f"(bound {bound:.1f} ns; {sync}; {what})")
        rows += [f"       {at / 1000:6.2f} ns  {start} -> {end}" for at, start, end in over[:args.worst]]
    text = "\n".join(rows)
    print(text)
    with open(os.path.join(args.run, "crossings.txt"), "w") as f:
        f.write(text + "\n")
    total = sum(len(found) for found in paths.values())
    print(f"crossings: {len(paths)} clock pairs, {total} paths, {failed} pair(s) failing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
