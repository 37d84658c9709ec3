# Port register distance
import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys

import odb

PASS_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
SEQUENTIAL_GROUP = re.compile(r"^\s*(ff|latch|clock_gating_integrated_cell)\s*[(:]")
CELL_GROUP = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)")

# Port classes of the Block turbo decoder specification, sections Top ports and Floorplan
CORE_PORTS = ["smp_valid", "smp_sof", "smp_data", "smp_ready", "bit_ready", "bit_valid", "bit_data", "bit_sof",
              "bit_last"]
FABRIC_PORTS = ["ahb_*"]
EXCLUDED_PORTS = ["clk=core clock", "hclk=fabric clock", "rst_n=core reset, asynchronous into a two-flop synchronizer",
                  "hresetn=fabric reset", "scan_en=scan enable, timed in the shift mode",
                  "scan_in=scan chain inputs, timed in the shift mode",
                  "scan_out=scan chain outputs, timed in the shift mode"]


def sequential_cells(patterns):
    paths = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not paths:
        raise SystemExit(f"FAIL: no Liberty file matches {' '.join(patterns)}")
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        current = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = CELL_GROUP.match(line)
                if found:
                    current = found.group(1)
                elif current and SEQUENTIAL_GROUP.match(line):
                    cells.add(current)
    if not cells:
        raise SystemExit(f"FAIL: no flop, latch or clock gate in {' '.join(paths)}")
    print(f"{len(cells)} sequential cells in {len(paths)} Liberty files")
    return cells


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL: database {path} not found")
    database = odb.dbDatabase.create()

    # Read the database
    # A file that is no database, or a cut one, makes read_db abort the run
    # with its own message and a non-zero status.
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"FAIL: database {path} holds no design")
    return chip.getBlock()


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


class Netlist:
    def __init__(self, registers):
        self.registers = registers
        self.clock_roots = {}

    def kind(self, inst):
        master = inst.getMaster()
        if master.getName() in self.registers:
            return "register"
        if master.isBlock():
            return "macro"
        return "buffer" if PASS_CELLS.match(master.getName()) else "gate"

    # Walk from a port's net to the nearest registers, forward from an input
    # or back from an output, keeping the path with the fewest gates
    def trace(self, net, forward):
        toward, away, far_port = ((odb.dbITerm.isInputSignal, odb.dbITerm.isOutputSignal, "OUTPUT") if forward else
                                  (odb.dbITerm.isOutputSignal, odb.dbITerm.isInputSignal, "INPUT"))
        reached = {}
        ports = set()
        frontier = [(net, 0, 0)]
        best = {net.getId(): (0, 0)}
        while frontier:
            current, gates, buffers = frontier.pop()
            ports.update(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == far_port)
            for iterm in current.getITerms():
                if not toward(iterm):
                    continue
                inst = iterm.getInst()
                kind = self.kind(inst)
                if kind in ("register", "macro"):
                    if inst.getName() not in reached or (gates, buffers) < reached[inst.getName()][2:]:
                        reached[inst.getName()] = (inst, iterm.getMTerm().getName(), gates, buffers)
                    continue
                step = (gates, buffers + 1) if kind == "buffer" else (gates + 1, buffers)
                for other in inst.getITerms():
                    following = other.getNet()
                    if not away(other) or following is None:
                        continue
                    if following.getId() in best and best[following.getId()] <= step:
                        continue
                    best[following.getId()] = step
                    frontier.append((following, *step))
        return reached, sorted(ports)

    # Follow a register's clock pin back through buffers and clock gates to a port
    def clock_root(self, inst):
        if inst.getName() in self.clock_roots:
            return self.clock_roots[inst.getName()]
        root = "no port"
        clocks = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == "CLK"]
        net = clocks[0].getNet() if clocks else None
        visited = set()
        while net is not None and net.getId() not in visited:
            visited.add(net.getId())
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                root = ports[0]
                break
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                break
            driver = drivers[0].getInst()
            name = driver.getMaster().getName()
            if PASS_CELLS.match(name):
                pins = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
            elif name in self.registers:
                pins = [iterm for iterm in driver.getITerms() if iterm.getMTerm().getName() == "CLK"]
            else:
                root = f"a {name}"
                break
            net = pins[0].getNet() if pins else None
        self.clock_roots[inst.getName()] = root
        return root


def classify(name, core, fabric, excluded):
    base = name.split("[")[0]
    for kind, patterns in (("core", core), ("fabric", fabric), ("excluded", list(excluded))):
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return kind, base
    return None, base


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Distance from each core-clock port to its register")
    parser.add_argument("--odb", required=True, help="placed or routed database of the top")
    parser.add_argument("--limit", type=float, default=20.0, help="largest distance in um")
    parser.add_argument("--liberty", nargs="+",
                        default=[os.path.join(flow_home, "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_*.lib*")],
                        help="Liberty files whose flops, latches and clock gates count as registers")
    parser.add_argument("--core", nargs="*", default=CORE_PORTS, help="ports on the core clock, judged")
    parser.add_argument("--core-clock", default="clk", help="clock port of the core registers")
    parser.add_argument("--fabric", nargs="*", default=FABRIC_PORTS, help="ports on the fabric clock, shown only")
    parser.add_argument("--exclude", nargs="*", metavar="PORT=REASON", default=EXCLUDED_PORTS,
                        help="ports left unjudged, each with its reason")
    args = parser.parse_args()

    excluded = {}
    for entry in args.exclude:
        port, _, reason = entry.partition("=")
        if not reason:
            raise SystemExit(f"FAIL: excluded port {port} has no reason, give it as PORT=REASON")
        excluded[port] = reason
    registers = sequential_cells(args.liberty)
    print(f"reading {args.odb}", flush=True)
    block = load(args.odb)
    dbu = block.getDbUnitsPerMicron()
    netlist = Netlist(registers)
    problems = []
    rows = []
    fabric_rows = []
    found = set()

    # Trace every signal port to its registers
    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        kind, base = classify(name, args.core, args.fabric, excluded)
        if kind is None:
            problems.append(f"{name}: in no port class")
            continue
        found.add(base)
        if kind == "excluded":
            continue
        direction = bterm.getIoType()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        placed = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")]
        if not boxes or not placed:
            problems.append(f"{name}: pin not placed")
            continue
        pin_x, pin_y = centre(boxes[0])
        net = bterm.getNet()
        reached, ports = netlist.trace(net, direction == "INPUT") if net is not None else ({}, [])

        # Measure each register's centre from the pin centre
        # The distance is Manhattan, as the route runs. A register's centre
        # lies within about a micron of any of its pins.
        paths = []
        notes = []
        for inst, pin, gates, buffers in reached.values():
            if netlist.kind(inst) == "macro":
                notes.append(f"reaches {inst.getName()}/{pin} with no register between")
            elif inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                notes.append(f"register {inst.getName()} not placed")
            else:
                x, y = centre(inst.getBBox())
                paths.append((abs(x - pin_x) + abs(y - pin_y), x, y, inst, pin, gates, buffers))
        if ports:
            notes.append(f"{'reaches' if direction == 'INPUT' else 'driven by'} port {', '.join(sorted(ports))} "
                         "with no register between")
        if not paths:
            notes.append("no register found")
        paths.sort(key=lambda path: path[0])
        row = (name, direction, (pin_x, pin_y), paths, notes)
        if kind == "fabric":
            fabric_rows.append(row)
            continue
        rows.append(row)
        problems += [f"{name}: {note}" for note in notes]
        clocks = sorted({netlist.clock_root(path[3]) for path in paths})
        if paths and clocks != [args.core_clock]:
            problems.append(f"{name}: registers clocked from {', '.join(clocks)}, not {args.core_clock}")
    for port in args.core + list(excluded):
        if not any(fnmatch.fnmatchcase(base, port) for base in found):
            problems.append(f"{port}: no such port")
    if not rows:
        problems.append("no core-clock port in the database")

    # Print the core ports, farthest first
    def farthest(row):
        return row[3][-1][0] if row[3] else 0

    def show(row):
        name, direction, (pin_x, pin_y), paths, notes = row
        shown = f"  {name:16} {'in' if direction == 'INPUT' else 'out':4} ({pin_x / dbu:6.2f}, {pin_y / dbu:6.2f})"
        if not paths:
            return f"{shown}  {'; '.join(notes)}"
        distance, x, y, inst, pin, gates, buffers = paths[-1]
        return (f"{shown} {distance / dbu:8.2f} {paths[0][0] / dbu:8.2f} {len(paths):5} {buffers:4} {gates:4}  "
                f"{inst.getName()}/{pin} at ({x / dbu:.2f}, {y / dbu:.2f})")

    header = "  port             dir  pin at            farthest  nearest  regs  buf gate  farthest register"
    print("Manhattan distance in um from the pin centre to each first or last register's centre")
    print("core-clock ports")
    print(header)
    rows.sort(key=farthest, reverse=True)
    for row in rows:
        print(show(row))
    over = [row for row in rows if farthest(row) > args.limit * dbu]
    for row in over:
        problems.append(f"{row[0]}: register {row[3][-1][3].getName()} {farthest(row) / dbu:.2f} um from its pin, "
                        f"over {args.limit:g} um")
    if rows:
        print(f"{len(rows)} core-clock port bits, {len(over)} over {args.limit:g} um, farthest "
              f"{farthest(rows[0]) / dbu:.2f} um ({rows[0][0]})")

    # Show the fabric ports, which the rule does not cover
    if fabric_rows:
        print("fabric-clock ports, not judged")
        print(header)
        for row in sorted(fabric_rows, key=farthest, reverse=True):
            print(show(row))

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"check_port_registers: FAIL: {len(problems)} problems in {args.odb}")
        return 1
    print(f"check_port_registers: PASS: {len(rows)} core-clock port bits within {args.limit:g} um in {args.odb}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
