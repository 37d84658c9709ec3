#!/usr/bin/env python3
"""Check that the tree and the ECO balance every register that a mode times at a port.

The clock tree and the ECO balance the port registers that the tree script's
btc_port_register_clock_pins finds with the flow's constraints. Sign-off
judges the skew of every register that a mode's constraints time against a
port. This check lists both on one layout (scripts/port_register_set.tcl,
one OpenROAD session a list) and fails when a register that some mode times
at a port is missing from the flow's list. Registers that the flow balances
beyond them are reported and allowed.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(PROJECT / "scripts"))
from flat_timing import liberty_files  # noqa: E402  (the approved slow-corner Liberty, clock gates mended)

SESSION = PROJECT / "scripts" / "port_register_set.tcl"
REGISTER = re.compile(r"^PORTSET_REGISTER (\S+)$", re.M)
DONE = re.compile(r"^PORTSET_DONE (\d+)$", re.M)


def fail(message):
    print(f"check_port_register_set: FAIL: {message}", flush=True)
    sys.exit(1)


def session(name, kind, sdc, mode, args, liberty):
    """Run one listing session and return its set of register names."""
    environment = dict(os.environ, PORTSET_DESIGN=args.design, PORTSET_LIBERTY=" ".join(liberty),
                       PORTSET_SDC=sdc, PORTSET_CLOCK=args.clock, PORTSET_KIND=kind,
                       PORTSET_TREE_SCRIPT=args.tree_script, PORTSET_LEF=" ".join(args.lef),
                       PORTSET_TOP=args.top or "")
    environment.pop("SIGNOFF_MODE", None)
    if mode:
        environment["SIGNOFF_MODE"] = mode
    log = Path(args.work) / f"{name}.log"
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                                 str(SESSION)], env=environment, capture_output=True, text=True,
                                timeout=args.timeout, cwd=PROJECT)
    except FileNotFoundError:
        fail("openroad not found")
    except subprocess.TimeoutExpired:
        fail(f"the {name} session did not end within {args.timeout} s")
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if re.match(r"^(\[ERROR|Error)", line)]
    done = DONE.findall(result.stdout)
    if result.returncode != 0 or errors or len(done) != 1:
        fail(f"the {name} session failed (exit {result.returncode}, {len(errors)} errors, "
             f"{len(done)} end lines); log {log}" + (f": {errors[0]}" if errors else ""))
    names = set(REGISTER.findall(result.stdout))
    if len(names) != int(done[0]):
        fail(f"the {name} session printed {len(names)} registers and counted {done[0]}")
    print(f"{name}: {len(names)} port registers ({kind}, {Path(sdc).name}"
          f"{', SIGNOFF_MODE=' + mode if mode else ''})", flush=True)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="final database (.odb), or a netlist with --lef and --top")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of a netlist")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--flow-sdc", required=True, help="the flow's constraints, read without SIGNOFF_MODE")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC",
                        help="a sign-off mode and its constraints, read with SIGNOFF_MODE=NAME")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--tree-script", default=str(PROJECT / "flow" / "scripts" / "clock_tree_tune.tcl"),
                        help="the script that defines btc_port_register_clock_pins")
    parser.add_argument("--lib-dir", default=str(PROJECT / "build" / "lib"), help="approved library")
    parser.add_argument("--liberty", nargs="*", default=[], help="more Liberty files, such as a block's view")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for path, what in [(args.design, "design"), (args.flow_sdc, "flow constraints"), (args.tree_script, "tree script")] \
            + [(path, "Liberty file") for path in args.liberty]:
        if not Path(path).is_file():
            fail(f"{what} not found: {path}")
    Path(args.work).mkdir(parents=True, exist_ok=True)
    liberty = liberty_files(args.lib_dir, "slow", args.work) + [str(Path(path).resolve()) for path in args.liberty]

    flow = session("flow", "flow", args.flow_sdc, None, args, liberty)
    timed = set()
    for entry in args.mode:
        mode, _, sdc = entry.partition("=")
        if not mode or not Path(sdc).is_file():
            fail(f"mode entry {entry!r} is not NAME=SDC with an existing file")
        names = session(f"timed_{mode}", "timed", sdc, mode, args, liberty)
        if not names:
            fail(f"mode {mode} times no register against a port, so nothing can be compared")
        timed |= names

    missing = sorted(timed - flow)
    extra = sorted(flow - timed)
    if extra:
        print(f"{len(extra)} registers balanced beyond those the modes time at a port, for example "
              + ", ".join(extra[:5]))
    if missing:
        print(f"check_port_register_set: FAIL: {len(missing)} of {len(timed)} registers that a mode times at a port "
              f"are not in the flow's set of {len(flow)}, so no step balances them:")
        for name in missing[:40]:
            print(f"  {name}")
        if len(missing) > 40:
            print(f"  and {len(missing) - 40} more")
        return 1
    print(f"check_port_register_set: PASS: the flow balances all {len(timed)} registers that the modes time at a port "
          f"({len(flow)} in its set)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
