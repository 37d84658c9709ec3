# Gate-level simulation helpers

import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = FLOW_HOME / "platforms" / "asap7"
CELL_MODEL_DIR = KIT / "verilog" / "stdcell"
PROJECT = Path(__file__).resolve().parent.parent
MACRO_MODELS = sorted((PROJECT / "rtl" / "macros").glob("*.v"))

# The kit ships behavioural models of the RVT cells only. dff.v is left out
# because it redefines three flops without the X handling of the UDPs.
CELL_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["L", "SL"]
PHYSICAL_ONLY = ["DECAPx2b", "TAPCELL_WITH_FILLER"]
PHYSICAL_CELLS = ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
                  "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"]

LIBERTY_PATTERN = re.compile(r"asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(RVT|LVT|SLVT)_TT_nldm_\d+\.lib(\.gz)?$")
MACRO_LIBERTY = ["fakeram7_64x256.lib", "fakeregfile_64x64.lib", "fakeram7_256x256.lib"]

BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
SCAN_FLOP_CELL = re.compile(r"^SDFH\w*_ASAP7_75t_")
CLOCK_GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_")


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


class Progress:
    def __init__(self, name):
        self.name = name
        self.start = time.monotonic()

    def __call__(self, message):
        elapsed = time.monotonic() - self.start
        print(f"[{self.name} {elapsed:6.1f} s] {message}", flush=True)


def require_file(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"{what} not found: {path}")
    if path.stat().st_size == 0:
        fail(f"{what} is empty: {path}")
    return path


def require_tool(name):
    found = shutil.which(name)
    if not found:
        fail(f"tool not found on PATH: {name}")
    return found


def run(command, log_path, timeout, what, cwd=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            fail(f"{what} timed out after {timeout} s; see {log_path}")
    if result.returncode != 0:
        tail = Path(log_path).read_text(errors="replace").strip().splitlines()[-15:]
        fail(f"{what} exited with status {result.returncode}; see {log_path}\n    " + "\n    ".join(tail))


def main_wrapper(name, main):
    try:
        main()
    except CheckFailed as error:
        print(f"{name}: FAIL: {error}", flush=True)
        sys.exit(1)


def cell_model_library(work, model_dir=CELL_MODEL_DIR):
    """Write the kit's cell models once for each threshold flavour."""
    texts = []
    for name in CELL_MODEL_FILES:
        texts.append(require_file(Path(model_dir) / name, "cell model").read_text(errors="replace"))

    # Add the physical-only cells that the kit's models lack
    texts += [f"module {name}_ASAP7_75t_R;\nendmodule" for name in PHYSICAL_ONLY]
    base = "\n".join(texts)
    modules = re.findall(r"^\s*module\s+(\w+_ASAP7_75t_R)\b", base, re.M)
    if len(modules) < 100:
        fail(f"only {len(modules)} cell models found in {model_dir}")

    # Drop the gates that feed only the timing checks
    # Icarus ignores the specify blocks, yet it still evaluates these gates on
    # every input event, which costs about 40% of the run time in scan shift.
    base = re.sub(r"// Additional timing gates.*?(?=\n\s*specify)", "", base, flags=re.S)

    # Rename every cell model; the UDPs stay defined once behind their guards
    copies = [base]
    for flavour in FLAVOURS:
        copies.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", base))
    path = Path(work) / "asap7_cell_models.v"
    path.write_text("\n".join(copies))
    return path, len(modules) * (1 + len(FLAVOURS))


def liberty_files():
    folder = KIT / "lib" / "NLDM"
    files = sorted(path for path in folder.iterdir() if LIBERTY_PATTERN.search(path.name))
    if len(files) < 15:
        fail(f"expected the TT views of 5 libraries in 3 flavours in {folder}, found {len(files)}")
    for name in MACRO_LIBERTY:
        files.append(require_file(folder / name, "macro Liberty"))
    return files


def netlist_json(sources, top, work, stem, with_cells=True, timeout=1800):
    """Read gate-level Verilog in Yosys and return its JSON netlist."""
    require_tool("yosys")
    work = Path(work)
    script = []
    if with_cells:
        for path in liberty_files():
            script.append(f"read_liberty -lib {path}")

        # Declare the physical-only cells, which have no Liberty view
        stubs = work / "physical_cells.v"
        stubs.write_text("".join(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n"
                                 for name in PHYSICAL_CELLS for flavour in ["R"] + FLAVOURS))
        script.append(f"read_verilog -lib {stubs}")
    for path in sources:
        script.append(f"read_verilog {path}")
    if with_cells:
        script.append(f"hierarchy -check -top {top}")
    script.append(f"write_json {work / (stem + '.json')}")
    script_path = work / f"{stem}.ys"
    script_path.write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(script_path)], work / f"{stem}.yosys.log", timeout, f"Yosys on {top}")
    with open(work / f"{stem}.json") as stream:
        design = json.load(stream)
    if top not in design.get("modules", {}):
        fail(f"module {top} not found in {', '.join(str(path) for path in sources)}")
    return design


def top_ports(design, top):
    """(name, direction, width) of each port of the top module, in order."""
    ports = []
    for name, port in design["modules"][top]["ports"].items():
        ports.append((name, port["direction"], len(port["bits"])))
    return ports


def declaration(name, width):
    return f"[{width - 1}:0] {name}" if width > 1 else name


class Module:
    """Bit-level connectivity of one module of a Yosys JSON netlist."""

    def __init__(self, design, name):
        module = design["modules"][name]
        self.name = name
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.drivers = {}
        self.loads = defaultdict(list)
        self.port_bits = {}
        self.names = {}
        self.shorted = []

        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    self.port_bits.setdefault(bit, []).append((port, index, info["direction"]))
                    if info["direction"] == "input":
                        self.drivers[bit] = ("port", port, index)

        unknown = set()
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    unknown.add(cell["type"])
                    continue
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        if bit in self.drivers:
                            self.shorted.append(bit)
                        self.drivers[bit] = (cell_name, pin, index)
                    else:
                        self.loads[bit].append((cell_name, pin, index))
        if unknown:
            fail(f"pin directions unknown for cell types {', '.join(sorted(unknown)[:5])} in {name}")

        for net_name, net in module.get("netnames", {}).items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and not net.get("hide_name"):
                    self.names.setdefault(bit, net_name if len(net["bits"]) == 1 else f"{net_name}[{index}]")

    def port_bit(self, port, index):
        if port not in self.ports:
            fail(f"{self.name} has no port {port}")
        bits = self.ports[port]["bits"]
        if index >= len(bits):
            fail(f"{self.name} port {port} has no bit {index}")
        return bits[index]

    def pin_bit(self, cell_name, pin):
        bits = self.cells[cell_name]["connections"].get(pin)
        if not bits:
            return None
        return bits[0]

    def type_of(self, cell_name):
        return self.cells[cell_name]["type"]

    def net_name(self, bit):
        return self.names.get(bit, f"bit {bit}")

    def source_through_buffers(self, bit, through_clock_gates=False, limit=256):
        """Follow a net back through buffers (and optionally clock gates) to its source."""
        inversions = 0
        for _ in range(limit):
            if not isinstance(bit, int):
                return ("constant", bit, inversions)
            driver = self.drivers.get(bit)
            if driver is None:
                return ("undriven", self.net_name(bit), inversions)
            if driver[0] == "port":
                return ("port", driver[1], inversions, driver[2])
            cell_type = self.type_of(driver[0])
            if BUFFER_CELL.match(cell_type):
                bit = self.pin_bit(driver[0], "A")
            elif INVERTER_CELL.match(cell_type):
                bit = self.pin_bit(driver[0], "A")
                inversions += 1
            elif through_clock_gates and CLOCK_GATE_CELL.match(cell_type):
                bit = self.pin_bit(driver[0], "CLK")
            else:
                return ("cell", driver[0], inversions, driver[1])
        return ("too deep", self.net_name(bit), inversions)
