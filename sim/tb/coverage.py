#!/usr/bin/env python3
"""Line coverage of the RTL from verilator_coverage --annotate output."""
import argparse
import os
import re
import sys

HEADER = "//      // verilator_coverage annotation"
# A line with coverage points: a marker (% below the minimum, ~ partly below), its count,
# then the source text. Every other line is eight spaces and the source text.
COUNTED = re.compile(r"^([ %~])(\d{6,})(?: (.*))?$")
PLAIN = re.compile(r"^ {8}(.*)$|^$")
# Modules without these have only continuous assigns and instances, which carry no line points
BLOCK = re.compile(r"\b(always|initial)\b")


class Unparsed(Exception):
    pass


def read_annotation(path):
    """Source text and count (None where the line has no points) of every line."""
    lines = []
    with open(path) as f:
        for number, line in enumerate(f.read().splitlines(), 1):
            if number == 1 and line.startswith(HEADER):
                continue
            counted = COUNTED.match(line)
            if counted:
                lines.append((counted.group(3) or "", int(counted.group(2))))
                continue
            plain = PLAIN.match(line)
            if plain:
                lines.append((plain.group(1) or "", None))
                continue
            raise Unparsed(f"{path}:{number}: unparsed line: {line[:60]!r}")
    return lines


def trimmed(lines):
    """Lines without trailing blanks, and without blank lines at the end."""
    lines = [line.rstrip() for line in lines]
    while lines and not lines[-1]:
        lines.pop()
    return lines


def uncovered_blocks(source, lines):
    """Runs of counted lines that were never hit, with the unmarked lines between them."""
    blocks = []
    start = None
    last = None
    for number, (_, count) in enumerate(lines, 1):
        if count is None:
            continue
        if count == 0:
            if start is None:
                start = number
            last = number
        elif start is not None:
            blocks.append((source, start, last, lines))
            start = None
    if start is not None:
        blocks.append((source, start, last, lines))
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("annotated", help="verilator_coverage --annotate folder")
    parser.add_argument("sources", nargs="+", help="RTL files")
    parser.add_argument("--target", type=float, default=90.0, help="required share of lines, in percent")
    parser.add_argument("--blocks", type=int, default=12, help="largest uncovered blocks to list")
    parser.add_argument("--root", default=".", help="paths are printed relative to this folder")
    args = parser.parse_args()

    if not os.path.isdir(args.annotated):
        print(f"no annotation folder {args.annotated}")
        return 1
    names = [os.path.basename(s) for s in args.sources]
    doubles = sorted({n for n in names if names.count(n) > 1})
    if doubles:
        print(f"RTL file names not unique, annotation is by name: {' '.join(doubles)}")
        return 1

    def shown(path):
        relative = os.path.relpath(path, args.root)
        return path if relative.startswith("..") else relative

    hit = total = 0
    errors = []
    blocks = []
    rows = []
    for source in args.sources:
        path = os.path.join(args.annotated, os.path.basename(source))
        with open(source) as f:
            text = f.read().splitlines()
        if not os.path.exists(path):
            code = "\n".join(line.split("//", 1)[0] for line in text)
            if BLOCK.search(code):
                errors.append(f"{shown(source)}: has procedural blocks but no line points")
            else:
                rows.append(f"     -                  {shown(source)} (assigns and instances only)")
            continue
        try:
            lines = read_annotation(path)
        except Unparsed as error:
            errors.append(str(error))
            continue
        if trimmed([line for line, _ in lines]) != trimmed(text):
            errors.append(f"{shown(source)}: annotation does not match the source (edited since the build?)")
            continue
        counted = [count for _, count in lines if count is not None]
        file_hit = sum(1 for count in counted if count > 0)
        hit += file_hit
        total += len(counted)
        if counted:
            rows.append(f"{100.0 * file_hit / len(counted):6.1f} %  {file_hit:5d} / {len(counted):5d}  {shown(source)}")
        blocks += uncovered_blocks(source, lines)

    for row in rows:
        print(row)
    for error in errors:
        print(f"ERROR {error}")
    if errors or total == 0:
        if total == 0:
            print("ERROR no coverage points found")
        return 1

    share = 100.0 * hit / total
    print(f"{share:6.1f} %  {hit:5d} / {total:5d}  all RTL lines (target {args.target:g} %)")

    # Largest blocks first, by lines with points
    def size(block):
        _, start, last, lines = block
        return sum(1 for _, count in lines[start - 1:last] if count is not None)

    blocks.sort(key=lambda block: -size(block))
    if blocks and args.blocks:
        print(f"\nLargest uncovered blocks (lines with points, first line):")
        for block in blocks[:args.blocks]:
            source, start, last, lines = block
            print(f"  {size(block):4d}  {shown(source)}:{start}-{last}  {lines[start - 1][0].strip()[:70]}")

    if share < args.target:
        print(f"FAIL line coverage {share:.1f} % is below {args.target:g} %")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
