# Scan chain trace and shift simulation

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim
from gate_sim import BUFFER_CELL, INVERTER_CELL, SCAN_FLOP_CELL, CLOCK_GATE_CELL, SEQUENTIAL_CELL, fail

ENGINE = "btc_engine"
TOP = "btc_top"
ENGINE_CHAINS = 4
ENGINE_INSTANCES = 4
SYNC_FIRST_STAGE = r"(?:^|[./])stage1(?![0-9A-Za-z])"
SHIFT_HALF_PERIOD_NS = 5

progress = gate_sim.Progress("scan_shift_sim")


def expected_chains(top):
    """Chain index to ('clock', port) or ('engine', instance, engine chain)."""
    if top == ENGINE:
        return {chain: ("clock", "clk") for chain in range(ENGINE_CHAINS)}
    chains = {}
    for chain in range(ENGINE_INSTANCES * ENGINE_CHAINS):
        chains[chain] = ("engine", f"u_engine{chain // ENGINE_CHAINS}", chain % ENGINE_CHAINS)
    chains[16] = ("clock", "clk")
    chains[17] = ("clock", "clk")
    chains[18] = ("clock", "hclk")
    return chains


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.length = 0
        self.parity = 0
        self.inverters = 0
        self.buffers = 0
        self.domains = set()
        self.problems = []
        self.last_flop = None


def follow(module, bit, engine_type):
    """Chain ends reached from a net through buffers and inverters only."""
    ends = []
    frontier = [(bit, 0, 0, 0)]
    seen = set()
    while frontier:
        bit, inversions, buffers, inverters = frontier.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for port, index, direction in module.port_bits.get(bit, []):
            if direction == "output" and port == "scan_out":
                ends.append(("port", port, index, inversions, buffers, inverters))
        for cell_name, pin, index in module.loads.get(bit, []):
            cell_type = module.type_of(cell_name)
            if SCAN_FLOP_CELL.match(cell_type) and pin == "SI":
                ends.append(("flop", cell_name, 0, inversions, buffers, inverters))
            elif cell_type == engine_type and pin == "scan_in":
                ends.append(("engine", cell_name, index, inversions, buffers, inverters))
            elif BUFFER_CELL.match(cell_type) and pin == "A":
                output = module.pin_bit(cell_name, "Y")
                if isinstance(output, int):
                    frontier.append((output, inversions, buffers + 1, inverters))
            elif INVERTER_CELL.match(cell_type) and pin == "A":
                output = module.pin_bit(cell_name, "Y")
                if isinstance(output, int):
                    frontier.append((output, inversions ^ 1, buffers, inverters + 1))
    return ends


def describe(end):
    kind, name, index = end[0], end[1], end[2]
    if kind == "flop":
        return f"scan flop {name}"
    return f"{name}[{index}]" if kind == "port" else f"{name}.scan_in[{index}]"


def trace_chain(module, chain_index, engine_chains, clock_of, visited):
    """Walk one chain from scan_in[chain] to scan_out[chain]."""
    chain = Chain(chain_index)
    bit = module.port_bit("scan_in", chain_index)
    where = f"scan_in[{chain_index}]"
    for _ in range(1_000_000):
        ends = follow(module, bit, ENGINE)
        if not ends:
            chain.problems.append(f"broken after {where}: no scan input or scan output is reached")
            return chain
        if len(ends) > 1:
            names = ", ".join(describe(end) for end in ends[:4])
            chain.problems.append(f"fans out after {where} to {names}")
            return chain
        kind, name, index, inversions, buffers, inverters = ends[0]
        chain.parity ^= inversions
        chain.buffers += buffers
        chain.inverters += inverters

        # Reach the chain's own output port
        if kind == "port":
            if index != chain_index:
                chain.problems.append(f"ends on scan_out[{index}] instead of scan_out[{chain_index}]")
            return chain

        # Pass through an engine's chain
        if kind == "engine":
            if engine_chains is None:
                chain.problems.append(f"reaches {name}.scan_in[{index}] but no engine netlist was traced")
                return chain
            segment = engine_chains[index]
            if segment.problems:
                chain.problems.append(f"passes through engine chain {index}, which is faulty")
            chain.elements.append((name, index))
            chain.length += segment.length
            chain.parity ^= segment.parity
            chain.buffers += segment.buffers
            chain.inverters += segment.inverters
            chain.domains.add(f"{name}:clk")
            chain.last_flop = f"{name}/{segment.last_flop}"
            if (name, index) in visited:
                chain.problems.append(f"passes through {name} chain {index} twice")
                return chain
            visited.add((name, index))
            bits = module.cells[name]["connections"].get("scan_out")
            if not bits or index >= len(bits) or not isinstance(bits[index], int):
                chain.problems.append(f"{name}.scan_out[{index}] is not connected")
                return chain
            bit = bits[index]
            where = f"{name}.scan_out[{index}]"
            continue

        # Pass through a scan flop, which inverts
        if name in visited:
            chain.problems.append(f"reaches {name} a second time")
            return chain
        visited.add(name)
        chain.elements.append(name)
        chain.length += 1
        chain.parity ^= 1
        chain.last_flop = name
        chain.domains.add(clock_of(name))
        enable = module.source_through_buffers(module.pin_bit(name, "SE"))
        if enable[0] != "port" or enable[1] != "scan_en" or enable[2] != 0:
            chain.problems.append(f"{name}.SE is not driven by scan_en (found {enable[0]} {enable[1]})")
        bit = module.pin_bit(name, "QN")
        if not isinstance(bit, int):
            chain.problems.append(f"{name}.QN is not connected")
            return chain
        where = name
    chain.problems.append("does not end within a million elements")
    return chain


def trace_module(module, chain_indices, engine_chains, sync_pattern):
    """Trace every chain of a module and check its scan flops and clock domains."""
    def clock_of(flop):
        source = module.source_through_buffers(module.pin_bit(flop, "CLK"), through_clock_gates=True)
        if source[0] != "port":
            return f"{source[0]} {source[1]}"
        return source[1] if source[2] % 2 == 0 else f"{source[1]} falling"

    visited = set()
    chains = {}
    for index in chain_indices:
        chains[index] = trace_chain(module, index, engine_chains, clock_of, visited)

    scan_flops = [name for name, cell in module.cells.items() if SCAN_FLOP_CELL.match(cell["type"])]
    plain_flops = [name for name, cell in module.cells.items()
                   if SEQUENTIAL_CELL.match(cell["type"]) and not SCAN_FLOP_CELL.match(cell["type"])]
    unstitched = [name for name in scan_flops if name not in visited]
    first_stages = [name for name in scan_flops if re.search(sync_pattern, name)]
    gates = [name for name, cell in module.cells.items() if CLOCK_GATE_CELL.match(cell["type"])]
    loose_gates = []
    for gate in gates:
        enable = module.source_through_buffers(module.pin_bit(gate, "SE"))
        if enable[0] != "port" or enable[1] != "scan_en" or enable[2] != 0:
            loose_gates.append(gate)
    return chains, scan_flops, plain_flops, unstitched, first_stages, gates, loose_gates


def write_chain_model(path, engine_module, engine_chains):
    """Write an engine with only its traced chains, for a faster top simulation."""
    lines = ["// Generated by scripts/scan_shift_sim.py: engine chain model from the netlist trace",
             f"module {ENGINE} ("]
    ports = list(engine_module.ports.items())
    lines.append(",\n".join(f"    {name}" for name, _ in ports))
    lines.append(");")
    for name, info in ports:
        lines.append(f"    {info['direction']} {gate_sim.declaration(name, len(info['bits']))};")
    for name, info in ports:
        if info["direction"] == "output" and name != "scan_out":
            lines.append(f"    assign {name} = {len(info['bits'])}'d0;")
    for index, chain in sorted(engine_chains.items()):
        length = chain.length
        if length == 0:
            lines.append(f"    assign scan_out[{index}] = 1'bx;")
            continue
        lines.append(f"    reg [{length - 1}:0] chain{index};")
        lines.append(f"    always @(posedge clk) if (scan_en) chain{index} <= "
                     + (f"{{chain{index}[{length - 2}:0], scan_in[{index}]}};" if length > 1 else f"scan_in[{index}];"))
        lines.append(f"    assign scan_out[{index}] = chain{index}[{length - 1}] ^ 1'b{chain.parity};")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_bench(path, top, ports, cycles, width):
    lines = ["// Generated by scripts/scan_shift_sim.py: scan shift bench",
             "`timescale 1ns/1ps",
             "module scan_shift_tb;"]
    connections = []
    for name, direction, port_width in ports:
        if direction == "input":
            lines.append(f"    reg {gate_sim.declaration(name, port_width)};")
        else:
            lines.append(f"    wire {gate_sim.declaration(name, port_width)};")
        connections.append(f"        .{name}({name})")
    lines.append(f"    reg [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("    integer cycle;")
    lines.append("    integer out_file;")
    lines.append(f"    {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("    initial begin")
    for name, direction, port_width in ports:
        if direction != "input" or name == "scan_in":
            continue
        value = 1 if name in ("scan_en", "rst_n", "hresetn") else 0
        lines.append(f"        {name} = {port_width}'d{value};")
    lines.append('        $readmemb("pattern.txt", pattern);')
    lines.append('        out_file = $fopen("scan_out.txt", "w");')
    lines.append(f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("            scan_in = pattern[cycle];")
    clocks = [name for name in ("clk", "hclk") if any(port[0] == name for port in ports)]
    lines.append(f"            #{SHIFT_HALF_PERIOD_NS};")
    for clock in clocks:
        lines.append(f"            {clock} = 1'b1;")
    lines.append(f"            #{SHIFT_HALF_PERIOD_NS / 2};")
    lines.append('            $fdisplay(out_file, "%b", scan_out);')
    lines.append(f"            #{SHIFT_HALF_PERIOD_NS / 2};")
    for clock in clocks:
        lines.append(f"            {clock} = 1'b0;")
    lines.append("        end")
    lines.append("        $fclose(out_file);")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def measured_delay(pattern, output, parity, limit):
    """The shift count after which the output repeats the pattern, if any."""
    cycles = len(pattern)
    for delay in range(1, limit + 1):
        window = range(delay - 1, cycles)
        if len(window) < 32:
            return None
        if all(output[step] == str(int(pattern[step - delay + 1]) ^ parity) for step in window):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Trace and flush the scan chains of a scan-stitched netlist")
    parser.add_argument("netlist", help="scan-stitched netlist of the level")
    parser.add_argument("--top", required=True, choices=[ENGINE, TOP])
    parser.add_argument("--engine-netlist", help="scan-stitched engine netlist, needed for btc_top")
    parser.add_argument("--engine-sim", choices=["netlist", "chain"], default="chain",
                        help="simulate the engines inside the top as a model of their traced chains or as their netlist")
    parser.add_argument("--work", help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra-cycles", type=int, default=96)
    parser.add_argument("--sync-first-stage", default=SYNC_FIRST_STAGE,
                        help="regular expression for a synchronizer's first stage flop")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    netlist = gate_sim.require_file(args.netlist, "netlist")
    work = Path(args.work or gate_sim.PROJECT / "build" / "ownchecks" / "scan_shift" / args.top).resolve()
    work.mkdir(parents=True, exist_ok=True)
    gate_sim.require_tool("iverilog")
    gate_sim.require_tool("vvp")
    problems = []

    # Trace the engine's chains
    engine_chains = None
    engine_module = None
    if args.top == TOP:
        if not args.engine_netlist:
            fail("btc_top needs --engine-netlist, so that the chains through the engines can be traced")
        engine_netlist = gate_sim.require_file(args.engine_netlist, "engine netlist")
        progress(f"reading the engine netlist {engine_netlist}")
        engine_design = gate_sim.netlist_json([engine_netlist], ENGINE, work, "engine")
        engine_module = gate_sim.Module(engine_design, ENGINE)
        engine_chains, *_ = trace_module(engine_module, range(ENGINE_CHAINS), None, args.sync_first_stage)
        for index, chain in sorted(engine_chains.items()):
            progress(f"engine chain {index}: {chain.length} flops, parity {chain.parity}")
            for problem in chain.problems:
                problems.append(f"engine chain {index} {problem}")

    # Trace the level's chains
    progress(f"reading {netlist}")
    sources = [netlist] + ([engine_netlist] if args.top == TOP else [])
    design = gate_sim.netlist_json(sources, args.top, work, "level")
    module = gate_sim.Module(design, args.top)
    expected = expected_chains(args.top)
    width = len(module.ports.get("scan_in", {}).get("bits", []))
    out_width = len(module.ports.get("scan_out", {}).get("bits", []))
    if width != len(expected) or out_width != len(expected):
        fail(f"{args.top} has {width} scan inputs and {out_width} scan outputs, expected {len(expected)} of each")
    if "scan_en" not in module.ports:
        fail(f"{args.top} has no scan_en port")
    progress(f"tracing {len(expected)} chains")
    chains, scan_flops, plain_flops, unstitched, first_stages, gates, loose_gates = trace_module(
        module, range(len(expected)), engine_chains, args.sync_first_stage)

    progress(f"{len(scan_flops)} scan flops, {len(plain_flops)} other flops or latches, "
             f"{len(gates)} clock gates, {len(first_stages)} synchronizer first stages")
    if module.shorted:
        names = ", ".join(module.net_name(bit) for bit in module.shorted[:3])
        problems.append(f"{len(module.shorted)} nets have more than one driver, e.g. {names}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops are not scan flops, e.g. {', '.join(plain_flops[:3])}")
    if unstitched:
        problems.append(f"{len(unstitched)} scan flops are on no chain, e.g. {', '.join(unstitched[:3])}")
    if loose_gates:
        problems.append(f"{len(loose_gates)} clock gates have SE not on scan_en, e.g. {', '.join(loose_gates[:3])}")
    if args.top == TOP and not first_stages:
        problems.append("no synchronizer first stage matches the pattern, so chain ends cannot be judged")
    if not scan_flops:
        problems.append("the netlist has no scan flop")

    # Judge each chain's structure
    print(f"{'chain':>5}  {'clock':<14} {'length':>7} {'parity':>6} {'buffers':>7} {'inverters':>9}  last element")
    for index, chain in sorted(chains.items()):
        kind = expected[index]
        if kind[0] == "clock":
            if chain.domains and chain.domains != {kind[1]}:
                chain.problems.append(f"has flops on {', '.join(sorted(chain.domains))}, expected {kind[1]} only")
            if any(isinstance(element, tuple) for element in chain.elements):
                chain.problems.append("passes through an engine")
        else:
            if chain.elements != [(kind[1], kind[2])] and not chain.problems:
                chain.problems.append(f"should run through {kind[1]} chain {kind[2]} alone, runs through {chain.elements}")
        if chain.length == 0 and not chain.problems:
            chain.problems.append("holds no flop")
        if chain.last_flop and re.search(args.sync_first_stage, chain.last_flop.split("/")[-1]):
            chain.problems.append(f"ends on a synchronizer's first stage, {chain.last_flop}")
        clock = ", ".join(sorted(chain.domains)) or "-"
        print(f"{index:>5}  {clock:<14} {chain.length:>7} {chain.parity:>6} {chain.buffers:>7} {chain.inverters:>9}  {chain.last_flop}")
        for problem in chain.problems:
            problems.append(f"chain {index} {problem}")

    # Simulate the shift
    lengths = [chain.length for chain in chains.values()]
    cycles = max(lengths) + args.extra_cycles
    progress(f"writing cell models and a bench of {cycles} shift cycles")
    models, count = gate_sim.cell_model_library(work)
    progress(f"wrote {count} cell models")
    ports = gate_sim.top_ports(design, args.top)
    write_bench(work / "scan_shift_tb.v", args.top, ports, cycles, len(expected))
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in expected]
    with open(work / "pattern.txt", "w") as stream:
        for step in range(cycles):
            stream.write("".join(str(pattern[chain][step]) for chain in reversed(range(len(expected)))) + "\n")

    sim_sources = [work / "scan_shift_tb.v", netlist, models] + gate_sim.MACRO_MODELS
    if args.top == TOP:
        if args.engine_sim == "chain":
            write_chain_model(work / "engine_chain_model.v", engine_module, engine_chains)
            sim_sources.append(work / "engine_chain_model.v")
            progress("engines simulated as models of their traced chains")
        else:
            sim_sources.append(engine_netlist)
            progress("engines simulated as their gate-level netlist")
    progress("compiling with Icarus")
    gate_sim.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp")]
                 + [str(path) for path in sim_sources], work / "iverilog.log", args.timeout, "iverilog")
    (work / "scan_out.txt").unlink(missing_ok=True)
    progress("shifting")
    gate_sim.run(["vvp", "-n", str(work / "scan_shift.vvp")], work / "vvp.log", args.timeout, "vvp", cwd=work)
    output_path = gate_sim.require_file(work / "scan_out.txt", "simulation output")
    rows = output_path.read_text().split()
    if len(rows) != cycles or any(len(row) != len(expected) for row in rows):
        fail(f"simulation output has {len(rows)} rows, expected {cycles} of {len(expected)} bits")

    # Compare each chain's output with its pattern
    for index, chain in sorted(chains.items()):
        column = len(expected) - 1 - index
        output = [row[column] for row in rows]
        if chain.length == 0:
            continue
        window = range(chain.length - 1, cycles)
        mismatches = [step for step in window
                      if output[step] != str(pattern[index][step - chain.length + 1] ^ chain.parity)]
        if not mismatches:
            progress(f"chain {index}: {len(window)} bits came out after {chain.length} shifts as traced")
            continue
        found = None
        for parity in (0, 1):
            found = found or measured_delay(pattern[index], output, parity, cycles - 32)
        seen = f"the output follows the pattern after {found} shifts" if found else "the output never follows the pattern"
        problems.append(f"chain {index} shift: {len(mismatches)} of {len(window)} bits wrong "
                        f"(first at shift {mismatches[0]}, value {output[mismatches[0]]}); {seen}, traced {chain.length}")

    if problems:
        for problem in problems:
            print(f"  problem: {problem}")
        fail(f"{len(problems)} problem{'s' * (len(problems) > 1)} in the scan chains of {netlist}")
    total = sum(lengths)
    print(f"scan_shift_sim: PASS: {len(chains)} chains of {args.top}, {total} flops in all, "
          f"each shifted {cycles} cycles and matched its trace")


if __name__ == "__main__":
    gate_sim.main_wrapper("scan_shift_sim", main)
