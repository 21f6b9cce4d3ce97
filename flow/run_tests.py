#!/usr/bin/env python3
"""Run the project's checks, in parallel where they are independent, and summarize."""
import argparse
import collections
import glob
import os
import subprocess
import sys
import time

NPROC = os.cpu_count() or 4

# A step waits for the steps in `after` and is skipped when one of them fails. It also waits
# for the steps in `wait`, whatever their result. `cores` is what it takes of the jobs, and
# the steps of one `pool` together take no more than that pool's limit.
Step = collections.namedtuple("Step", "name cmd after wait cores pool",
                              defaults=((), (), 1, None))


def unit_steps():
    steps = []
    for makefile in sorted(glob.glob("sim/unit/*/Makefile")):
        name = os.path.basename(os.path.dirname(makefile))
        steps.append(Step(f"unit-{name}", ["make", "-s", "-C", os.path.dirname(makefile), "run"]))
    steps.append(Step("unit-link-drift", ["make", "-s", "-C", "sim/unit/link", "drift"]))
    steps.append(Step("unit-link-lineend", ["make", "-s", "-C", "sim/unit/link", "tb_link_lineend"]))
    steps.append(Step("unit-ctrl-outcomes", ["make", "-s", "-C", "sim/unit/ctrl", "outcomes"]))
    return steps


# Steps start in list order as slots free up, so the long ones go first: the planted
# faults and the testbench each build the whole board in Verilator, and synthesis is
# followed by the pack.
def ci_steps():
    return [
        Step("plant", [sys.executable, "ci/plant.py", "check"]),
        Step("tb", ["make", "-s", "-C", "sim/tb", "run"]),
        Step("synth", ["make", "-s", "synth-check"]),
        Step("device-pack", ["make", "-s", "device-pack"], ["synth"]),
        *unit_steps(),
        Step("cells", ["make", "-s", "-C", "sim/tb", "cells"]),
        Step("lint", ["make", "-s", "lint"]),
        Step("icarus-elab", ["make", "-s", "-C", "sim/tb", "fourstate-elab"]),
        Step("model-test", ["make", "-s", "model-test"]),
        Step("constraints", ["make", "-s", "constraints"]),
        Step("vectors-fresh", [sys.executable, "model/gen_vectors.py", "--check"]),
    ]


SEEDS = (3, 1, 2, 4)
COMMITTED_SEED = 3

# Every nextpnr run and check takes one core. The simulations share SIM_CORES, and each
# Verilator build and the short set's parallel runs are held to it, so that four routes and
# the simulations together stay within the default jobs (7 on 15 cores) and no route waits.
# On an otherwise idle machine RELEASE_ARGS="--jobs 13 --sim-cores 7" lets the simulations
# end beside the routes instead of after them.
SIM_CORES = 3


def release_steps(sim_cores=SIM_CORES):
    sim = ["make", "-s", "-C", "sim/tb", f"JOBS={sim_cores}", f"RUN_JOBS={sim_cores}"]
    steps = [Step("synth", ["make", "-s", "synth-check"]),
             Step("unit-sizes", ["make", "-s", "unit-sizes"], ["synth"])]

    # Each seed's route passes when it finished with its reports; the clock, hold and I/O
    # checks of that route then run on their own, so that a missed clock hides nothing.
    for seed in SEEDS:
        steps.append(Step(f"route-seed{seed}", ["make", "-s", "pnr-route", f"SEED={seed}"], ["synth"]))
    checks = []
    for seed in SEEDS:
        route = [f"route-seed{seed}"]
        for check in ("clocks", "hold", "io"):
            checks.append(Step(f"{check}-seed{seed}", ["make", "-s", f"pnr-{check}", f"SEED={seed}"],
                               route))
    steps += checks
    committed = [f"route-seed{COMMITTED_SEED}"]
    steps += [
        Step("crossings", ["make", "-s", "crossings", f"SEED={COMMITTED_SEED}"], committed),
        Step("pack", ["make", "-s", "pack", f"SEED={COMMITTED_SEED}"], committed),
        Step("release-table", [sys.executable, "flow/release_table.py",
                               "--seeds", ",".join(map(str, SEEDS)),
                               "--out", "build/release/table.md"],
             wait=[step.name for step in checks]),
    ]

    # tb-long, tb-rate and tb-latency-phase share one testbench build, made once ahead of them
    steps += [
        Step("tb-build", sim + ["build"], cores=sim_cores, pool="sim"),
        Step("tb-long", sim + ["long"], ["tb-build"], pool="sim"),
        Step("tb-rate", sim + ["rate"], ["tb-build"], pool="sim"),
        Step("tb-latency-phase", sim + ["latency-phase"], ["tb-build"], pool="sim"),
        Step("coverage", sim + ["coverage"], cores=sim_cores, pool="sim"),
        Step("netlist-smoke", sim + ["netlist"], ["synth"], cores=sim_cores, pool="sim"),
        Step("four-state", ["make", "-s", "-C", "sim/tb", "fourstate"], pool="sim"),
        Step("link-drift", ["make", "-s", "-C", "sim/drift", "release"], pool="sim"),
        Step("link-drift-mutant", ["make", "-s", "-C", "sim/drift", "mutant"], pool="sim"),
    ]
    return steps


# CI steps that fail on the design as it stands. They run and are reported, and each is
# a listed miss in the README; one that starts to pass is reported so that the list can
# be shortened. A release has no listed misses: it requires every step.
KNOWN_MISSES = {"unit-link-drift"}


def run(steps, jobs, only, known, pools=None):
    pools = pools or {}
    os.makedirs("build/logs", exist_ok=True)
    if only:
        steps = [s for s in steps if s.name in only]
    names = {s.name for s in steps}
    pending = list(steps)
    running = {}
    result = {}
    took = {}
    start = time.time()
    while pending or running:
        busy = collections.Counter()
        for step, _, _, _ in running.values():
            busy[None] += min(step.cores, jobs)
            busy[step.pool] += min(step.cores, jobs) if step.pool else 0
        for step in list(pending):
            before = [d for d in (*step.after, *step.wait) if d in names]
            if any(d not in result for d in before):
                continue
            failed = [d for d in step.after if d in names and result[d] is False]
            if failed:
                pending.remove(step)
                result[step.name] = False
                print(f"SKIP-FAIL {step.name}: needs {', '.join(failed)}", flush=True)
                continue
            cores = min(step.cores, jobs)
            if busy[None] + cores > jobs:
                continue
            if step.pool and busy[step.pool] + cores > pools.get(step.pool, jobs):
                continue
            pending.remove(step)
            busy[None] += cores
            if step.pool:
                busy[step.pool] += cores
            log = open(f"build/logs/{step.name}.log", "w")
            proc = subprocess.Popen(step.cmd, stdout=log, stderr=subprocess.STDOUT)
            running[step.name] = (step, proc, log, time.time())
            print(f"start {step.name}: {' '.join(step.cmd)}", flush=True)
        time.sleep(1)
        for name, (step, proc, log, t0) in list(running.items()):
            if proc.poll() is None:
                continue
            log.close()
            del running[name]
            result[name] = proc.returncode == 0
            took[name] = time.time() - t0
            if name in known:
                status = "known miss, still failing" if not result[name] else \
                         "known miss NOW PASSES, take it off the list"
            else:
                status = "pass" if result[name] else f"FAIL (exit {proc.returncode})"
            print(f"{status} {name} after {took[name]:.0f} s, log build/logs/{name}.log",
                  flush=True)
            if not result[name]:
                with open(f"build/logs/{name}.log") as f:
                    tail = f.read().splitlines()[-25:]
                print("\n".join("    " + line for line in tail), flush=True)

    print("\nstep                 result      time")
    for step in steps:
        name = step.name
        if name in took:
            outcome = "pass" if result[name] else "fail"
            if name in known:
                outcome = "known " + outcome
            print(f"{name:20s} {outcome:11s} {took[name]:6.0f} s")
        else:
            print(f"{name:20s} {'skipped':11s}      -")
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
    ap.add_argument("--sim-cores", type=int, default=SIM_CORES,
                    help="release: cores that the simulations share")
    args = ap.parse_args()
    if args.set == "release":
        steps = release_steps(args.sim_cores)
    else:
        steps = {"ci": ci_steps, "unit": unit_steps}[args.set]()
    if not steps:
        print("no steps to run")
        return 1
    known = KNOWN_MISSES if args.set in ("ci", "unit") else set()
    pools = {"sim": args.sim_cores} if args.set == "release" else {}
    return run(steps, args.jobs, args.only, known, pools)


if __name__ == "__main__":
    sys.exit(main())
