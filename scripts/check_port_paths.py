#!/usr/bin/env python3
# Port path check

import argparse
import sys

HEADER = ["kind", "name", "dont_touch", "master", "x", "y", "orient", "status", "pins"]


def read_rows(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"check_port_paths: FAIL: cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit(f"check_port_paths: FAIL: {path} does not begin with the header {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[0] not in ("cell", "net"):
            sys.exit(f"check_port_paths: FAIL: {path} line {number} not understood: {line!r}")
        key = (fields[0], fields[1])
        if key in rows:
            sys.exit(f"check_port_paths: FAIL: {path} line {number} repeats {fields[0]} {fields[1]}")
        rows[key] = dict(zip(HEADER, fields))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare a database's port path objects with the tree's list")
    parser.add_argument("reference", help="list written by the tree stage")
    parser.add_argument("current", help="list of the same objects in a later database")
    parser.add_argument("--show", type=int, default=20, help="differences to print")
    args = parser.parse_args()

    reference = read_rows(args.reference)
    current = read_rows(args.current)
    cells = sum(1 for kind, _ in reference if kind == "cell")
    nets = len(reference) - cells
    print(f"check_port_paths: {cells} cells and {nets} nets in {args.reference}")
    if not cells or not nets:
        sys.exit("check_port_paths: FAIL: the reference list has no cells or no nets")

    # Compare every object field by field
    problems = []
    for key, row in sorted(reference.items()):
        kind, name = key
        if row["dont_touch"] != "1":
            problems.append(f"{kind} {name}: not protected in the reference")
        if key not in current:
            problems.append(f"{kind} {name}: not listed")
            continue
        other = current[key]
        if other["dont_touch"] == "missing":
            problems.append(f"{kind} {name}: gone")
            continue
        for field in HEADER[2:]:
            if row[field] != other[field]:
                if field == "pins":
                    before = set(row[field].split())
                    after = set(other[field].split())
                    change = f"pins lost {sorted(before - after)}, gained {sorted(after - before)}"
                else:
                    change = f"{field} {row[field]} -> {other[field]}"
                problems.append(f"{kind} {name}: {change}")
    for key in sorted(set(current) - set(reference)):
        problems.append(f"{key[0]} {key[1]}: not in the reference")

    for problem in problems[:args.show]:
        print(f"  {problem}")
    if len(problems) > args.show:
        print(f"  ... and {len(problems) - args.show} more")
    if problems:
        print(f"check_port_paths: FAIL: {len(problems)} differences")
        return 1
    print(f"check_port_paths: PASS: {cells} cells and {nets} nets unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
