"""Register-to-register paths of a routed design, from the SDF that nextpnr-ecp5 writes.

nextpnr-ecp5 0.11 prints one critical path a clock and no hold analysis, but its SDF
(--sdf) has every routed and cell arc as min:typ:max and every register's setup and
hold. The hold check, the setup report and the crossing report all walk it here: the
earliest or the latest arrival at a pin, kept apart for each clock that launches it.
The SDF gives global clock nets no delay, so clock skew is not in these figures.
"""
import collections
import json
import os
import re
import sys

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


def ram_write_delay(corner, speed="7"):
    """Write clock to read data of a LUT RAM (WCK to F), which the SDF leaves out, from
    the Trellis database's cell timing."""
    roots = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
             "/usr/share/trellis/database"]
    for root in roots:
        path = os.path.join(root, "ECP5", "timing", f"speed_{speed}", "cells.json")
        if root and os.path.isfile(path):
            break
    else:
        raise ValueError("Trellis cell timing not found (set TRELLIS_DB)")
    with open(path) as handle:
        arcs = [entry for entry in json.load(handle).get("SDPRAME", [])
                if entry.get("type") == "IOPath" and entry.get("from_pin") == "WCK"]
    if not arcs:
        raise ValueError(f"{path}: no WCK arc of SDPRAME")
    if corner == "min":
        return min(min(entry["rising"][0], entry["falling"][0]) for entry in arcs)
    return max(max(entry["rising"][2], entry["falling"][2]) for entry in arcs)


class Timing:
    """Arcs and checks of one SDF at one corner. With corner "min" the delays are those
    for hold and each check is the hold, with "max" those for setup and the setup."""

    def __init__(self, path, corner):
        self.arcs_in = collections.defaultdict(list)    # (cell, port) -> [(src cell, src port, delay)]
        self.cell_arcs = collections.defaultdict(list)  # (cell, out port) -> [(in port, delay)]
        checks = {}                                     # (cell, data, clock) -> worst check
        cell = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                found = INTERCONNECT.search(line)
                if found:
                    src = split_pin(found.group(1))
                    self.arcs_in[split_pin(found.group(2))].append(
                        (src[0], src[1], arc_delay(found, 3, corner)))
                    continue
                found = IOPATH.search(line)
                if found:
                    if cell is None:
                        raise ValueError(f"line {number}: IOPATH outside a cell")
                    self.cell_arcs[(cell, found.group(2))].append(
                        (found.group(1), arc_delay(found, 3, corner)))
                    continue
                found = SETUPHOLD.search(line)
                if found:
                    if cell is None:
                        raise ValueError(f"line {number}: SETUPHOLD outside a cell")
                    value = int(found.group(10)) if corner == "min" else int(found.group(7))
                    key = (cell, found.group(2), found.group(4))
                    checks[key] = max(value, checks.get(key, value))
                    continue
                found = INSTANCE.search(line)
                if found:
                    cell = unescape(found.group(1))
                    continue
                if CELLTYPE.search(line) or KNOWN.match(line):
                    continue
                raise ValueError(f"line {number}: not understood: {line.strip()[:120]}")
        if not checks or not self.arcs_in:
            raise ValueError("the SDF holds no timing checks or no routed arcs")

        # one check per data pin, for its rising and falling data alike
        self.checks = [(c, d, k, v) for (c, d, k), v in checks.items() if d != k]
        self.clock_pins = {(c, k) for c, _, k, _ in self.checks}

        # a LUT RAM's contents change after its write clock, and its read address
        # reaches F through the same cell
        rams = {c for c, k in self.clock_pins if k == "WCK" and (c, "F") in self.cell_arcs}
        if rams:
            write = ram_write_delay(corner)
            for ram in rams:
                self.cell_arcs[(ram, "F")].append(("WCK", write))

    def clock_source(self, cell, port):
        """The driver of a clock pin, which names its clock."""
        sources = self.arcs_in.get((cell, port), [])
        return (sources[0][0], sources[0][1]) if sources else None


class Walk:
    """Earliest (hold) or latest (setup) arrival at every pin, for each launching clock,
    with the arc taken into the pin so that a path can be traced back."""

    def __init__(self, timing, latest):
        self.timing = timing
        self.better = (lambda a, b: a > b) if latest else (lambda a, b: a < b)
        self.out_memo = {}
        self.in_memo = {}
        self.previous = {}      # (cell, port, clock) -> (src cell, src port, delay)
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 400000))

    def _keep(self, best, key, clock, at, start, step):
        if clock not in best or self.better(at, best[clock][0]):
            best[clock] = (at, start)
            self.previous[key + (clock,)] = step

    def arrival_out(self, cell, port):
        """{launch clock: (arrival ps, launching cell)} at a cell output."""
        key = (cell, port)
        if key in self.out_memo:
            return self.out_memo[key]
        self.out_memo[key] = {}      # a combinational loop ends here
        timing = self.timing
        best = {}
        for in_port, delay in timing.cell_arcs.get(key, []):
            if (cell, in_port) in timing.clock_pins:
                self._keep(best, key, timing.clock_source(cell, in_port), delay, cell,
                           (cell, in_port, delay))
                continue
            for clock, (at, start) in self.arrival_in(cell, in_port).items():
                self._keep(best, key, clock, at + delay, start, (cell, in_port, delay))
        self.out_memo[key] = best
        return best

    def arrival_in(self, cell, port):
        """{launch clock: (arrival ps, launching cell)} at a cell input."""
        key = (cell, port)
        if key in self.in_memo:
            return self.in_memo[key]
        best = {}
        for src_cell, src_port, delay in self.timing.arcs_in.get(key, []):
            for clock, (at, start) in self.arrival_out(src_cell, src_port).items():
                self._keep(best, key, clock, at + delay, start, (src_cell, src_port, delay))
        self.in_memo[key] = best
        return best

    def trace(self, cell, port, clock):
        """The arcs of the path into a pin from one clock, first arc first."""
        key, into, steps = (cell, port), True, []
        timing = self.timing
        while key + (clock,) in self.previous:
            src_cell, src_port, delay = self.previous[key + (clock,)]
            steps.append(("wire" if into else "cell", delay, src_cell, src_port))
            if not into and (src_cell, src_port) in timing.clock_pins:
                break
            key, into = (src_cell, src_port), not into
        return list(reversed(steps))


def clock_name(source):
    """A readable clock name from the driver of its global net."""
    if source is None:
        return "<none>"
    return "/".join(source)
