#!/usr/bin/env python3
# Chained test comparison
import re
import sys

START = re.compile(r"\[([0-9.]+) ns\] test (\S+) \(\d+ of \d+\) started, seed (\d+)$")
TIMED = re.compile(r"\[([0-9.]+) ns\] (.*)$")

# The logs give times to 0.1 ns, so a time taken from another start may round the other way.
ROUNDING_NS = 0.15


def read_tests(path):
    """Lines of each finished test, with times from the test's start."""
    tests = {}
    name = None
    start = 0.0
    lines = []
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = START.match(line)
            if match:
                name = match.group(2)
                start = float(match.group(1))
                lines = [("seed", match.group(3))]
                continue
            if name is None:
                continue
            match = TIMED.match(line)
            if match:
                entry = (float(match.group(1)) - start, match.group(2))
            else:
                entry = (None, line)
            lines.append(entry)
            if entry[1] == "test %s finished" % name:
                tests[name] = lines
                name = None
    return tests


def same(alone, chained):
    if alone[1] != chained[1]:
        return False
    if alone[0] is None or chained[0] is None or isinstance(alone[0], str):
        return alone[0] == chained[0]
    return abs(alone[0] - chained[0]) < ROUNDING_NS


def main():
    if len(sys.argv) < 3:
        print("usage: compare_chain.py CHAINED_LOG ALONE_LOG...")
        return 2
    chained = read_tests(sys.argv[1])
    if not chained:
        print("CHAIN FAIL: %s holds no finished test" % sys.argv[1])
        return 1
    print("%d finished tests in %s" % (len(chained), sys.argv[1]))

    # compare each test run alone with the same test in the chain
    misses = 0
    compared = 0
    for path in sys.argv[2:]:
        alone = read_tests(path)
        if not alone:
            print("  MISS %s holds no finished test" % path)
            misses += 1
        for name, lines in alone.items():
            if name not in chained:
                print("  MISS %s: test %s is not in the chain" % (path, name))
                misses += 1
                continue
            other = chained[name]
            compared += 1
            index = 0
            while index < min(len(lines), len(other)) and same(lines[index], other[index]):
                index += 1
            if index == len(lines) == len(other):
                print("  same %s: %d lines" % (name, len(lines)))
            else:
                misses += 1
                print("  MISS %s at line %d: alone %s, chained %s" % (
                    name, index, lines[index] if index < len(lines) else "nothing",
                    other[index] if index < len(other) else "nothing"))
    if misses or compared == 0:
        print("CHAIN FAIL: %d misses, %d tests compared" % (misses, compared))
        return 1
    print("CHAIN PASS: %d tests as alone" % compared)
    return 0


if __name__ == "__main__":
    sys.exit(main())
