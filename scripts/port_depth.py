#!/usr/bin/env python3
"""Port cone depth of btc_top

Synthesizes the top RTL with Yosys much as the flow does (slang frontend,
clock gates for banks of 8 bits or more, sync resets in the logic), maps it
onto the kit's RVT cells without the xp drives, with the engines and
memories as black boxes, and counts the cells between each port and the
nearest flop or clock gate. Inverters and buffers are not counted. The
slang frontend keeps the kept gate modules only with --best-effort-hierarchy,
which is the default here; --slang "" shows a flattened read.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

LIBRARIES = ["asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
             "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz", "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"]
FREE = re.compile(r"^(INV|BUF|HB)")
FLOPS = {"$_DFF_P_", "$_DFF_N_"}
ENDPOINT = re.compile(r"^(\$_DFF_|ICG|DFF|SDF|btc_engine$|fakeram)")

CLOCK_GATE_STUB = """
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
endmodule
"""


def synthesize(rtl, top, root, work, slang_args):
    if not os.path.isdir(rtl):
        raise SystemExit(f"no RTL folder {rtl}")
    sources = sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".v"))
    if not sources:
        raise SystemExit(f"no Verilog sources in {rtl}")
    common = sorted(os.path.join(root, "rtl/common", name)
                    for name in os.listdir(os.path.join(root, "rtl/common")) if name.endswith(".v"))
    stub = os.path.join(work, "clock_gate_stub.v")
    with open(stub, "w") as handle:
        handle.write(CLOCK_GATE_STUB)
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    liberty = " ".join(f"-liberty {os.path.join(kit, name)}" for name in LIBRARIES)
    for name in LIBRARIES:
        if not os.path.exists(os.path.join(kit, name)):
            raise SystemExit(f"missing kit library {name} in {kit}")
    netlist = os.path.join(work, f"{top}.json")
    # Keep only the engine's port list, since its submodules are not read
    with open(os.path.join(root, "rtl/engine/btc_engine.v")) as handle:
        text = handle.read()
    start = text.index("module btc_engine")
    header = text[start:text.index(");", start) + 2]
    engine = os.path.join(work, "engine_stub.v")
    with open(engine, "w") as handle:
        handle.write(header + "\nendmodule\n")

    boxes = ["btc_engine", "fakeram7_256x256", "ICGx1_ASAP7_75t_R"]
    slang = " ".join([stub, engine, os.path.join(root, "rtl/macros/fakeram7_256x256.v")] + common + sources)
    slang += "".join(f" --blackboxed-module {name}" for name in boxes)
    slang += " " + " ".join(slang_args) + f" --top {top}"
    script = [
        *[f"read_liberty -lib {os.path.join(kit, name)}" for name in LIBRARIES],
        f"read_slang {slang}",
        f"hierarchy -check -top {top}",
        f"synth -flatten -top {top}",
        "clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8",
        "dfflegalize -cell $_DFF_P_ 01 -cell $_DFF_N_ 01",
        f"abc {liberty} -dont_use *xp* -dont_use *x1p* -dont_use HAxp5*",
        "setattr -mod -unset keep_hierarchy",
        "flatten",
        "opt_clean -purge",
        f"write_json {netlist}",
    ]
    log = os.path.join(work, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(script)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout)
        raise SystemExit(f"yosys failed, see {log}")
    with open(netlist) as handle:
        design = json.load(handle)
    if top not in design.get("modules", {}):
        raise SystemExit(f"no module {top} in {netlist}")
    return design


def cone_depths(design, top_name):
    modules = design["modules"]
    top = modules[top_name]
    sinks = defaultdict(list)
    drivers = {}
    for name, cell in top["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions")
        if directions is None and kind in modules:
            directions = {port: info["direction"] for port, info in modules[kind]["ports"].items()}
        if directions is None and kind.startswith("ICG"):
            directions = {port: "output" if port == "GCLK" else "input" for port in cell["connections"]}
        if directions is None:
            raise SystemExit(f"no port directions for cell {name} of type {kind}")
        cell["port_directions"] = directions
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions[port] == "output":
                    drivers[bit] = (name, kind)
                else:
                    sinks[bit].append((name, kind, port))
    cells = top["cells"]
    cell_kinds = {cell["type"] for cell in cells.values() if not ENDPOINT.match(cell["type"])}

    def outputs_of(name):
        cell = cells[name]
        return [bit for port, bits in cell["connections"].items()
                if cell["port_directions"][port] == "output" for bit in bits if not isinstance(bit, str)]

    def inputs_of(name):
        cell = cells[name]
        return [bit for port, bits in cell["connections"].items()
                if cell["port_directions"][port] == "input" for bit in bits if not isinstance(bit, str)]

    # Walk forward from an input to the first flop or black box
    forward = {}

    def to_register(bit):
        if bit in forward:
            return forward[bit]
        forward[bit] = None
        best = None
        for name, kind, port in sinks[bit]:
            if kind in FLOPS or kind not in cell_kinds:
                depth = 0
            else:
                below = [to_register(out) for out in outputs_of(name)]
                below = [value for value in below if value is not None]
                if not below:
                    continue
                depth = max(below) + (0 if FREE.match(kind) else 1)
            best = depth if best is None else max(best, depth)
        forward[bit] = best
        return best

    # Walk back from an output to the last flop, black box or input
    backward = {}

    def from_register(bit):
        if bit in backward:
            return backward[bit]
        backward[bit] = 0
        source = drivers.get(bit)
        if source is None or source[1] in FLOPS or source[1] not in cell_kinds:
            depth = 0
        else:
            depth = max([from_register(value) for value in inputs_of(source[0])] or [0])
            depth += 0 if FREE.match(source[1]) else 1
        backward[bit] = depth
        return depth

    flops = sum(1 for cell in cells.values() if cell["type"] in FLOPS)
    gates = sum(1 for cell in cells.values() if cell["type"] in cell_kinds and not FREE.match(cell["type"]))
    print(f"{gates} gates and {flops} flops outside the engines and memories")

    inputs = {}
    loads = {}
    outputs = {}
    for port, info in top["ports"].items():
        bits = [bit for bit in info["bits"] if not isinstance(bit, str)]
        if info["direction"] == "input":
            depths = [to_register(bit) for bit in bits]
            reached = [value for value in depths if value is not None]
            inputs[port] = max(reached) if reached else None
            loads[port] = sum(len(sinks[bit]) for bit in bits)
        else:
            outputs[port] = max([from_register(bit) for bit in bits] or [0])
    return inputs, loads, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl/top", help="folder of the top RTL")
    parser.add_argument("--top", default="btc_top", help="top module")
    parser.add_argument("--limit", type=int, default=2,
                        help="gates allowed before the first flop on core-clock and AHB control inputs")
    parser.add_argument("--core", nargs="*", default=["smp_valid", "smp_sof", "smp_data", "bit_ready"],
                        help="core-clock inputs, held to --limit")
    parser.add_argument("--control", nargs="*", default=["ahb_hsel", "ahb_hready", "ahb_htrans"],
                        help="AHB-Lite inputs that qualify the decoded transfer, held to --limit")
    parser.add_argument("--decode", nargs="*", default=["ahb_haddr", "ahb_hsize", "ahb_hwrite", "ahb_hwdata"],
                        help="AHB-Lite address-phase inputs, held to --decode-limit")
    parser.add_argument("--decode-limit", type=int, default=10,
                        help="gates allowed before the first flop on the address-phase inputs")
    parser.add_argument("--ignored", nargs="*", default=["ahb_hburst", "ahb_hprot", "ahb_hmastlock"],
                        help="inputs that must drive no cell")
    parser.add_argument("--exclude", nargs="*", metavar="PORT=REASON", default=[
        "clk=core clock", "hclk=fabric clock",
        "rst_n=core reset, into a two-flop synchronizer",
        "hresetn=fabric reset, taken directly as the slave's synchronous reset",
        "scan_en=scan enable, timed in the shift mode", "scan_in=scan chain inputs, timed in the shift mode"],
        help="inputs left unjudged, each with its reason")
    parser.add_argument("--outputs", nargs="*", default=[
        "smp_ready", "bit_valid", "bit_data", "bit_sof", "bit_last", "ahb_hrdata", "ahb_hreadyout", "ahb_hresp"],
        help="output ports that must come straight from a flop")
    parser.add_argument("--work", help="folder for the netlist and log")
    parser.add_argument("--slang", default="--best-effort-hierarchy",
                        help="extra read_slang arguments, as SYNTH_SLANG_ARGS in the flow")
    args = parser.parse_args()

    # Collect the input classes
    classes = {}
    limits = {"core": args.limit, "control": args.limit, "decode": args.decode_limit}
    reasons = {}
    for entry in args.exclude:
        port, _, reason = entry.partition("=")
        if not reason:
            raise SystemExit(f"excluded port {port} has no reason, give it as PORT=REASON")
        reasons[port] = reason
    for name, ports in [("core", args.core), ("control", args.control), ("decode", args.decode),
                        ("ignored", args.ignored), ("excluded", list(reasons))]:
        for port in ports:
            if port in classes:
                raise SystemExit(f"{port} is in both {classes[port]} and {name}")
            classes[port] = name

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    work = args.work or tempfile.mkdtemp(prefix="port_depth.")
    os.makedirs(work, exist_ok=True)
    print(f"synthesizing {args.top} from {args.rtl} in {work} (read_slang {args.slang})")
    inputs, loads, outputs = cone_depths(synthesize(args.rtl, args.top, root, work, args.slang.split()), args.top)

    # Judge every input by its class
    failures = 0
    print("input              class     gates  verdict")
    for port in sorted(inputs):
        depth = inputs[port]
        shown = "-" if depth is None else str(depth)
        kind = classes.get(port)
        if kind is None:
            kind = "none"
            verdict = "FAIL: in no class"
        elif kind == "excluded":
            verdict = "not judged: " + reasons[port]
        elif kind == "ignored":
            verdict = f"FAIL: drives {loads[port]} cells" if loads[port] else "ok, drives no cell"
        elif depth is None:
            verdict = "FAIL: reaches no flop"
        elif depth > limits[kind]:
            verdict = f"FAIL: over {limits[kind]}"
        else:
            verdict = "ok"
        if verdict.startswith("FAIL"):
            failures += 1
        print(f"  {port:16} {kind:9} {shown:6} {verdict}")

    # Report the deepest address-phase input against its limit
    decoded = {port: inputs[port] for port in args.decode if inputs.get(port) is not None}
    if decoded:
        depth = max(decoded.values())
        deepest = ", ".join(sorted(port for port, value in decoded.items() if value == depth))
        print(f"deepest address-phase decode: {depth} gates ({deepest}), limit {args.decode_limit}")

    print("output           gates from last flop")
    for port in sorted(outputs):
        verdict = ""
        if port in args.outputs:
            if outputs[port] > 0:
                verdict = "  FAIL"
                failures += 1
            else:
                verdict = "  ok"
        print(f"  {port:16} {outputs[port]}{verdict}")
    missing = [port for port in list(classes) + args.outputs if port not in inputs and port not in outputs]
    if missing:
        print("ports not found: " + " ".join(missing))
        failures += len(missing)
    print("PORT DEPTH " + ("FAIL" if failures else "PASS") + f" (limits {args.limit} and {args.decode_limit})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
