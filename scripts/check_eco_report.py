#!/usr/bin/env python3
"""Check that an ECO's route kept what its repair met.

The ECO (flow/scripts/eco.tcl) writes a row for each figure after its
repair, and the check after the final report (flow/scripts/eco_check.tcl)
adds a row for each figure on the routed wires. A figure that the repair
met and the routed result misses was broken by the route, for instance by
a full reroute after DRT-1231, and no repair has seen the new wires. The
build then runs another ECO round on the result, and the own checks fail
a final result that still has such a figure.

Exit 0: every figure that the repair met is met after the route, or the
routed base met every figure and was kept.
Exit 1: the route left a figure missed that the repair met.
Exit 2: the report cannot be judged (missing, unparsed line, missing row).
"""

import argparse
import re
import sys

FIGURES = ("setup_ps", "hold_ps", "slew_pins", "capacitance_pins", "port_skew_ps", "clock_slew_ps")
ROW = re.compile(r"^(\w+)\s+(\w+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(met|MISS)\b\s*(.*)$")
TEXT_PREFIXES = ("ECO of ", "step ", "test ", "cells ", "route ", "place ", "result ")


class Unjudged(Exception):
    pass


def read_report(path):
    """Return the figure rows by stage and the result line."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error.strerror}")
    # A test case opens with comment lines that name its generator
    first = next((line for line in lines if not line.startswith("#")), "")
    if not first.startswith("ECO of "):
        raise Unjudged(f"{path} does not start as an ECO report")
    rows = {}
    results = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        match = ROW.match(line)
        if match and match.group(2) in FIGURES:
            stage, figure, value, limit, verdict, where = match.groups()
            if figure in rows.setdefault(stage, {}):
                raise Unjudged(f"line {number}: a second {stage} row for {figure}")
            rows[stage][figure] = (float(value), float(limit), verdict == "met", where)
        elif line.startswith(TEXT_PREFIXES):
            if line.startswith("result "):
                results.append(line[len("result "):].strip())
        else:
            raise Unjudged(f"line {number} not understood: {line!r}")
    if len(results) != 1:
        raise Unjudged(f"{len(results)} result lines, expected one")
    return rows, results[0]


def judge(rows, result):
    """Return the messages of the figures the route broke, after checks."""
    if result == "routed base":
        missed = [name for name in FIGURES if not rows.get("base", {}).get(name, (0, 0, False))[2]]
        if missed:
            raise Unjudged(f"the routed base was kept with {', '.join(missed)} not met")
        return [], "the routed base met every figure and was kept"
    if not result.startswith("repaired"):
        raise Unjudged(f"the ECO did not end with a routed repair: {result}")
    for stage in ("repair", "route"):
        absent = [name for name in FIGURES if name not in rows.get(stage, {})]
        if absent:
            raise Unjudged(f"no {stage} row for {', '.join(absent)}")
    broken = []
    for name in FIGURES:
        value, limit, met, where = rows["repair"][name]
        after, after_limit, after_met, after_where = rows["route"][name]
        if met and not after_met:
            broken.append(f"{name}: {value:.2f} met after the repair, {after:.2f} against {after_limit:.2f} "
                          f"after the route ({after_where})")
    return broken, result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="eco.rpt of an ECO round, after its check")
    args = parser.parse_args()
    try:
        rows, result = read_report(args.report)
        broken, outcome = judge(rows, result)
    except Unjudged as error:
        print(f"check_eco_report: FAIL: {error}")
        return 2
    if broken:
        print(f"check_eco_report: FAIL: the route ({outcome}) left {len(broken)} figure(s) missed that the repair met")
        for line in broken:
            print(f"  {line}")
        return 1
    print(f"check_eco_report: PASS: every figure that the repair met is met after the route ({outcome})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
