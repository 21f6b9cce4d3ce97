#!/usr/bin/env python3
"""Placement picture of tau_top: each tile coloured by the unit that fills it most.

It reads a routed design (nextpnr --write) or a placement dump (flow/place_dump.py)."""
import argparse
import collections
import json
import re
import struct
import sys
import zlib

SCALE = 6
COLUMNS, ROWS = 127, 96

# Instance prefixes of tau_top and their colours
UNITS = [
    ("u_lane0", (220, 40, 40)), ("u_lane1", (240, 140, 0)),
    ("u_left", (40, 90, 220)), ("u_right", (20, 150, 70)),
    ("g_ring", (120, 180, 255)), ("u_demux", (0, 190, 210)),
    ("u_seeds", (150, 60, 200)), ("u_calib", (230, 0, 200)),
    ("u_out", (255, 110, 180)), ("g_out", (255, 110, 180)),
    ("u_readout", (140, 90, 40)), ("u_playspy", (200, 170, 60)),
    ("u_host", (90, 90, 90)), ("u_loader", (255, 200, 200)), ("u_store", (255, 200, 200)),
]
OTHER = (190, 190, 190)


def unit_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return prefix
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="nextpnr --write output, or a place_dump.py file")
    parser.add_argument("png", help="picture to write")
    args = parser.parse_args()

    with open(args.routed) as f:
        design = json.load(f)

    tiles = collections.defaultdict(collections.Counter)
    if "modules" in design:
        module = next(iter(design["modules"].values()))
        for name, cell in module["cells"].items():
            found = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
            if found:
                tiles[(int(found.group(1)), int(found.group(2)))][unit_of(name)] += 1
    else:
        for name, cell in design["cells"].items():
            if cell["x"] >= 0:
                tiles[(cell["x"], cell["y"])][unit_of(name)] += 1
    if not tiles:
        sys.exit("picture: no placed cells in " + args.routed)

    colours = dict(UNITS)
    width, height = COLUMNS * SCALE, ROWS * SCALE
    image = bytearray(b"\xff" * width * height * 3)
    for (col, row), count in tiles.items():
        unit = count.most_common(1)[0][0]
        colour = colours.get(unit, OTHER)
        for y in range(row * SCALE, min((row + 1) * SCALE - 1, height)):
            start = 3 * (y * width + col * SCALE)
            image[start:start + 3 * (SCALE - 1)] = bytes(colour) * (SCALE - 1)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

    raw = b"".join(b"\x00" + bytes(image[3 * y * width:3 * (y + 1) * width]) for y in range(height))
    with open(args.png, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
