#!/usr/bin/env python3
"""Worst register-to-register paths of a placed design, from a flow/place_dump.py file."""
import argparse
import collections
import json
import re
import sys

# Cell delays in ns, the slow corner of the Trellis speed-7 cell timing. nextpnr-ecp5
# reports paths only after routing, so these and the router's net estimates stand in
# for it before then. The result guides placement and RTL changes; it is no sign-off.
LUT = 0.21
LUT_TO_CARRY = 0.40
CARRY = 0.063
CARRY_TO_SUM = 0.41
LUT_TO_WIDE_MUX = 0.354
WIDE_MUX = 0.225
CLOCK_TO_Q = 0.46
SETUP = 0.05
SETUP_LSR = 0.36
RAMW = 0.21
EBR_NOREG = 4.85
EBR_OUTREG = 0.80
MULT_COMB = 3.50
MULT_REG = 0.66

COMB_INPUTS = {"A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "F1", "WAD0", "WAD1", "WAD2", "WAD3",
               "WD", "WRE"}
RAM_WRITE = {"WAD0", "WAD1", "WAD2", "WAD3", "WD", "WRE"}
# carry and wide-mux inputs are fed by dedicated wires inside or between slices
DEDICATED = {"FCI", "FXA", "FXB", "F1"}
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK", "CLKW", "CLKR",
              "ECLK", "SCLK", "CLKI", "CLKFB"}


def comb_delay(in_port, out_port):
    if out_port == "FCO":
        return CARRY if in_port == "FCI" else LUT_TO_CARRY
    if out_port == "OFX":
        return WIDE_MUX if in_port in ("FXA", "FXB", "M", "F1") else LUT_TO_WIDE_MUX
    if out_port == "F":
        return CARRY_TO_SUM if in_port == "FCI" else LUT
    return None


def classify(cell):
    """Return (kind, source delay) for a cell: comb, seq, mult_comb or ignore."""
    kind = cell["type"]
    params = cell["params"]
    if kind == "TRELLIS_COMB":
        return "comb", 0.0
    if kind == "TRELLIS_RAMW":
        return "ramw", 0.0
    if kind == "TRELLIS_FF":
        return "seq", CLOCK_TO_Q
    if kind == "DP16KD":
        registered = params.get("REGMODE_A", "NOREG") == "OUTREG" or \
            params.get("REGMODE_B", "NOREG") == "OUTREG"
        return "seq", EBR_OUTREG if registered else EBR_NOREG
    if kind == "MULT18X18D":
        if params.get("REG_OUTPUT_CLK", "NONE") != "NONE":
            return "seq", MULT_REG
        return "mult_comb", MULT_COMB
    if cell["clock"] is not None:
        return "seq", CLOCK_TO_Q
    return "ignore", 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--clock", action="append", default=[],
                        help="NAME=MHz; a clock net pattern and its frequency")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--net-scale", type=float, default=1.0,
                        help="factor on the router's net estimates")
    parser.add_argument("--groups", type=int, default=25)
    args = parser.parse_args()

    with open(args.dump) as handle:
        data = json.load(handle)
    cells = data["cells"]
    if not cells or not data["arcs"]:
        sys.exit("place_timing: dump holds no cells or arcs")

    targets = []
    for item in args.clock:
        name, mhz = item.split("=")
        targets.append((name, float(mhz)))

    def clock_of(net):
        if net is None:
            return None
        for name, mhz in targets:
            if re.search(r"(^|[$.])" + re.escape(name) + r"($|[$\[])", net):
                return name
        return None

    kinds = {name: classify(cell) for name, cell in cells.items()}
    fanin = collections.defaultdict(list)
    for net, dcell, dport, ucell, uport, delay, fanout in data["arcs"]:
        if uport in CLOCK_PINS:
            continue
        delay *= args.net_scale
        if uport in DEDICATED:
            delay = 0.0
        fanin[(ucell, uport)].append((dcell, dport, delay, net))

    inputs_of = collections.defaultdict(list)
    for (ucell, uport) in fanin:
        inputs_of[ucell].append(uport)

    # arrival at a cell output: (time, clock, previous node)
    memo = {}
    sys.setrecursionlimit(100000)

    def arrival_out(cell, port):
        key = (cell, port)
        if key in memo:
            return memo[key]
        memo[key] = (None, None, None)
        kind, source = kinds.get(cell, ("ignore", 0.0))
        result = (None, None, None)
        if kind == "seq":
            result = (source, clock_of(cells[cell]["clock"]), None)
        elif kind in ("comb", "ramw", "mult_comb"):
            best = (None, None, None)
            for in_port in inputs_of.get(cell, []):
                if kind == "comb":
                    if in_port in RAM_WRITE:
                        continue
                    step = comb_delay(in_port, port)
                    if step is None:
                        continue
                elif kind == "ramw":
                    step = RAMW
                else:
                    step = source
                at, clock, _ = arrival_in(cell, in_port)
                if at is None:
                    continue
                if best[0] is None or at + step > best[0]:
                    best = (at + step, clock, (cell, in_port))
            result = best
        memo[key] = result
        return result

    memo_in = {}

    def arrival_in(cell, port):
        key = (cell, port)
        if key in memo_in:
            return memo_in[key]
        best = (None, None, None)
        for dcell, dport, delay, net in fanin.get(key, []):
            at, clock, _ = arrival_out(dcell, dport)
            if at is None:
                continue
            if best[0] is None or at + delay > best[0]:
                best = (at + delay, clock, (dcell, dport, delay, net))
        memo_in[key] = best
        return best

    # endpoints: inputs of sequential cells and RAM write ports
    endpoints = []
    for (ucell, uport) in fanin:
        kind, _ = kinds.get(ucell, ("ignore", 0.0))
        capture = None
        if kind == "seq":
            capture = clock_of(cells[ucell]["clock"])
        elif kind == "comb" and uport in RAM_WRITE:
            capture = clock_of(cells[ucell]["clock"])
        if capture is None:
            continue
        at, launch, _ = arrival_in(ucell, uport)
        if at is None or launch != capture:
            continue
        endpoints.append((at + (SETUP_LSR if uport == "LSR" else SETUP), capture, ucell, uport))

    def trace(cell, port):
        steps = []
        at, _, prev = arrival_in(cell, port)
        steps.append((cell, port, at))
        while prev is not None:
            dcell, dport, delay, net = prev
            out_at, _, out_prev = arrival_out(dcell, dport)
            steps.append((dcell, dport, out_at))
            if out_prev is None:
                break
            pcell, pport = out_prev
            at, _, prev = arrival_in(pcell, pport)
            steps.append((pcell, pport, at))
        return list(reversed(steps))

    def short(name):
        return name if len(name) <= 90 else name[:87] + "..."

    def group(name):
        parts = re.split(r"[.]", name)
        head = ".".join(parts[:3]) if len(parts) > 1 else re.sub(r"_TRELLIS.*|\$.*", "", name)
        return re.sub(r"\[\d+\]", "[*]", head)

    print(f"place_timing: {len(cells)} cells, {len(endpoints)} timed endpoints")
    for name, mhz in targets:
        period = 1000.0 / mhz
        mine = sorted((e for e in endpoints if e[1] == name), reverse=True)
        if not mine:
            print(f"\n== {name}: no timed endpoint")
            continue
        worst = mine[0][0]
        failing = [e for e in mine if e[0] > period]
        print(f"\n== {name}: target {mhz:.1f} MHz, estimate {1000.0 / worst:.1f} MHz, "
              f"{len(failing)} of {len(mine)} endpoints over {period:.2f} ns")
        tally = collections.Counter()
        worst_of = {}
        for at, _, ucell, uport in failing:
            start = trace(ucell, uport)[0][0]
            key = (group(start), group(ucell))
            tally[key] += 1
            worst_of.setdefault(key, (at, ucell, uport))
        for key, count in tally.most_common(args.groups):
            print(f"  {count:6d}  {worst_of[key][0]:6.2f} ns  {short(key[0])}  ->  {short(key[1])}")
        shown = [worst_of[key] for key, _ in tally.most_common(args.paths)] or [(m[0], m[2], m[3]) for m in mine[:1]]
        for at, ucell, uport in shown:
            print(f"  path {at:.2f} ns to {short(ucell)}.{uport}")
            for cell, port, time in trace(ucell, uport):
                where = cells.get(cell, {})
                print(f"    {time:7.2f}  ({where.get('x')},{where.get('y')}) {short(cell)}.{port}")


if __name__ == "__main__":
    main()
