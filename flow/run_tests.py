#!/usr/bin/env python3
"""Run the project's checks, in parallel where they are independent, and summarize."""
import argparse
import glob
import os
import subprocess
import sys
import time

NPROC = os.cpu_count() or 4


def unit_steps():
    steps = []
    for makefile in sorted(glob.glob("sim/unit/*/Makefile")):
        name = os.path.basename(os.path.dirname(makefile))
        steps.append((f"unit-{name}", ["make", "-s", "-C", os.path.dirname(makefile), "run"], []))
    steps.append(("unit-link-drift", ["make", "-s", "-C", "sim/unit/link", "drift"], []))
    return steps


# Steps start in list order as slots free up, so the long ones go first: the planted
# faults and the testbench each build the whole board in Verilator, and synthesis is
# followed by the pack.
def ci_steps():
    return [
        ("plant", [sys.executable, "ci/plant.py", "check"], []),
        ("tb", ["make", "-s", "-C", "sim/tb", "run"], []),
        ("synth", ["make", "-s", "synth-check"], []),
        ("device-pack", ["make", "-s", "device-pack"], ["synth"]),
        *unit_steps(),
        ("cells", ["make", "-s", "-C", "sim/tb", "cells"], []),
        ("lint", ["make", "-s", "lint"], []),
        ("icarus-elab", ["make", "-s", "-C", "sim/tb", "fourstate-elab"], []),
        ("model-test", ["make", "-s", "model-test"], []),
        ("constraints", ["make", "-s", "constraints"], []),
        ("vectors-fresh", [sys.executable, "model/gen_vectors.py", "--check"], []),
    ]


def release_steps():
    steps = [("synth", ["make", "-s", "synth-check"], [])]
    for seed in (3, 1, 2, 4):
        steps.append((f"pnr-seed{seed}", ["make", "-s", "pnr-check", f"SEED={seed}"], ["synth"]))
    steps += [
        ("crossings", ["make", "-s", "crossings"], ["pnr-seed3"]),
        ("pack", ["make", "-s", "pack"], ["pnr-seed3"]),
        ("tb-long", ["make", "-s", "-C", "sim/tb", "long"], []),
        ("tb-rate", ["make", "-s", "-C", "sim/tb", "rate"], []),
        ("coverage", ["make", "-s", "-C", "sim/tb", "coverage"], []),
        ("netlist-smoke", ["make", "-s", "-C", "sim/tb", "netlist"], ["synth"]),
        ("four-state", ["make", "-s", "-C", "sim/tb", "fourstate"], []),
    ]
    return steps


# CI steps that fail on the design as it stands. They run and are reported, and each is
# a listed miss in the README; one that starts to pass is reported so that the list can
# be shortened. A release has no listed misses: it requires every step.
KNOWN_MISSES = {"unit-link-drift"}


def run(steps, jobs, only, known):
    os.makedirs("build/logs", exist_ok=True)
    if only:
        steps = [s for s in steps if s[0] in only]
    pending = list(steps)
    running = {}
    result = {}
    start = time.time()
    while pending or running:
        for step in list(pending):
            name, cmd, after = step
            if any(dep in [p[0] for p in pending] or dep in running for dep in after
                   if dep in [s[0] for s in steps]):
                continue
            if any(result.get(dep) is False for dep in after):
                pending.remove(step)
                result[name] = False
                print(f"SKIP-FAIL {name}: needs {', '.join(after)}", flush=True)
                continue
            if len(running) >= jobs:
                break
            pending.remove(step)
            log = open(f"build/logs/{name}.log", "w")
            running[name] = (subprocess.Popen(cmd, stdout=log, stderr=subprocess.STDOUT), log,
                             time.time())
            print(f"start {name}: {' '.join(cmd)}", flush=True)
        time.sleep(1)
        for name, (proc, log, t0) in list(running.items()):
            if proc.poll() is None:
                continue
            log.close()
            del running[name]
            result[name] = proc.returncode == 0
            if name in known:
                status = "known miss, still failing" if not result[name] else \
                         "known miss NOW PASSES, take it off the list"
            else:
                status = "pass" if result[name] else f"FAIL (exit {proc.returncode})"
            print(f"{status} {name} after {time.time() - t0:.0f} s, log build/logs/{name}.log",
                  flush=True)
            if not result[name]:
                with open(f"build/logs/{name}.log") as f:
                    tail = f.read().splitlines()[-25:]
                print("\n".join("    " + line for line in tail), flush=True)
    misses = [n for n in result if n in known]
    gating = {n: ok for n, ok in result.items() if n not in known}
    passed = sum(gating.values())
    failed = len(gating) - passed
    print(f"total time {time.time() - start:.0f} s")
    if misses:
        print("known misses run: " + ", ".join(
            f"{n} ({'passes' if result[n] else 'fails'})" for n in misses))
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("set", choices=["ci", "unit", "release"])
    ap.add_argument("--jobs", type=int, default=max(2, NPROC // 2))
    ap.add_argument("--only", nargs="*", help="run only these steps")
    args = ap.parse_args()
    steps = {"ci": ci_steps, "unit": unit_steps, "release": release_steps}[args.set]()
    if not steps:
        print("no steps to run")
        return 1
    known = KNOWN_MISSES if args.set in ("ci", "unit") else set()
    return run(steps, args.jobs, args.only, known)


if __name__ == "__main__":
    sys.exit(main())
