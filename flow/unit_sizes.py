#!/usr/bin/env python3
"""LUT sites, block RAMs and multipliers per unit of the flattened synthesis."""
import argparse
import collections
import json
import re
import sys

# Taken as in flow/check_synth.py
LUT_SITES = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
RAMS = {"DP16KD"}
MULTIPLIERS = {"MULT18X18D"}

# The specification's unit estimates: LUTs, RAMs, multipliers
UNITS = [
    ("Link receiver, training, demultiplexing", 9000, 0, 0),
    ("Playback and spy memory", 3000, 76, 0),
    ("Tower builder, seed finder", 4000, 8, 0),
    ("Network lane, both heads", 22000, 16, 96),
    ("Calibration, energy code, output framing", 2500, 4, 4),
    ("Accept pipeline, readout", 3500, 16, 0),
    ("Timing, clock loss, reset", 800, 0, 0),
    ("Host bus, registers, counters", 3000, 2, 0),
]
UNNAMED = "No unit in the cell name"

# Instance path of a cell name to its unit; the first match wins. The parameter store and
# loader go with the lanes, whose weights they hold. The pile-up level and the pedestal
# subtraction belong to the tower builder, also where the subtraction sits inside the
# demultiplexer.
RULES = [
    (r"u_host\.(u_monitor|u_seq|u_rst_\w+|u_traffic_\w+)\.", "Timing, clock loss, reset"),
    (r"(u_clocks|u_bunch|u_atime|u_probe_[la])\.", "Timing, clock loss, reset"),
    (r"(u_pileup|u_xlast_pileup|u_demux\.g_link\[\d+\]\.u_pileup)\.", "Tower builder, seed finder"),
    (r"(u_left|u_right|g_ring\[\d+\]\.u_ring|u_demux|u_xlast_(left|right|demux)|u_xnum_(left|right))\.",
     "Link receiver, training, demultiplexing"),
    (r"(u_playspy|u_xlast_spy)\.", "Playback and spy memory"),
    (r"(u_seeds|u_xlast_seeds)\.", "Tower builder, seed finder"),
    (r"(u_lane[01]|u_store|u_loader)\.", "Network lane, both heads"),
    (r"(u_calib|u_out_ring|g_out\[\d+\]\.u_tx|u_overflow_delay)\.",
     "Calibration, energy code, output framing"),
    (r"(u_readout|u_readout_launch|u_trigger|u_xlast_readout|u_xnum_readout)\.",
     "Accept pipeline, readout"),
    (r"(u_host|u_tag_count|u_overflow_count|u_xlast_cfg)\.", "Host bus, registers, counters"),
]


def unit_of(name):
    name = name.lstrip("\\")
    for pattern, unit in RULES:
        if re.match(pattern, name):
            return unit
    return UNNAMED


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON of the synthesis")
    parser.add_argument("--stat", help="yosys stat -json of the same run, to compare counts")
    parser.add_argument("--top", default="tau_top")
    parser.add_argument("--unnamed", type=int, default=8,
                        help="source files listed for the cells of no unit")
    args = parser.parse_args()

    try:
        with open(args.netlist) as f:
            modules = json.load(f)["modules"]
    except (OSError, ValueError, KeyError) as error:
        print(f"unit_sizes: cannot read {args.netlist}: {error}", file=sys.stderr)
        return 1
    if args.top not in modules:
        print(f"unit_sizes: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1

    counted = set(LUT_SITES) | RAMS | MULTIPLIERS
    libraries = {name for name, module in modules.items()
                 if {"blackbox", "whitebox"} & set(module.get("attributes", {}))}

    # Modules kept whole by keep_hierarchy (copy_reg, reset_sync and the like) are taken
    # in under their instance's name
    def leaves(module, prefix):
        for name, cell in modules[module]["cells"].items():
            kind = cell["type"]
            if kind in modules and kind not in libraries:
                yield from leaves(kind, prefix + name.lstrip("\\") + ".")
            else:
                yield prefix + name, cell

    cells = dict(leaves(args.top, ""))

    sizes = collections.defaultdict(collections.Counter)
    unnamed_sources = collections.Counter()
    types = collections.Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        types[kind] += 1
        if kind not in counted:
            continue
        unit = unit_of(name)
        sizes[unit]["luts"] += LUT_SITES.get(kind, 0)
        sizes[unit]["rams"] += kind in RAMS
        sizes[unit]["mults"] += kind in MULTIPLIERS
        if unit == UNNAMED:
            source = cell.get("attributes", {}).get("src", "no source").split("|")[0]
            source = re.sub(r".*/share/yosys/", "yosys ", re.sub(r":[\d.\-]+$", "", source))
            unnamed_sources[source] += LUT_SITES.get(kind, 1)

    total = collections.Counter()
    for counter in sizes.values():
        total.update(counter)

    # The cells must agree with yosys's own count, or the netlist is not the one that
    # check_synth.py passed
    if args.stat:
        try:
            with open(args.stat) as f:
                stat = json.load(f)["design"]["num_cells_by_type"]
        except (OSError, ValueError, KeyError) as error:
            print(f"unit_sizes: cannot read {args.stat}: {error}", file=sys.stderr)
            return 1
        differ = [kind for kind in counted if stat.get(kind, 0) != types[kind]]
        if differ:
            print(f"unit_sizes: {', '.join(sorted(differ))} differ from {args.stat}", file=sys.stderr)
            return 1

    rows = [(unit, *estimate) for unit, *estimate in UNITS] + [(UNNAMED, 0, 0, 0)]
    width = max(len(row[0]) for row in rows) + 2
    print(f"{'Unit':{width}s}{'LUT sites':>10s}{'est.':>8s}{'RAMs':>6s}{'est.':>6s}"
          f"{'Mult.':>7s}{'est.':>6s}")
    estimate_total = collections.Counter()
    for unit, luts, rams, mults in rows:
        size = sizes.get(unit, collections.Counter())
        estimate_total.update(luts=luts, rams=rams, mults=mults)
        shown = [f"{luts:,}", str(rams), str(mults)] if unit != UNNAMED else ["-", "-", "-"]
        print(f"{unit:{width}s}{size['luts']:>10,}{shown[0]:>8s}{size['rams']:>6d}{shown[1]:>6s}"
              f"{size['mults']:>7d}{shown[2]:>6s}")
    print(f"{'Total':{width}s}{total['luts']:>10,}{estimate_total['luts']:>8,}{total['rams']:>6d}"
          f"{estimate_total['rams']:>6d}{total['mults']:>7d}{estimate_total['mults']:>6d}")
    print("LUT sites: " + ", ".join(f"{types[kind]} {kind} x {n}" for kind, n in LUT_SITES.items()))

    if unnamed_sources:
        print(f"Cells of no unit by source (LUT sites, other cells as 1): "
              + ", ".join(f"{source} {count}" for source, count
                          in unnamed_sources.most_common(args.unnamed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
