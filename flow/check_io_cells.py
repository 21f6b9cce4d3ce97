#!/usr/bin/env python3
"""Check where the L1A and BCR capture and the readout launch sit in a routed design."""
import argparse
import json
import re
import sys

from sdf_paths import Timing

TRIGGER_PORTS = [("l1a", None), ("bcr", None)]
READOUT_PORTS = [("ro_d", i) for i in range(20)] + [("ro_dav", None), ("ro_strobe", None)]
STROBE = ("ro_strobe", None)
IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")
CONSTANT_DRIVERS = {"$PACKER_GND": 0, "$PACKER_VCC": 1}


class CheckError(Exception):
    pass


def label(port, index):
    return port if index is None else "%s[%d]" % (port, index)


def first(cell, port):
    bits = cell["connections"].get(port) or [None]
    return bits[0]


def top_module(design):
    modules = design["modules"]
    tops = [m for m in modules.values() if "top" in m.get("attributes", {})]
    if len(tops) != 1:
        raise CheckError("the routed design has no single top module")
    return tops[0]


def site(bel):
    found = re.fullmatch(r"X(\d+)/Y(\d+)/S?(PIO|IOLOGIC)([A-D])", bel or "")
    if not found:
        raise CheckError("unexpected I/O bel %s" % bel)
    return int(found.group(1)), int(found.group(2)), found.group(4)


class Design:
    def __init__(self, module, clock):
        self.cells = module["cells"]
        self.ports = {}
        for name, port in module["ports"].items():
            offset = port.get("offset", 0)
            for i, bit in enumerate(port["bits"]):
                self.ports[(name, None if len(port["bits"]) == 1 else offset + i)] = bit
        net = module["netnames"].get(clock)
        if net is None or len(net["bits"]) != 1:
            raise CheckError("no one-bit clock net %s" % clock)
        self.clock = net["bits"][0]
        self.routing = net.get("attributes", {}).get("ROUTING", "")
        self.users = {}
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users.setdefault(bit, []).append((name, port))

    def pad(self, port, index):
        bit = self.ports.get((port, index))
        found = [n for n, c in self.cells.items() if c["type"] == "TRELLIS_IO" and first(c, "B") == bit]
        if bit is None or len(found) != 1:
            raise CheckError("%s: no single I/O buffer" % label(port, index))
        return found[0]

    def iologic(self, port, index, pin):
        """The I/O logic cell on a pad, fed from the pad (input) or feeding it (output)."""
        pad = self.pad(port, index)
        key = "O" if pin == "PADDI" else "IOLDO"
        net = first(self.cells[pad], key)
        found = [n for n, c in self.cells.items()
                 if c["type"] in IOLOGIC_TYPES and net is not None and first(c, pin) == net]
        if len(found) != 1:
            raise CheckError("%s: no I/O register on its pad, the pin is %s fabric"
                             % (label(port, index), "read by" if pin == "PADDI" else "driven from"))
        name = found[0]
        if site(self.cells[name]["attributes"].get("NEXTPNR_BEL")) != \
                site(self.cells[pad]["attributes"].get("NEXTPNR_BEL")):
            raise CheckError("%s: I/O logic placed away from its pad" % label(port, index))
        if pin == "PADDI":
            others = [u for u in self.users.get(net, []) if u[0] not in (name, pad)]
            if others:
                raise CheckError("%s: the pin also feeds %s" % (label(port, index), others[0][0]))
        return name

    def constant(self, bit):
        driver = self.driver.get(bit)
        return CONSTANT_DRIVERS.get(driver[0]) if driver else None

    def clock_route(self, name):
        """Wires from the clock pin of an I/O logic cell back to the root of the clock net,
        with their coordinates removed."""
        entries = self.routing.split(";")
        if len(entries) < 3:
            raise CheckError("the clock net carries no routing")
        feeds = {}
        for i in range(0, len(entries) - 2, 3):
            feeds[entries[i]] = entries[i + 1]
        x, y, letter = site(self.cells[name]["attributes"]["NEXTPNR_BEL"])
        start = [w for w in feeds if re.fullmatch(r"X%d/Y%d/JCLK%s_S?IOLOGIC" % (x, y, letter), w)]
        if len(start) != 1:
            raise CheckError("%s: its clock pin is not in the clock routing" % name)
        chain = [start[0]]
        while feeds.get(chain[-1]):
            tile, _, text = feeds[chain[-1]].partition("/Y")
            row, _, rest = text.partition("/")
            source = re.fullmatch(r"(-?\d+)_(-?\d+)_(.+)->.*", rest)
            if not source:
                raise CheckError("%s: clock pip %s not understood" % (name, feeds[chain[-1]]))
            column = int(tile[1:])
            candidates = ["X%d/Y%d/%s" % (column + int(source.group(a)), int(row) + int(source.group(b)),
                                          source.group(3)) for a, b in ((1, 2), (2, 1))]
            found = [c for c in candidates if c in feeds]
            if not found or len(chain) > 100:
                raise CheckError("%s: clock route breaks at %s" % (name, chain[-1]))
            chain.append(found[0])
        # The A to D pins of one tile count as the same route
        names = [re.sub(r"^X\d+/Y\d+/", "", w) for w in chain]
        names[0] = re.sub(r"^JCLK[A-D]_", "JCLK_", names[0])
        return names


def sdf_arc(arcs, cell, port):
    found = arcs.get((cell, port), [])
    if len(found) != 1:
        raise CheckError("%s.%s: %d routed arcs in the SDF, expected 1" % (cell, port, len(found)))
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--clock", default="clk_b")
    parser.add_argument("--half-period", type=float, default=11.25,
                        help="shortest low time of the bunch clock, ns")
    args = parser.parse_args()

    failures = []
    try:
        with open(args.routed) as handle:
            design = Design(top_module(json.load(handle)), args.clock)
        early_timing, late_timing = Timing(args.sdf, "min"), Timing(args.sdf, "max")
        arcs_min, cells_min, checks = early_timing.arcs_in, early_timing.cell_arcs, early_timing.checks
        arcs_max, cells_max, setup_checks = late_timing.arcs_in, late_timing.cell_arcs, late_timing.checks
    except (OSError, ValueError, KeyError, CheckError) as error:
        print("check_io_cells: cannot check: %s" % error, file=sys.stderr)
        return 1

    def clock_arrival(name):
        source_min = sdf_arc(arcs_min, name, "CLK")
        source_max = sdf_arc(arcs_max, name, "CLK")
        return source_min[:2], source_min[2], source_max[2]

    # Trigger capture
    print("L1A and BCR capture (clock %s)" % args.clock)
    sources = set()
    for port, index in TRIGGER_PORTS:
        who = label(port, index)
        try:
            name = design.iologic(port, index, "PADDI")
            cell = design.cells[name]
            p = cell["parameters"]
            if p.get("MODE", "").strip() != "IREG_OREG" or p.get("FF.INREGMODE", "").strip() != "FF":
                raise CheckError("%s: I/O logic mode %s, not an input register" % (who, p.get("MODE")))
            if first(cell, "CLK") != design.clock:
                raise CheckError("%s: input register not on %s" % (who, args.clock))
            if p.get("CLKIMUX", "").strip() != "INV":
                raise CheckError("%s: input register on the rising edge, not the falling" % who)
            pad = sdf_arc(arcs_min, name, "PADDI")
            pad_max = sdf_arc(arcs_max, name, "PADDI")[2]
            source, early, late = clock_arrival(name)
            sources.add(source)

            # Half a cycle to the retiming flops
            loads = design.users.get(first(cell, "INFF"), [])
            if not loads or any(design.cells[n]["type"] != "TRELLIS_FF" or port_name not in ("DI", "M")
                                or first(design.cells[n], "CLK") != design.clock for n, port_name in loads):
                raise CheckError("%s: the input register does not feed only flops on %s" % (who, args.clock))
            clock_to_out = max(d for i, d in cells_max.get((name, "INFF"), []) if i == "CLK")
            worst = 0
            for load, port_name in loads:
                setup = max([s for c, d, _, s in setup_checks if c == load and d == port_name] or [0])
                route = max(d for c, q, d in arcs_max[(load, port_name)] if c == name)
                worst = max(worst, late + clock_to_out + route + setup)
            slack = args.half_period * 1000 - worst
            print("  %-4s %-22s at %s, pad to register %d to %d ps, clock arrival %d to %d ps, "
                  "%d retiming flop(s), half-cycle slack %d ps"
                  % (who, name, cell["attributes"]["NEXTPNR_BEL"], pad[2], pad_max, early, late,
                     len(loads), slack))
            if slack < 0:
                raise CheckError("%s: the half cycle to the retiming flops is missed by %d ps" % (who, -slack))
        except (CheckError, KeyError, ValueError) as error:
            failures.append(str(error))

    # Readout launch
    print("Readout launch (clock %s)" % args.clock)
    launch = {}
    for port, index in READOUT_PORTS:
        who = label(port, index)
        try:
            name = design.iologic(port, index, "IOLDO")
            cell = design.cells[name]
            p = cell["parameters"]
            mode = p.get("MODE", "").strip()
            if mode == "IREG_OREG" and p.get("OUTREG.OUTREGMODE", "").strip() == "FF":
                mode = "OREG"
            if mode not in ("IDDRX1_ODDRX1", "OREG"):
                raise CheckError("%s: I/O logic mode %s, not an output register or ODDRX1F" % (who, mode))
            if first(cell, "CLK") != design.clock or p.get("CLKOMUX", "").strip() != "CLK":
                raise CheckError("%s: launch not on the rising edge of %s" % (who, args.clock))
            if mode == "IDDRX1_ODDRX1":
                halves = (first(cell, "TXDATA0"), first(cell, "TXDATA1"))
                if (port, index) == STROBE:
                    if tuple(design.constant(b) for b in halves) != (0, 1):
                        raise CheckError("%s: not low then high in each cycle" % who)
                elif halves[0] != halves[1]:
                    raise CheckError("%s: its two halves carry different data" % who)
            elif (port, index) == STROBE:
                raise CheckError("%s: an output register cannot make the strobe" % who)
            source, early, late = clock_arrival(name)
            sources.add(source)
            launch[who] = (name, mode, early, late, tuple(design.clock_route(name)))
        except (CheckError, KeyError, ValueError) as error:
            failures.append(str(error))

    if launch:
        modes = {v[1] for v in launch.values()}
        routes = {v[4] for v in launch.values()}
        early = min(v[2] for v in launch.values())
        late = max(v[3] for v in launch.values())
        for who, (name, mode, first_ps, last_ps, route) in sorted(launch.items()):
            print("  %-10s %-26s %-14s clock arrival %d to %d ps, %d wires from the root"
                  % (who, design.cells[name]["attributes"]["NEXTPNR_BEL"], mode, first_ps, last_ps, len(route)))
        print("  worst launch clock skew in the SDF: %d ps over %d cells" % (late - early, len(launch)))
        if late == 0:
            print("  (nextpnr-ecp5 writes every load of a global clock net with no delay)")
        for route in sorted(routes):
            print("  clock route: %s" % " <- ".join(route))
        if len(modes) != 1:
            failures.append("readout cells in different modes: %s" % ", ".join(sorted(modes)))
        if len(routes) != 1:
            failures.append("readout cells reached by %d different clock routes" % len(routes))
    if len(sources) > 1:
        failures.append("the I/O registers take their clock from %d sources" % len(sources))

    for failure in failures:
        print("FAIL: %s" % failure)
    if failures or len(launch) != len(READOUT_PORTS):
        return 1
    print("PASS: L1A and BCR captured in their I/O cells on the falling edge, readout launched "
          "from %d matched I/O cells" % len(launch))
    return 0


if __name__ == "__main__":
    sys.exit(main())
