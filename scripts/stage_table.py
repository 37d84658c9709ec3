#!/usr/bin/env python3
# Stage table of a build

import argparse
import sys
import time

RESULTS = ("ok", "failed")


def fail(message):
    print(f"stage_table: FAIL: {message}", flush=True)
    sys.exit(1)


def read_stages(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    stages = []
    for number, line in enumerate(lines, 1):
        if not line and number == len(lines):
            break
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields where 6 are expected: {line!r}")
        name, start, end, threads, peak, result = fields
        try:
            start, end, threads, peak = int(start), int(end), int(threads), int(peak)
        except ValueError:
            fail(f"{path}:{number}: start, end, threads and peak must be whole numbers: {line!r}")
        if not name or end < start or threads < 0 or peak < 0 or result not in RESULTS:
            fail(f"{path}:{number}: not a stage record: {line!r}")
        stages.append((name, start, end, threads, peak, result))
    if not stages:
        fail(f"{path} records no stage")
    return stages


def clock(seconds):
    return time.strftime("%H:%M:%S", time.localtime(seconds))


def main():
    parser = argparse.ArgumentParser(description="Print the measured stages of a build")
    parser.add_argument("times", help="stage_times.tsv of the build")
    args = parser.parse_args()

    stages = read_stages(args.times)
    print(f"{'stage':<24} {'start':>8} {'end':>8} {'minutes':>8} {'threads':>7} {'peak GB':>8}  result")
    for name, start, end, threads, peak, result in stages:
        print(f"{name:<24} {clock(start):>8} {clock(end):>8} {(end - start) / 60:8.1f} {threads:7d} "
              f"{peak / 1024 ** 2:8.1f}  {result}")

    # Report the span of the recorded stages
    first = min(stage[1] for stage in stages)
    last = max(stage[2] for stage in stages)
    failed = sum(stage[5] == "failed" for stage in stages)
    day = time.strftime("%Y-%m-%d", time.localtime(first))
    print(f"stage_table: {len(stages)} stages from {day} {clock(first)} to {clock(last)}, "
          f"{(last - first) / 60:.1f} minutes, {failed} failed")


if __name__ == "__main__":
    main()
