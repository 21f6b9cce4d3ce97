#!/usr/bin/env python3
"""Check a nextpnr-ecp5 run: every clock constrained and met, nothing failed."""
import argparse
import json
import re
import sys


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("report", help="nextpnr --report JSON")
    ap.add_argument("log", help="nextpnr log")
    ap.add_argument("--clocks", required=True,
                    help="comma-separated clocks that must be constrained and met")
    ap.add_argument("--derived", default="",
                    help="comma-separated clocks that may appear too, met like the rest")
    ap.add_argument("--summary", help="write a short table of the results here")
    ap.add_argument("--timing-advisory", action="store_true",
                    help="list missed clocks as MISS without failing (CI packing runs)")
    args = ap.parse_args()

    try:
        with open(args.report) as f:
            report = json.load(f)
        fmax = report["fmax"]
        util = report["utilization"]
    except (OSError, KeyError, ValueError) as err:
        sys.exit(f"check_pnr: cannot read {args.report}: {err}")
    try:
        log = open(args.log).read()
    except OSError as err:
        sys.exit(f"check_pnr: cannot read {args.log}: {err}")

    required = set(filter(None, args.clocks.split(",")))
    allowed = required | set(filter(None, args.derived.split(",")))

    # nextpnr's own verdict after routing, the last line for each clock. It can fail a
    # clock whose achieved figure in the report equals the constraint, because the
    # report rounds the frequency and nextpnr does not.
    verdict = {}
    for net, result in re.findall(r"Max frequency for clock +'([^']+)': [\d.]+ MHz \((PASS|FAIL) at",
                                  log):
        verdict[net] = result

    lines = []
    failed = 0
    seen = set()
    for net, entry in sorted(fmax.items()):
        name = net.replace("$glbnet$", "")
        seen.add(name)
        if name not in allowed:
            failed += 1
            lines.append(f"FAIL {net}: a clock that the run should not have")
        if net not in verdict:
            failed += 1
            lines.append(f"FAIL {net}: no frequency line in the log")
        achieved, target = entry["achieved"], entry["constraint"]
        ok = achieved >= target and verdict.get(net) == "PASS"
        if ok:
            label = "met "
        elif args.timing_advisory:
            label = "MISS"
        else:
            label = "FAIL"
            failed += 1
        lines.append(f"{label} {net}: {achieved:.1f} MHz (target {target:.1f})")

    for name in sorted(required - seen):
        failed += 1
        lines.append(f"FAIL {name}: not reported, so not constrained or without paths")

    for pattern in (r"^ERROR:.*", r"^Warning: .*no clock constraint.*", r".*unconstrained.*"):
        for hit in re.findall(pattern, log, re.MULTILINE | re.IGNORECASE):
            if hit.startswith("ERROR: Max frequency for clock") or hit.startswith("ERROR: Timing"):
                continue
            failed += 1
            lines.append(f"FAIL log: {hit.strip()}")

    if "Program finished normally" not in log:
        failed += 1
        lines.append("FAIL nextpnr did not finish normally")

    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "MULT18X18D", "DP16KD",
                 "TRELLIS_IO", "EHXPLLL"):
        if cell in util:
            lines.append(f"     {cell}: {util[cell]['used']} of {util[cell]['available']}")

    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as f:
            f.write(text + "\n")
    print(f"check_pnr: {failed} failure(s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
