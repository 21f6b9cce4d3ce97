#!/usr/bin/env python3
"""Check that nextpnr packed the whole design for the device: every resource fits."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="nextpnr-ecp5 --pack-only log")
    parser.add_argument("--lut-limit", type=float, default=80.0,
                        help="largest share of the device's LUTs, in percent")
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"check_pack: cannot read {args.log}: {error}", file=sys.stderr)
        return 1

    if not any("Program finished normally" in line for line in lines):
        print("check_pack: nextpnr did not finish normally", file=sys.stderr)
        return 1
    try:
        start = next(i for i, line in enumerate(lines) if "Device utilisation:" in line)
    except StopIteration:
        print("check_pack: no utilisation section in the log", file=sys.stderr)
        return 1

    usage = {}
    for line in lines[start + 1:]:
        text = line.replace("Info:", "").strip()
        if not text:
            break
        found = re.fullmatch(r"(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text)
        if not found:
            print(f"check_pack: unparsed utilisation line: {line!r}", file=sys.stderr)
            return 1
        usage[found.group(1)] = (int(found.group(2)), int(found.group(3)))

    failures = []
    for kind, (used, available) in sorted(usage.items()):
        if used > available:
            failures.append(f"{kind}: {used} used, {available} on the device")
    for needed in ("TRELLIS_COMB", "TRELLIS_FF", "MULT18X18D", "DP16KD", "TRELLIS_IO"):
        if needed not in usage:
            failures.append(f"{needed}: missing from the utilisation section")
    if "TRELLIS_COMB" in usage:
        used, available = usage["TRELLIS_COMB"]
        ramw = usage.get("TRELLIS_RAMW", (0, 0))[0]
        share = 100.0 * (used + 2 * ramw) / available
        print(f"check_pack: {used} LUTs and {ramw} RAM write slices, {share:.1f}% of the LUTs")
        if share > args.lut_limit:
            failures.append(f"LUTs: {share:.1f}% of the device, limit {args.lut_limit:.0f}%")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print(f"check_pack: {len(usage)} resources, all within the device")
    return 0


if __name__ == "__main__":
    sys.exit(main())
