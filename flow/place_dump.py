# nextpnr-ecp5 --pre-route script: the placed netlist's arcs for flow/place_timing.py
import json
import os
import sys

out_path = os.environ.get("PLACE_DUMP", "place_dump.json")

cells = {}
for name, cell in ctx.cells:
    loc = ctx.getBelLocation(cell.bel) if cell.bel is not None else None
    clock = None
    for pin in ("CLK", "CLKA", "CLKB", "CLK0", "WCK", "CLKW", "CLKR"):
        if pin in cell.ports and cell.ports[pin].net is not None:
            clock = cell.ports[pin].net.name
            break
    params = {}
    for key in ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK",
                "REGMODE_A", "REGMODE_B", "MODE", "REGSET", "CLKMUX", "CEMUX", "LSRMUX"):
        if key in cell.params:
            params[key] = str(cell.params[key])
    cells[name] = {
        "type": cell.type,
        "x": loc.x if loc else -1,
        "y": loc.y if loc else -1,
        "clock": clock,
        "params": params,
    }

arcs = []
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    users = list(net.users)
    for user in users:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        arcs.append([name, driver.cell.name, driver.port, user.cell.name, user.port,
                     round(delay, 4), len(users)])

with open(out_path, "w") as handle:
    json.dump({"cells": cells, "arcs": arcs}, handle)
print(f"place_dump: {len(cells)} cells, {len(arcs)} arcs written to {out_path}")
sys.stdout.flush()

# stop before routing unless asked to go on
if not os.environ.get("PLACE_DUMP_CONTINUE"):
    os._exit(0)
