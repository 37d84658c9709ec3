# Shared static IR budget of the top and the engine

import argparse
import json
import math
import re
import sys
from pathlib import Path

BUDGET_PCT = 3.0
SHARES_PCT = {"btc_top": 2.1, "btc_engine": 0.8}
FIGURE = "ir_drop_pct"
LIMIT_TEXT = re.compile(r"^\s*([-+0-9.eE]+)\s*%\s*\(at most ([-+0-9.eE]+)\)")
RESULT_STATES = {"pass", "fail"}
SUPPLIES = ("VDD", "VSS")

# The items print the drop to five digits, the figure in full
MATCH_PCT = 0.001


def progress(message):
    print(f"[check_ir_budget] {message}", flush=True)


def fail(message):
    print(f"check_ir_budget: FAIL: {message}", flush=True)
    sys.exit(1)


def read_report(path, level):
    """The level's worst drop in percent and the limit that its run applied."""
    path = Path(path)
    if not path.is_file():
        fail(f"{level} report not found: {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    if report.get("top") != level:
        fail(f"{path} is a report of {report.get('top')!r}, expected {level}")
    if report.get("early"):
        fail(f"{path} is from an early run, which has no IR analysis")

    # Read the figure
    figures = report.get("figures")
    if not isinstance(figures, dict) or FIGURE not in figures:
        fail(f"{path} has no figure {FIGURE}; run the ir check of {level}")
    drop = figures[FIGURE]
    if not isinstance(drop, (int, float)) or isinstance(drop, bool) or not math.isfinite(drop):
        fail(f"{path}: {FIGURE} is not a number: {drop!r}")

    # Read each supply net's item for the limit in force
    check = report.get("checks", {}).get("ir", {})
    if check.get("status") not in RESULT_STATES:
        fail(f"{path}: the ir check ended as {check.get('status')!r}, not with a result")
    items = check.get("items", [])
    nets = [item for item in items if str(item.get("name", "")).startswith("drop/")]
    if not nets:
        fail(f"{path} has no drop items in its ir check")
    limits = set()
    worst = None
    for item in nets:
        if item.get("status") not in RESULT_STATES:
            fail(f"{path}: {item.get('name')} ended as {item.get('status')!r}, not with a result")
        match = LIMIT_TEXT.match(str(item.get("text", "")))
        try:
            value, limit = float(match.group(1)), float(match.group(2))
        except (AttributeError, ValueError):
            fail(f"{path}: cannot read the drop and limit of {item.get('name')} from {item.get('text')!r}")
        worst = value if worst is None else max(worst, value)
        limits.add(limit)
        progress(f"{level} {item['name']}: {value:.4g}% (run limit {limit:g}%)")

    # Expect both supplies, and the figure to be the worse of them
    missing = sorted(f"drop/{net}" for net in SUPPLIES if f"drop/{net}" not in {item["name"] for item in nets})
    if missing:
        fail(f"{path} has no item {', '.join(missing)} in its ir check")
    if abs(drop - worst) > MATCH_PCT:
        fail(f"{path}: {FIGURE} is {drop:.4g}% but the worst supply item gives {worst:.4g}%")
    return float(drop), limits


def main():
    parser = argparse.ArgumentParser(description="Check the top's and the engine's static IR drop against their shared budget")
    parser.add_argument("--engine-report", required=True, help="signoff report.json of the engine run")
    parser.add_argument("--top-report", required=True, help="signoff report.json of the top run")
    args = parser.parse_args()

    problems = []
    drops = {}
    for level, path in (("btc_engine", args.engine_report), ("btc_top", args.top_report)):
        progress(f"reading {path}")
        drop, limits = read_report(path, level)
        drops[level] = drop
        share = SHARES_PCT[level]
        if limits != {share}:
            problems.append(f"{level} was judged against {', '.join(f'{limit:g}%' for limit in sorted(limits))}, "
                            f"not its share of {share:g}%")
        state = "within" if drop <= share else "over"
        progress(f"{level}: worst drop {drop:.4g}% of the supply, {state} its share of {share:g}%")
        if drop > share:
            problems.append(f"{level} drops {drop:.4g}%, over its share of {share:g}%")

    # Add the two levels, the worst net of each
    total = sum(drops.values())
    progress(f"top and engine together: {total:.4g}% against a budget of {BUDGET_PCT:g}%")
    if total > BUDGET_PCT:
        problems.append(f"top and engine drop {total:.4g}% together, over the budget of {BUDGET_PCT:g}%")

    if problems:
        for problem in problems:
            print(f"  problem: {problem}")
        fail(f"{len(problems)} problem{'s' * (len(problems) > 1)} with the static IR budget")
    print(f"check_ir_budget: PASS: {drops['btc_top']:.4g}% (top) + {drops['btc_engine']:.4g}% (engine) = "
          f"{total:.4g}% of the supply, within {BUDGET_PCT:g}%")


if __name__ == "__main__":
    main()
