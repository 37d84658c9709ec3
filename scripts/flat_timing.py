# Flat timing runner, one OpenSTA session a corner

import argparse
import gzip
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
UNANNOTATED = re.compile(r"^Found (\d+) unannotated drivers\.$", re.M)
PARTIAL = re.compile(r"^Found (\d+) partially unannotated drivers\.$", re.M)
GATE_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')
PORT_COLUMNS = ["instance", "port", "direction", "slack", "slew", "loads", "clock"]

# OpenSTA gives about 1e30 as the worst slack when no path is timed
NO_PATH = 1e29
ANNOTATION = re.compile(r"^FLAT_ANNOTATION no_net (\d+) no_load (\d+) wired (\d+) unresolved (\d+)$", re.M)


def progress(message):
    print(f"[flat_timing] {message}", flush=True)


def fail(message):
    print(f"flat_timing: FAIL: {message}", flush=True)
    sys.exit(1)


def need_file(path, what):
    if not path or not Path(path).is_file():
        fail(f"{what} not found: {path}")
    return str(Path(path).resolve())


def liberty_files(lib_dir, corner, work):
    code = CORNERS[corner][0]
    files = sorted(str(path) for path in Path(lib_dir).glob(f"asap7sc7p5t_*_{code}_nldm_*.lib*"))
    if len(files) < 5:
        fail(f"found {len(files)} {code} Liberty files in {lib_dir}; build the approved library first")

    # Mend the clock gates' falling arc
    # The kit conditions the falling CLK to GCLK arc of its clock gates on
    # ENA or SE. With scan_en held at 1 OpenSTA then disables the gate's
    # CLK to GCLK arcs and loses every gated clock, so a copy without that
    # condition is read, as the sign-off timer reads it.
    for index, name in enumerate(files):
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt", errors="replace") as handle:
            text, count = GATE_CONDITION.subn(r"\1", handle.read())
        if count:
            copy = Path(work) / "liberty" / Path(name).name.removesuffix(".gz")
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(text)
            progress(f"{Path(name).name}: {count} clock gate arcs read without their condition, from {copy}")
            files[index] = str(copy)
    for name in MACRO_LIBERTY:
        files.append(need_file(FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM" / name, "macro Liberty"))
    return files


def warnings_between(log, step):
    """Warnings and errors that OpenSTA printed in one step, or None if the step is missing."""
    match = re.search(rf"^FLAT_STEP {step} begin$(.*?)^FLAT_STEP {step} end$", log, re.M | re.S)
    if not match:
        return None
    return [line for line in match.group(1).splitlines()
            if re.search(r"warning|error", line, re.I) and not line.startswith("FLAT_")]


def run_session(corner, mode, log_path, environment, threads, timeout):
    """Run flat_timing.tcl at one corner and give its log, or fail."""
    sta = shutil.which("sta")
    if not sta:
        fail("sta not found on PATH")
    script = need_file(Path(__file__).resolve().parent / "flat_timing.tcl", "flat timing script")
    environment = dict(os.environ, FLAT_CORNER=corner, SIGNOFF_MODE=mode, **environment)
    check = CORNERS[corner][1]
    progress(f"{corner} corner ({check}): OpenSTA session, log in {log_path}")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([sta, "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                                    stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"OpenSTA timed out after {timeout} s at the {corner} corner")
    text = Path(log_path).read_text(errors="replace")
    for line in re.findall(r"^FLAT_STEP (.*)$", text, re.M):
        progress(f"  {line}")
    if result.returncode != 0 or not RESULT.search(text):
        errors = [line for line in text.splitlines() if re.search(r"error", line, re.I)][:5]
        fail(f"OpenSTA gave no {check} result at the {corner} corner (status {result.returncode}): "
             + ("; ".join(errors) or "see the log"))
    return text


def read_port_slack(path, instances):
    """{(instance, port): row} from a port slack file of flat_timing.tcl, every row checked."""
    if not Path(path).is_file():
        fail(f"port slack file not found: {path}")
    lines = Path(path).read_text(errors="replace").splitlines()
    if not lines or lines[0].split("\t") != PORT_COLUMNS:
        fail(f"port slack file {path} is empty or has other columns")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        row = dict(zip(PORT_COLUMNS, fields))
        try:
            if len(fields) != len(PORT_COLUMNS) or row["direction"] not in ("input", "output", "inout"):
                raise ValueError
            if row["slack"] != "INF":
                float(row["slack"])
            float(row["slew"])
            if int(row["loads"]) < 0 or row["clock"] not in ("0", "1"):
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: cannot parse the port slack line: {line!r}")
        key = (row["instance"], row["port"])
        if key in rows:
            fail(f"{path}:{number}: port {'/'.join(key)} listed twice")
        rows[key] = row
    listed = sorted({instance for instance, _ in rows})
    if listed != sorted(instances):
        fail(f"{path} lists the ports of {' '.join(listed) or 'no instance'}, not of {' '.join(sorted(instances))}")
    return rows


def annotation_problems(text, corner, listing):
    """Drivers left without parasitics, after those that have no wire at all."""
    unannotated = UNANNOTATED.search(text)
    partial = PARTIAL.search(text)
    counts = ANNOTATION.search(text)
    if not (unannotated and partial and counts):
        fail(f"the parasitic annotation report is missing or unreadable at the {corner} corner")
    total = int(unannotated.group(1))
    no_net, no_load, wired, unresolved = (int(count) for count in counts.groups())
    if no_net + no_load + wired + unresolved != total:
        fail(f"{corner}: {total} unannotated drivers reported but {no_net + no_load + wired + unresolved} sorted")
    progress(f"  {total} unannotated drivers: {no_net} with no net and {no_load} with no load have no wire, "
             f"{wired} have loads, {unresolved} not found; list in {listing}")
    progress(f"  {partial.group(1)} partially unannotated drivers")
    problems = []
    if wired or unresolved:
        names = re.findall(r"^FLAT_UNANNOTATED \S+ (\S+)$", text, re.M)
        first = names[0] if names else "see the list"
        problems.append(f"{corner}: drivers with loads but no parasitics: {wired + unresolved}, first {first}")
    if int(partial.group(1)):
        names = re.findall(r"^FLAT_PARTIAL (\S+)$", text, re.M)
        first = names[0] if names else "see the list"
        problems.append(f"{corner}: drivers whose parasitics miss some loads: {partial.group(1)}, first {first}")
    return problems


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
    parser.add_argument("--port-slack", action="store_true", help="also write the slack at each engine port")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    top_netlist = need_file(args.top_netlist, "top netlist")
    engine_netlist = need_file(args.engine_netlist, "engine netlist")
    sdc = need_file(args.sdc or PROJECT / "constraints" / f"btc_top_{args.mode}.sdc", "constraints")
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
        paths = work / f"{args.mode}_{corner}_{check}_paths.txt"
        listing = work / f"{args.mode}_{corner}_unannotated.txt"
        ports = work / f"{args.mode}_{corner}_{check}_ports.tsv"
        environment = dict(FLAT_LIBERTY=" ".join(liberty_files(args.lib_dir, corner, work)),
                           FLAT_TOP_NETLIST=top_netlist,
                           FLAT_ENGINE_NETLIST=engine_netlist,
                           FLAT_TOP_SPEF=top_spef,
                           FLAT_ENGINE_SPEF=engine_spef,
                           FLAT_ENGINE_INSTANCES=" ".join(args.instances),
                           FLAT_SDC=sdc,
                           FLAT_DRY_RUN="1" if args.dry_run else "0",
                           FLAT_PATHS=str(paths),
                           FLAT_UNANNOTATED=str(listing),
                           FLAT_PORT_SLACK=str(ports) if args.port_slack else "")
        log_path = work / f"{args.mode}_{corner}.log"
        text = run_session(corner, args.mode, log_path, environment, args.threads, args.timeout)

        # Judge the session
        steps = (("spef", "the SPEF"), ("annotation", "the parasitic annotation"), ("sdc", "the constraints"))
        for step, what in steps:
            warnings = warnings_between(text, step)
            if warnings is None:
                fail(f"the step that reads {what} is missing from {log_path}")
            if warnings:
                problems.append(f"{corner}: {len(warnings)} warnings while reading {what}, first: {warnings[0].strip()}")
        annotation = annotation_problems(text, corner, listing)
        if args.dry_run:
            for problem in annotation:
                progress(f"  not judged in a dry run: {problem}")
        else:
            problems += annotation
        found = RESULT.search(text)
        try:
            wns, tns = float(found.group(2)), float(found.group(3))
        except ValueError:
            fail(f"cannot read the {check} result at the {corner} corner: {found.group(0)}")
        if not (abs(wns) < NO_PATH and abs(tns) < NO_PATH):
            fail(f"no {check} path was timed at the {corner} corner (WNS {found.group(2)}); see {log_path}")
        progress(f"{corner} {check}: WNS {wns:.2f} ps, TNS {tns:.2f} ps; paths in {paths}")
        if args.port_slack:
            slack = read_port_slack(ports, args.instances)
            progress(f"{corner}: slack at {len(slack)} engine ports in {ports}")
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
