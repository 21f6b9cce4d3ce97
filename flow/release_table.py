#!/usr/bin/env python3
"""Table of the release's place-and-route seeds from their check outputs."""
import argparse
import os
import re
import sys

CLOCKS = ("clk_a", "clk_ll", "clk_lr", "clk_b", "clk_o")


class InputError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as f:
        lines = f.read().splitlines()
    if not lines:
        raise InputError(f"{path} is empty")
    return lines


def parse(path, patterns):
    """Match every line of a file against (name, regex) pairs, in order of preference."""
    found = []
    for number, line in enumerate(read(path), 1):
        for name, pattern in patterns:
            match = re.fullmatch(pattern, line)
            if match:
                found.append((name, match))
                break
        else:
            raise InputError(f"{path}:{number}: line not understood: {line!r}")
    return found


def require(path, found, names):
    seen = {name for name, _ in found}
    for name in names:
        if name not in seen:
            raise InputError(f"{path}: no {name} section")


# check_pnr.py --summary
SUMMARY = [
    ("clock", r"(met |MISS|FAIL) (\S+): (\d+\.\d) MHz \(target (\d+\.\d)\)"),
    ("unreported", r"FAIL (\S+): not reported, so not constrained or without paths"),
    ("other", r"FAIL (\S+): a clock that the run should not have"),
    ("other", r"FAIL log: .*"),
    ("other", r"FAIL nextpnr did not finish normally"),
    ("cells", r" {5}(\w+): (\d+) of (\d+)"),
]

# hold_check.py
HOLD = [
    ("header", r"hold_check: (\d+) same-clock endpoints, (\d+) others .*"),
    ("clock", r"  (\S+): (\d+) endpoints, worst hold slack (-?\d+) ps, (\d+) below zero"),
    ("endpoint", r" {4} *(-?\d+) ps  (\S+)  earliest (-?\d+) ps, hold (-?\d+) ps"),
    ("pass", r"PASS: no hold violation"),
    ("fail", r"FAIL: (\d+) hold violations"),
]

# iofreeze/check_io.py --timing-advisory
IO = [
    ("clocks", r"Clocks"),
    ("clock", r"  \S+ +\d+\.\d MHz  (\d+\.\d MHz|no register-to-register paths)"),
    ("plls", r"PLLs"),
    ("pll", r"  \S+ at \S+: reference .*"),
    ("placement", r"I/O placement"),
    ("pins", r"  \d+ port bits against the plan, by bank: .*"),
    ("modes", r"  \d+ IOLOGIC cells in mode .*"),
    ("miss", r"MISS clock .*"),
    ("pass", r"PASS: every I/O cell on its planned pin, .*"),
    ("fail", r"FAIL: (\d+) problems?"),
    ("problem", r"  \S.*"),
]

# check_io_cells.py
IO_CELLS = [
    ("capture", r"L1A and BCR capture \(clock \w+\)"),
    ("launch", r"Readout launch \(clock \w+\)"),
    ("cell", r"  (l1a|bcr) .*half-cycle slack -?\d+ ps"),
    ("cell", r"  (ro_d\[\d+\]|ro_dav|ro_strobe) +\S+ +\S+ +clock arrival .*"),
    ("skew", r"  worst launch clock skew in the SDF: .*"),
    ("note", r"  \(nextpnr-ecp5 writes every load of a global clock net with no delay\)"),
    ("route", r"  clock route: .*"),
    ("pass", r"PASS: .*"),
    ("fail", r"FAIL: .*"),
]


def clocks_part(folder, row):
    path = os.path.join(folder, "summary.txt")
    found = parse(path, SUMMARY)
    require(path, found, ["clock", "cells"])
    figures = {}
    unreported = set()
    faults = []
    for name, match in found:
        if name == "clock":
            net = match.group(2).replace("$glbnet$", "")
            achieved, target = float(match.group(3)), float(match.group(4))
            met = match.group(1) == "met "
            figures[net] = (achieved, target, met)
            if not met:
                faults.append(f"{net} missed")
        elif name == "unreported":
            unreported.add(match.group(1))
            faults.append(f"{match.group(1)} not reported")
        elif name == "other":
            faults.append(match.group(0))
    for net in CLOCKS:
        if net in figures:
            achieved, target, met = figures[net]
            row[net] = f"{achieved:.1f}" if met else f"{achieved:.1f} miss"
        elif net in unreported:
            row[net] = "not reported"
        else:
            raise InputError(f"{path}: no line for {net}")
    row["clocks"] = "pass" if not faults else "fail: " + ", ".join(faults)
    row["targets"] = {net: figures[net][1] for net in figures}


def hold_part(folder, row):
    path = os.path.join(folder, "hold.txt")
    found = parse(path, HOLD)
    require(path, found, ["header", "clock"])
    verdicts = [(name, match) for name, match in found if name in ("pass", "fail")]
    if len(verdicts) != 1:
        raise InputError(f"{path}: {len(verdicts)} result lines, expected 1")
    clocks = [match for name, match in found if name == "clock"]
    below = sum(int(match.group(4)) for match in clocks)
    worst = min(clocks, key=lambda match: int(match.group(3)))
    stated = int(verdicts[0][1].group(1)) if verdicts[0][0] == "fail" else 0
    if stated != below:
        raise InputError(f"{path}: {stated} violations stated, {below} counted by clock")
    clock = re.sub(r"^\$gbuf\$|/CLKO$", "", worst.group(1))
    row["hold_worst"] = f"{worst.group(3)} ({clock})"
    row["hold_below"] = str(below)


def io_part(folder, row):
    path = os.path.join(folder, "io.txt")
    found = parse(path, IO)
    require(path, found, ["clocks", "plls", "placement", "pins"])
    verdicts = [(name, match) for name, match in found if name in ("pass", "fail")]
    if len(verdicts) != 1:
        raise InputError(f"{path}: {len(verdicts)} result lines, expected 1")
    names = [name for name, _ in found]
    if "problem" in names and ("fail" not in names or names.index("problem") < names.index("fail")):
        raise InputError(f"{path}: an indented line that is no clock, PLL or placement line")
    name, match = verdicts[0]
    row["io_pins"] = "pass" if name == "pass" else f"fail ({match.group(1)})"


def io_cells_part(folder, row):
    path = os.path.join(folder, "io_cells.txt")
    found = parse(path, IO_CELLS)
    require(path, found, ["capture", "launch"])
    failures = sum(1 for name, _ in found if name == "fail")
    passes = sum(1 for name, _ in found if name == "pass")
    if passes + bool(failures) != 1:
        raise InputError(f"{path}: no single result")
    row["io_cells"] = "pass" if passes else f"fail ({failures})"


def route_part(folder, row):
    path = os.path.join(folder, "nextpnr.log")
    times = [m for m in (re.fullmatch(r"Info: Router1 time (\d+\.\d+)s", line) for line in read(path)) if m]
    if len(times) != 1:
        raise InputError(f"{path}: {len(times)} router time lines, expected 1")
    row["route_s"] = f"{float(times[0].group(1)):.0f}"


COLUMNS = [*CLOCKS, "clocks", "hold_worst", "hold_below", "io_pins", "io_cells", "route_s"]


def seed_row(folder, errors):
    """Every part that can be read; each one that cannot leaves its cells as "missing"."""
    row = {"targets": {}}
    for part in (clocks_part, hold_part, io_part, io_cells_part, route_part):
        try:
            part(folder, row)
        except InputError as error:
            errors.append(str(error))
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", default="3,1,2,4")
    parser.add_argument("--build", default="build/pnr", help="folder of the seedN run folders")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    seeds = [int(seed) for seed in args.seeds.split(",")]
    errors = []
    rows = {seed: seed_row(os.path.join(args.build, f"seed{seed}"), errors) for seed in seeds}

    targets = {}
    for row in rows.values():
        targets.update(row["targets"])
    heads = [f"{net} ({targets[net]:.0f} MHz)" if net in targets else net for net in CLOCKS]
    lines = ["| Seed | " + " | ".join(heads) + " | Clocks | Hold worst (ps) | Hold < 0 "
             "| I/O pins | I/O cells | Route (s) |",
             "|---" * (len(COLUMNS) + 1) + "|"]
    for seed in seeds:
        cells = [rows[seed].get(column, "missing") for column in COLUMNS]
        lines.append(f"| {seed} | " + " | ".join(cells) + " |")

    # Sign-off: every clock and hold met on the committed seed (the first) and on one other
    closed = [seed for seed in seeds
              if rows[seed].get("clocks") == "pass" and rows[seed].get("hold_below") == "0"]
    lines.append("")
    lines.append(f"Seeds with every clock and hold met: {', '.join(map(str, closed)) or 'none'}.")
    if len(seeds) > 1:
        met = seeds[0] in closed and any(seed in closed for seed in seeds[1:])
        lines.append(f"Committed seed {seeds[0]} and one of seeds {', '.join(map(str, seeds[1:]))}: "
                     f"{'met' if met else 'not met'}.")

    if errors:
        lines.append("")
        lines += [f"FAIL {error}" for error in errors]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as f:
            f.write(text)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
