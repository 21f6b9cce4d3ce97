#!/usr/bin/env python3
"""Planted faults: draw them into ci/planted.tsv, or check that CI catches each one.

A row names a file, the exact text of one line (so the fault follows the line when it
moves), an operator from the fixed list below and the check expected to fail on the
mutant. Drawing only appends rows; rows are never rewritten by this script.
"""
import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "ci/planted.tsv"
EQUIVALENT = "ci/equivalent.txt"
HEADER = "id\tfile\toperator\tcheck\tline"

# Each operator rewrites the first match of its pattern on the line.
OPERATORS = {
    "cmp-flip": [(r"(?<![<>=!])==(?!=)", "!="), (r"!=", "=="), (r"(?<![<>=])>=", "<"),
                 (r"(?<![<>=-])>(?![>=])", "<=")],
    "and-or": [(r"&&", "||"), (r"\|\|", "&&"), (r"(?<![&|])&(?![&|])", "|"),
               (r"(?<![&|])\|(?![&|])", "&")],
    "plus-minus": [(r"(?<=[\w\)\]] )\+(?= [\w\(])", "-"), (r"(?<=[\w\)\]] )-(?= [\w\(])", "+")],
    "const-inc": [(r"(?<=')d(\d+)", "inc-sized"), (r"(?<![\w'.])(\d+)(?![\w'.])", "inc")],
    "invert-if": [(r"\bif \((.*)\)", "if (!(\\1))")],
    "io-type": [(r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"), (r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25")],
    "drop-option": [(r" -nodsp", ""), (r" --lpf \S+", "")],
}

# A testbench check builds the whole board in Verilator. Each copy compiles with four
# jobs, so that the main testbench build, on the critical path of make test, keeps most
# of the machine.
CHECKS = {
    "tb": ["make", "-s", "tb", "STOP=1", "JOBS=4"],
    "lint": ["make", "-s", "lint"],
    "synth-check": ["make", "-s", "synth-check"],
    "constraints": ["make", "-s", "constraints"],
    "unit": ["make", "-s", "unit"],
}


def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as f:
        lines = f.read().splitlines()
    if not lines or lines[0] != HEADER:
        sys.exit(f"plant: {TABLE} does not start with the header line")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"plant: {TABLE}:{number}: expected five tab-separated fields")
        rows.append(dict(zip(HEADER.split("\t"), fields)))
    return rows


def mutate(text, operator):
    for pattern, repl in OPERATORS[operator]:
        match = re.search(pattern, text)
        if not match:
            continue
        if repl == "inc":
            new = str(int(match.group(1)) + 1)
        elif repl == "inc-sized":
            new = "d" + str(int(match.group(1)) + 1)
        else:
            new = match.expand(repl)
        return text[:match.start()] + new + text[match.end():]
    return None


def code_part(line):
    return line.split("//", 1)[0]


def candidates(path):
    with open(path) as f:
        lines = f.read().splitlines()
    found = []
    for line in lines:
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#", "`", "module", "input", "output",
                                                "parameter", "localparam", "wire", "reg")):
            continue
        if lines.count(line) != 1:
            continue
        ops = [op for op in OPERATORS if mutate(code_part(line), op) is not None]
        if ops:
            found.append((stripped, ops))
    return found


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    next_id = 1 + max([int(r["id"][1:]) for r in rows] or [0])
    new = []
    for spec in args.spec:
        files, check = spec.split(":")
        if check not in CHECKS:
            sys.exit(f"plant: unknown check {check}")
        pool = []
        for path in sorted(files.split(",")):
            pool += [(path, text, ops) for text, ops in candidates(path)]
        if not pool:
            sys.exit(f"plant: no line in {files} takes any operator")
        path, text, ops = rng.choice(pool)
        operator = rng.choice(ops)
        new.append(f"P{next_id}\t{path}\t{operator}\t{check}\t{text}")
        next_id += 1
    exists = os.path.exists(TABLE)
    with open(TABLE, "a") as f:
        if not exists:
            f.write(HEADER + "\n")
        for row in new:
            f.write(row + "\n")
            print(row)
    return 0


def apply(row, root):
    path = os.path.join(root, row["file"])
    if not os.path.isfile(path):
        return f"file {row['file']} is missing"
    with open(path) as f:
        lines = f.read().split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == row["line"]]
    if len(hits) != 1:
        return f"line found {len(hits)} times in {row['file']}: {row['line']!r}"
    line = lines[hits[0]]
    body, sep, comment = line.partition("//")
    mutated = mutate(body, row["operator"])
    if mutated is None:
        return f"operator {row['operator']} does not apply to {row['line']!r}"
    lines[hits[0]] = mutated + sep + comment
    with open(path, "w") as f:
        f.write("\n".join(lines))
    return None


def read_equivalent():
    shown = {}
    if os.path.exists(EQUIVALENT):
        with open(EQUIVALENT) as f:
            for line in f:
                if line.strip() and not line.startswith("#"):
                    ident, _, reason = line.strip().partition(" ")
                    shown[ident] = reason
    return shown


def check(args):
    rows = read_table()
    equivalent = read_equivalent()
    if len([r for r in rows if r["id"] not in equivalent]) < 3:
        print(f"plant: {TABLE} holds fewer than 3 rows that are not equivalent faults")
        return 1
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True)
    todo = [row for row in rows if not args.only or row["id"] in args.only]

    def run_row(row):
        root = os.path.join("build", "plant", row["id"])
        shutil.rmtree(root, ignore_errors=True)
        for path in files.stdout.splitlines():
            dest = os.path.join(root, path)
            os.makedirs(os.path.dirname(dest) or ".", exist_ok=True)
            if os.path.isfile(path):
                shutil.copy2(path, dest)
        os.makedirs(os.path.join(root, "build"), exist_ok=True)
        error = apply(row, root)
        if error:
            return row, None, error
        log = os.path.join("build", "plant", row["id"] + ".log")
        with open(log, "w") as out:
            try:
                rc = subprocess.call(CHECKS[row["check"]], cwd=root, stdout=out,
                                     stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                return row, None, f"check timed out after {args.timeout} s"
        return row, rc, None

    caught = missed = broken = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, rc, error in pool.map(run_row, todo):
            if error:
                print(f"BROKEN {row['id']}: {error}")
                broken += 1
            elif row["id"] in equivalent:
                print(f"equivalent {row['id']} ({'caught' if rc else 'not caught'}): "
                      f"{equivalent[row['id']]}")
            elif rc != 0:
                caught += 1
                print(f"caught {row['id']} ({row['operator']} in {row['file']}) by {row['check']}")
            else:
                missed += 1
                print(f"MISSED {row['id']} ({row['operator']} in {row['file']}): "
                      f"{row['check']} passed")
    print(f"planted faults: {caught} caught, {missed} missed, {broken} not applicable")
    return 0 if missed == 0 and broken == 0 else 1


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    sub = ap.add_subparsers(dest="cmd", required=True)
    d = sub.add_parser("draw", help="append rows to the table")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("spec", nargs="+", help="FILES:CHECK, files comma-separated")
    c = sub.add_parser("check", help="apply each row to a copy and run its check")
    c.add_argument("--only", nargs="*", help="row ids to run")
    c.add_argument("--timeout", type=int, default=3600)
    c.add_argument("--jobs", type=int, default=5)
    args = ap.parse_args()
    return draw(args) if args.cmd == "draw" else check(args)


if __name__ == "__main__":
    sys.exit(main())
