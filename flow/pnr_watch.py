#!/usr/bin/env python3
"""Run nextpnr with its log in a file, and stop it when its legaliser stalls."""
import argparse
import os
import signal
import subprocess
import sys
import time

ENTER = "Info: Strict legalising "
LEAVE = "Info: HPWL after legalise"


def stop(process):
    os.killpg(process.pid, signal.SIGTERM)
    try:
        process.wait(timeout=30)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--log", required=True, help="file that takes the command's output")
    ap.add_argument("--stall-minutes", type=float, default=10,
                    help="longest time allowed in one strict legalisation")
    ap.add_argument("--poll", type=float, default=5, help="seconds between reads of the log")
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("pnr_watch: usage: pnr_watch.py --log LOG [options] -- COMMAND ...")
    split = argv.index("--")
    args = ap.parse_args(argv[:split])
    cmd = argv[split + 1:]
    if not cmd:
        sys.exit("pnr_watch: no command given")

    # nextpnr writes nothing while it legalises, so the time since the step began is
    # the only sign of progress that the log gives.
    with open(args.log, "w") as log:
        process = subprocess.Popen(cmd, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    started = time.monotonic()
    entered = None
    step = ""
    offset = 0
    partial = ""
    while True:
        code = process.poll()
        with open(args.log, errors="replace") as log:
            log.seek(offset)
            text = log.read()
            offset = log.tell()
        lines = (partial + text).split("\n")
        partial = lines.pop()
        now = time.monotonic()
        for line in lines:
            if line.startswith(ENTER):
                entered = now
                step = line[len("Info: "):].rstrip(".")
                print(f"pnr_watch: {step} at {now - started:.0f} s", flush=True)
            elif line.startswith(LEAVE) and entered is not None:
                print(f"pnr_watch: legalisation took {now - entered:.0f} s", flush=True)
                entered = None
        if code is not None:
            return code

        if entered is not None and now - entered > args.stall_minutes * 60:
            stop(process)
            message = (f"pnr_watch: FAIL the static placer's strict legalisation ({step}) made no "
                       f"progress for {args.stall_minutes:g} min, nextpnr stopped after "
                       f"{now - started:.0f} s")
            with open(args.log, "a") as log:
                log.write("\n" + message + "\n")
            print(message, file=sys.stderr, flush=True)
            return 3
        time.sleep(args.poll)


if __name__ == "__main__":
    sys.exit(main())
