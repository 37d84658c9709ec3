#!/usr/bin/env python3
# Block view checks: stricter of two slews, derate margins, input slew limit

import argparse
import re
import sys

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\) \{$')
BUS = re.compile(r'^\s*bus\("([^"]+)"\) \{$')
DIRECTION = re.compile(r"^\s*direction : (\w+);$")
TIMING_TYPE = re.compile(r"^\s*timing_type : (\w+);$")
VALUE = re.compile(r'^(\s*values\(")([-0-9.eE]+)("\);)$')
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


def fail(message):
    print(f"view_margins: FAIL: {message}", flush=True)
    sys.exit(1)


def read_margins(path):
    margins = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["port", "setup_ps", "hold_ps"]:
            fail(f"{path} has the header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}:{number}: {len(fields)} fields")
            margins[fields[0]] = {"setup": float(fields[1]), "hold": float(fields[2])}
    if not margins:
        fail(f"{path} holds no port")
    return margins


def walk(lines):
    """Yield (line, pin, direction match, check) for each line of a view."""
    pin = None
    check = None
    for line in lines:
        found = PIN.match(line)
        if found:
            pin = found.group(2)
            check = None
        if BUS.match(line):
            pin = None
            check = None
        found = TIMING_TYPE.match(line)
        if found:
            check = CHECKS.get(found.group(1))
        yield line, pin, DIRECTION.match(line), check


def check_values(path):
    """{(pin, check): [values in order]} of a view's setup and hold checks."""
    values = {}
    with open(path) as handle:
        for line, pin, _, check in walk(handle.read().split("\n")):
            found = VALUE.match(line)
            if found and check and pin is not None:
                values.setdefault((pin, check), []).append(float(found.group(2)))
    return values


def main():
    parser = argparse.ArgumentParser(description="Make a block view's input checks hold for any slew to a limit")
    parser.add_argument("liberty", help="view written at the slew limit, rewritten in place")
    parser.add_argument("--other", required=True, help="the same view written with no input slew")
    parser.add_argument("--margins", required=True, help="port, setup and hold margin in ps")
    parser.add_argument("--max-transition", type=float, required=True, help="slew limit on input pins (ps)")
    args = parser.parse_args()

    margins = read_margins(args.margins)
    other = check_values(args.other)
    with open(args.liberty) as handle:
        lines = handle.read().split("\n")

    # Take the stricter check, add the margin and limit the input slew
    output = []
    limited = set()
    positions = {}
    stricter_other = 0
    for line, pin, direction, check in walk(lines):
        if direction and pin is not None and direction.group(1) == "input" and pin in margins:
            output.append(line)
            output.append(f"{line[:len(line) - len(line.lstrip())]}max_transition : {args.max_transition:g};")
            limited.add(pin)
            continue
        found = VALUE.match(line)
        if found and check and pin in margins:
            index = positions.get((pin, check), 0)
            positions[(pin, check)] = index + 1
            alternatives = other.get((pin, check), [])
            if index >= len(alternatives):
                fail(f"{args.other} lacks the {check} check {index} of {pin}")
            value = float(found.group(2))
            if alternatives[index] > value:
                value = alternatives[index]
                stricter_other += 1
            line = f"{found.group(1)}{value + margins[pin][check]:.5f}{found.group(3)}"
        output.append(line)

    # Every measured input must be an input pin of the view
    missing = sorted(set(margins) - limited)
    if missing:
        fail(f"{len(missing)} inputs of the margins are not input pins of the view, first {missing[0]}")
    with open(args.liberty, "w") as handle:
        handle.write("\n".join(output))
    largest = max(margins, key=lambda port: margins[port]["setup"])
    print(f"view_margins: {len(limited)} inputs limited to {args.max_transition:g} ps; {len(positions)} checks "
          f"take their margin, {stricter_other} values are stricter with no slew; largest setup margin "
          f"{margins[largest]['setup']:.1f} ps at {largest}")


if __name__ == "__main__":
    main()
