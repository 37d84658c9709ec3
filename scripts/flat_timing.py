# Flat timing runner, one OpenSTA session a corner

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MACRO_LIBERTY = ["fakeram7_64x256.lib", "fakeregfile_64x64.lib", "fakeram7_256x256.lib"]
CORNERS = {"slow": ("SS", "setup"), "fast": ("FF", "hold")}
ENGINE_INSTANCES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
RESULT = re.compile(r"^FLAT_RESULT (setup|hold) wns (\S+) tns (\S+)$", re.M)
UNANNOTATED = re.compile(r"^Found (\d+) unannotated drivers", re.M)


def progress(message):
    print(f"[flat_timing] {message}", flush=True)


def fail(message):
    print(f"flat_timing: FAIL: {message}", flush=True)
    sys.exit(1)


def need_file(path, what):
    if not path or not Path(path).is_file():
        fail(f"{what} not found: {path}")
    return str(Path(path).resolve())


def liberty_files(lib_dir, corner):
    code = CORNERS[corner][0]
    files = sorted(str(path) for path in Path(lib_dir).glob(f"asap7sc7p5t_*_{code}_nldm_*.lib*"))
    if len(files) < 5:
        fail(f"found {len(files)} {code} Liberty files in {lib_dir}; build the approved library first")
    for name in MACRO_LIBERTY:
        files.append(need_file(FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM" / name, "macro Liberty"))
    return files


def warnings_between(log, step):
    """Warnings and errors that OpenSTA printed in one step, or None if the step is missing."""
    match = re.search(rf"^FLAT_STEP {step} begin$(.*?)^FLAT_STEP {step} end$", log, re.M | re.S)
    if not match:
        return None
    return [line for line in match.group(1).splitlines() if re.search(r"warning|error", line, re.I)]


def main():
    parser = argparse.ArgumentParser(description="Flat timing of btc_top with its engines in OpenSTA")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--top-spef", help="the top's SPEF of the corner")
    parser.add_argument("--engine-spef", help="the engine's SPEF of the corner, read once for each instance")
    parser.add_argument("--top-spef-fast", help="the top's SPEF for the fast corner, when it differs")
    parser.add_argument("--engine-spef-fast", help="the engine's SPEF for the fast corner, when it differs")
    parser.add_argument("--mode", choices=["func", "shift"], default="func")
    parser.add_argument("--sdc", help="constraints of the mode (default: constraints/btc_top_MODE.sdc)")
    parser.add_argument("--corner", choices=["slow", "fast", "both"], default="both")
    parser.add_argument("--lib-dir", default=str(PROJECT / "build" / "lib"), help="approved library")
    parser.add_argument("--instances", nargs="+", default=ENGINE_INSTANCES)
    parser.add_argument("--dry-run", action="store_true",
                        help="allow netlists without parasitics and with ideal clocks; never a sign-off result")
    parser.add_argument("--work", default=str(PROJECT / "build" / "ownchecks" / "flat_timing"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    sta = shutil.which("sta")
    if not sta:
        fail("sta not found on PATH")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    top_netlist = need_file(args.top_netlist, "top netlist")
    engine_netlist = need_file(args.engine_netlist, "engine netlist")
    sdc = need_file(args.sdc or PROJECT / "constraints" / f"btc_top_{args.mode}.sdc", "constraints")
    script = need_file(Path(__file__).resolve().parent / "flat_timing.tcl", "flat timing script")
    if args.dry_run:
        progress("DRY RUN: parasitics optional and clocks ideal; the result is not a sign-off result")

    corners = ["slow", "fast"] if args.corner == "both" else [args.corner]
    problems = []
    for corner in corners:
        check = CORNERS[corner][1]

        # Choose the parasitics of the corner
        top_spef = (args.top_spef_fast if corner == "fast" and args.top_spef_fast else args.top_spef) or ""
        engine_spef = (args.engine_spef_fast if corner == "fast" and args.engine_spef_fast else args.engine_spef) or ""
        if not args.dry_run and not (top_spef and engine_spef):
            fail("the top's and the engine's SPEF are needed; give --dry-run to time netlists without them")
        top_spef = need_file(top_spef, "top SPEF") if top_spef else ""
        engine_spef = need_file(engine_spef, "engine SPEF") if engine_spef else ""

        # Run one session with this corner alone
        environment = dict(os.environ,
                           FLAT_CORNER=corner,
                           FLAT_LIBERTY=" ".join(liberty_files(args.lib_dir, corner)),
                           FLAT_TOP_NETLIST=top_netlist,
                           FLAT_ENGINE_NETLIST=engine_netlist,
                           FLAT_TOP_SPEF=top_spef,
                           FLAT_ENGINE_SPEF=engine_spef,
                           FLAT_ENGINE_INSTANCES=" ".join(args.instances),
                           FLAT_SDC=sdc,
                           FLAT_DRY_RUN="1" if args.dry_run else "0",
                           FLAT_PATHS=str(work / f"{args.mode}_{corner}_{check}_paths.txt"),
                           SIGNOFF_MODE=args.mode)
        log_path = work / f"{args.mode}_{corner}.log"
        progress(f"{corner} corner ({check}): OpenSTA session, log in {log_path}")
        with open(log_path, "w") as log:
            try:
                result = subprocess.run([sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script],
                                        stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                fail(f"OpenSTA timed out after {args.timeout} s at the {corner} corner")
        text = log_path.read_text(errors="replace")
        for line in re.findall(r"^FLAT_STEP (.*)$", text, re.M):
            progress(f"  {line}")
        found = RESULT.search(text)
        if result.returncode != 0 or not found:
            errors = [line for line in text.splitlines() if re.search(r"error", line, re.I)][:5]
            fail(f"OpenSTA gave no {check} result at the {corner} corner (status {result.returncode}): "
                 + ("; ".join(errors) or "see the log"))

        # Judge the session
        for step, what in (("spef", "the SPEF"), ("sdc", "the constraints")):
            warnings = warnings_between(text, step)
            if warnings is None:
                fail(f"the step that reads {what} is missing from {log_path}")
            if warnings:
                problems.append(f"{corner}: {len(warnings)} warnings while reading {what}, first: {warnings[0].strip()}")
        unannotated = UNANNOTATED.search(text)
        if unannotated:
            progress(f"  {unannotated.group(1)} drivers without parasitics")
        wns, tns = float(found.group(2)), float(found.group(3))
        progress(f"{corner} {check}: WNS {wns:.2f} ps, TNS {tns:.2f} ps; paths in {environment['FLAT_PATHS']}")
        if wns < 0:
            problems.append(f"{corner} {check}: negative slack, WNS {wns:.2f} ps, TNS {tns:.2f} ps")

    label = "DRY RUN " if args.dry_run else ""
    if problems:
        for problem in problems:
            print(f"  problem: {problem}")
        fail(f"{label}{len(problems)} problem{'s' * (len(problems) > 1)} in the flat timing of btc_top ({args.mode})")
    print(f"flat_timing: {label}PASS: no negative {' or '.join(CORNERS[corner][1] for corner in corners)} slack "
          f"in btc_top ({args.mode}) with its engines flat")


if __name__ == "__main__":
    main()
