#!/usr/bin/env python3
"""Unit sizes from a hierarchical synthesis"""

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import zlib
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(FLOW_HOME, "platforms/asap7")

DESIGNS = {
    "btc_engine": {
        "sources": ["rtl/engine", "rtl/common"],
        "macros": ["fakeram7_64x256", "fakeregfile_64x64"],
        "split": ["u_siso"],
    },
    "btc_top": {
        "sources": ["rtl/top", "rtl/common"],
        "macros": ["fakeram7_256x256"],
        "blocks": ["btc_engine"],
        "split": [],
    },
}

# Cells kept out of synthesis, as DONT_USE_CELLS in flow/common.mk
DONT_USE = [
    "*xp*_ASAP7_75t_*", "FAx1_*", "HAxp5_*", "AO333*", "OA333*", "AOI333*", "OAI333*",
    "DFF*_ASAP7_75t_SL", "SDF*_ASAP7_75t_SL", "ICG*_ASAP7_75t_SL", "DHL*_ASAP7_75t_SL",
    "DLL*_ASAP7_75t_SL", "*x1p*_ASAP7*", "DFFHQx4*", "DFFLQx4*", "DFFLQN*", "DFFASRHQN*",
    "DHL*", "DLL*", "SDF*", "ICG*",
]

# Registers that only carry data unchanged down a pipeline
# Each entry is a unit's module and a pattern for the register's name, read
# from the RTL. A register counts when it is loaded with a port, a memory
# word, a lane selection or another register, with no logic but its load
# enable and its clear at reset.
PIPELINE = {
    "btc_loader": [r"((even|odd)_half|write_data)\["],
    "btc_config": [r"(write_(valid|bank|address|data|pending)|index|take_entries)\b"],
    "btc_decision_port": [r"(request|returning|read_enable)$", r"(address|data|read_address|dec_rd_data)\["],
    "btc_input_corner_turn": [
        r"(read_pending|pending_(buffer|word|select)|word_(valid|buffer|index|select)|slice_(valid|buffer|index))\b",
        r"g_codeword\[\d+\]\.g_offset\[\d+\]\.(channel|extrinsic)_selected\[",
        r"(g_slot\[\d+\]\.g_element\[\d+\]\.value|slot_values)\[",
    ],
    "btc_output_corner_turn": [r"u_array\.", r"(word|write_data)\["],
    "btc_siso": [
        r"(token_line|token)\[", r"(hard|alpha|beta)\[", r"code$", r"(decode|metric|compare)_step$",
        r"(metric|compare)_group\[", r"compare_(candidate|labels)\[",
    ],
    "btc_siso_hold": [r"(g_copy\[\d+\]\.value|chain|held)\b"],
    "btc_competitor": [r"(event|group)_step$", r"group_(first|last)$",
                       r"(stage_(flips|locators|labels)|event_(label|value))\["],
    "btc_competitor_minima": [r"(g_position\[\d+\]\.held|shadow)\["],
    "btc_soft_output": [r"(decision|stage_zero)\["],
}

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")

# Lines of a Yosys statistics report
STAT_HEADER = re.compile(r"^=== (.+) ===$")
STAT_RULER = re.compile(r"^\s+[+|]")
STAT_COUNT = re.compile(r"^\s*(\d+|-)\s+(\S+)\s+(\S.*?)\s*$")
STAT_CHIP_AREA = re.compile(r"^\s*Chip area for (top )?module '.*': [\d.]+$")
STAT_SEQUENTIAL = re.compile(r"^\s*of which used for sequential elements: ")
STAT_NAMES = {"wires", "wire bits", "public wires", "public wire bits", "ports", "port bits",
              "memories", "memory bits", "processes"}

# Lines of a netlist from Yosys write_verilog
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
VERILOG_DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg)\b.*;\s*$")
VERILOG_ASSIGN = re.compile(r"^\s*assign\b.*;\s*$")
VERILOG_INSTANCE = re.compile(rf"^\s*({NAME})\s+({NAME})\s*\($")
VERILOG_PIN = re.compile(r"^\s*\.\w+\(.*\),?\s*$")
VERILOG_NOTE = re.compile(r"^\s*(\(\*.*\*\)|/\*.*\*/)\s*$")


def fail(message):
    print(f"unit_sizes: FAIL: {message}", flush=True)
    sys.exit(1)


def approved_views(library):
    views = sorted(glob.glob(os.path.join(library, "*_SS_nldm_*.lib.gz")))
    views = [view for view in views if "_SLVT_" not in view]
    if not views:
        fail(f"no approved SS views in {library}")
    return views


def engine_stub(work):
    # Keep the engine's port list only, as the top sees a placed block
    with open(os.path.join(ROOT, "rtl/engine/btc_engine.v")) as handle:
        text = handle.read()
    start = text.index("module btc_engine")
    path = os.path.join(work, "btc_engine_stub.v")
    with open(path, "w") as handle:
        handle.write(text[start:text.index(");", start) + 2] + "\nendmodule\n")
    return path


def synthesize(design, library, work):
    setup = DESIGNS[design]
    views = library_views(library, design)
    sources = []
    for folder in setup["sources"]:
        sources += sorted(glob.glob(os.path.join(ROOT, folder, "*.v")))
    boxes = setup["macros"] + setup.get("blocks", [])
    if "btc_engine" in setup.get("blocks", []):
        sources.append(engine_stub(work))

    liberty = " ".join(f"-liberty {view}" for view in views)
    dont_use = " ".join(f"-dont_use {pattern}" for pattern in DONT_USE)
    constraints = os.path.join(work, "abc.constr")
    with open(constraints, "w") as handle:
        handle.write("set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n")
    slang = ["-D", "SYNTHESIS", "--best-effort-hierarchy", "--compat=vcs", "--ignore-assertions",
             "--top", design] + sources
    for name in boxes:
        slang += ["--blackboxed-module", name]
    units = f"*${design}.u_*"
    if setup["split"]:
        units += " " + " ".join(f"*${design}.{name}" for name in setup["split"]) + " %d"
    extra_map = f"-extra-map {FLOW_HOME}/platforms/common/lcu_kogge_stone.v"
    netlist = os.path.join(work, f"{design}_units.json")
    script = [
        # Read cells and macros as black boxes
        *[f"read_liberty -overwrite -setattr liberty_cell -lib {view}" for view in views],
        f"read_slang {' '.join(slang)}",
        "setattr -unset init",
        f"hierarchy -check -top {design}",

        # Flatten each unit but keep the units
        f"flatten {units}",
        f"hierarchy -top {design}",

        # Synthesize as the flow does
        f"synth -top {design} -run :fine -noabc {extra_map}",
        f"synth -top {design} -run fine: -noabc {extra_map}",
        "chformal -remove",
        "delete t:$print",
        "clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8",
        "splitnets",
        "rename -wire t:*DFF*",
        "opt -purge",

        # Map flops and logic
        f"techmap -map {KIT}/yoSys/cells_latch_L.v",
        f"dfflibmap -liberty {library}/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib.gz {dont_use}",
        "opt",
        "setundef -zero",
        f"abc -script {FLOW_HOME}/scripts/abc_area.script {liberty} {dont_use} -constr {constraints} -D 909",
        "splitnets",
        "opt_clean -purge",
        "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L",
        "insbuf -buf BUFx2_ASAP7_75t_L A Y",
        f"write_json {netlist}",
    ]
    script_path = os.path.join(work, f"{design}_units.ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = os.path.join(work, f"{design}_units.log")
    print(f"synthesizing {design} with its units kept, in {work}", flush=True)
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script_path],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:])
        fail(f"yosys failed, see {log}")
    try:
        with open(netlist) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the modules of {netlist}: {error}")
    if design not in modules:
        fail(f"no module {design} in {netlist}")
    return modules


def library_views(library, design):
    views = approved_views(library)
    macro_views = [os.path.join(KIT, "lib/NLDM", f"{name}.lib") for name in DESIGNS[design]["macros"]]
    for view in macro_views:
        if not os.path.exists(view):
            fail(f"missing macro view {view}")
    return views + macro_views


def cell_areas(views):
    # Take each cell's first area, which is the cell's own
    areas = {}
    for view in views:
        opener = gzip.open if view.endswith(".gz") else open
        cell = None
        cells = 0
        try:
            with opener(view, "rt") as handle:
                for number, line in enumerate(handle, 1):
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match:
                        if cell and cell not in areas:
                            fail(f"{view}: cell {cell} has no area")
                        cell = match.group(1)
                        cells += 1
                        continue
                    match = re.match(r"\s*area\s*:\s*([^;]*?)\s*;?\s*$", line)
                    if match and cell and cell not in areas:
                        try:
                            areas[cell] = float(match.group(1))
                        except ValueError:
                            fail(f"{view}:{number}: cannot read the area of {cell}: {line.strip()}")
        except (OSError, EOFError, zlib.error) as error:
            fail(f"cannot read {view}: {error}")
        if cell and cell not in areas:
            fail(f"{view}: cell {cell} has no area, or the file ends early")
        if cells == 0:
            fail(f"{view} holds no cell")
    return areas


def is_leaf(module):
    attributes = module.get("attributes", {})
    return "blackbox" in attributes or "liberty_cell" in attributes


def register_name(cell_name):
    # Drop the flop type that rename appends and the bit index
    name = cell_name.lstrip("\\").split("$")[0]
    return name


def base_name(module):
    return module.lstrip("\\").split("$")[0]


def summarize(modules, areas):
    # Local figures of each module, with its submodule instances
    figures = {}
    for name, module in modules.items():
        if is_leaf(module):
            continue
        local = Counter()
        children = []
        flops = []
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in modules and not is_leaf(modules[kind]):
                children.append((cell_name.lstrip("\\"), kind))
                continue
            if kind in modules and kind not in areas:
                # Count hardened blocks apart, since their area is their own run's
                local["blocks"] += 1
                continue
            if kind not in areas:
                fail(f"no area for cell type {kind} in {name}")
            if kind.startswith("fake"):
                local["macros"] += 1
                local["macro_area"] += areas[kind]
                continue
            local["cells"] += 1
            local["area"] += areas[kind]
            if FLOP.match(kind):
                local["flops"] += 1
                flops.append(register_name(cell_name))
            elif CLOCK_GATE.match(kind):
                local["gates"] += 1
        figures[name] = {"local": local, "children": children, "flops": flops}
    return figures


def pipeline_bits(module, flops, matched):
    count = 0
    for pattern in PIPELINE.get(base_name(module), []):
        hits = sum(1 for name in flops if re.match(pattern, name))
        matched[(base_name(module), pattern)] += hits
        count += hits
    return count


def totals(figures, module, matched):
    entry = figures[module]
    result = Counter(entry["local"])
    result["pipeline"] += pipeline_bits(module, entry["flops"], matched)
    for _, kind in entry["children"]:
        result.update(totals(figures, kind, matched))
    return result


def unit_rows(design, figures):
    # One row per unit, with the split units shown by their own units
    matched = Counter()
    groups = defaultdict(Counter)
    counts = Counter()
    order = []
    top = figures[design]
    for instance, kind in sorted(top["children"]):
        entries = []
        if instance in DESIGNS[design]["split"]:
            inner = figures[kind]
            for child, child_kind in inner["children"]:
                label = re.sub(r"\[\d+\]", "[*]", f"{instance}.{child}")
                entries.append((label, base_name(child_kind), totals(figures, child_kind, matched)))
            own = Counter(inner["local"])
            own["pipeline"] = pipeline_bits(kind, inner["flops"], matched)
            entries.append((f"{instance} (own registers and logic)", base_name(kind), own))
        else:
            entries.append((instance, base_name(kind), totals(figures, kind, matched)))
        for label, module, entry in entries:
            if label not in groups:
                order.append((label, module))
            groups[label].update(entry)
            counts[label] += 1
    own = Counter(top["local"])
    own["pipeline"] = pipeline_bits(design, top["flops"], matched)
    rows = [(label, module, counts[label], groups[label]) for label, module in order]
    rows.append((f"{design} (own logic)", design, 1, own))
    return rows, matched


def stat_counts(path):
    """Cell counts of the whole design from a Yosys statistics report."""
    with open(path) as handle:
        lines = handle.read().splitlines()

    # Take the design hierarchy block, or the only module's block
    blocks = []
    for number, line in enumerate(lines, 1):
        header = STAT_HEADER.match(line)
        if header:
            blocks.append([header.group(1), number])
    if not blocks:
        fail(f"{path} has no statistics block")
    named = [block for block in blocks if block[0] == "design hierarchy"]
    if not named and len(blocks) > 1:
        fail(f"{path} has {len(blocks)} module blocks and no design hierarchy")
    name, first = (named or blocks)[-1]
    following = [number for _, number in blocks if number > first]
    last = following[0] - 1 if following else len(lines)

    # Read every line of the block
    counts = Counter()
    total = None
    section = "statistics"
    finished = False
    for number in range(first + 1, last + 1):
        line = lines[number - 1]
        if not line.strip() or STAT_RULER.match(line):
            continue
        if STAT_CHIP_AREA.match(line):
            finished = True
            continue
        if finished and STAT_SEQUENTIAL.match(line):
            continue
        match = STAT_COUNT.match(line)
        if not match or finished:
            fail(f"{path}:{number}: cannot parse the line in block {name}: {line.strip()}")
        count, label = match.group(1), match.group(3)
        if label == "cells":
            if total is not None:
                fail(f"{path}:{number}: a second cells line in block {name}")
            total, section = int(count), "cells"
        elif label == "submodules":
            section = "submodules"
        elif section == "cells":
            if count == "-" or " " in label:
                fail(f"{path}:{number}: cannot parse the cell line: {line.strip()}")
            counts[label] += int(count)
        elif section == "statistics" and label not in STAT_NAMES and (name != "design hierarchy" or " " in label):
            fail(f"{path}:{number}: cannot parse the line in block {name}: {line.strip()}")
    if not finished:
        fail(f"{path} ends before the chip area of block {name}")
    if total is None:
        fail(f"{path} has no cells line in block {name}")
    if sum(counts.values()) != total:
        fail(f"{path}: the cell lines of block {name} add up to {sum(counts.values())}, not {total}")
    return counts


def netlist_instances(path):
    """(instance, master) of every instance in a netlist written by Yosys."""
    instances = []
    modules = set()
    state = "outside"
    module = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if state == "header":
                state = "body" if text.endswith(";") else "header"
                continue
            if state == "instance":
                if VERILOG_PIN.match(line):
                    continue
                if text == ");":
                    state = "body"
                    continue
            elif not text or VERILOG_NOTE.match(line):
                continue
            elif state == "outside" and text.startswith("module "):
                module = text.split()[1].split("(")[0].lstrip("\\")
                modules.add(module)
                state = "body" if text.endswith(";") else "header"
                continue
            elif state == "body":
                if text == "endmodule":
                    state = "outside"
                    continue
                if VERILOG_DECLARATION.match(line) or VERILOG_ASSIGN.match(line):
                    continue
                match = VERILOG_INSTANCE.match(line)
                if match:
                    instances.append((match.group(2).lstrip("\\"), match.group(1).lstrip("\\")))
                    state = "instance"
                    continue
            fail(f"{path}:{number}: cannot parse the line: {text[:120]}")
    if state != "outside":
        fail(f"{path} ends inside module {module}")
    if not modules:
        fail(f"{path} holds no module")

    # Leave out the instances of the netlist's own modules
    return [(name, kind) for name, kind in instances if kind not in modules]


def flat_figures(path):
    # Count cells and flops of the flow's netlist or its synthesis report
    if not os.path.isfile(path):
        fail(f"flat netlist or report not found: {path}")
    if os.path.basename(path) == "synth_stat.txt":
        counts = stat_counts(path)
        instances = []
    elif path.endswith(".v"):
        instances = netlist_instances(path)
        counts = Counter(kind for _, kind in instances)
    else:
        fail(f"{path} is neither a synth_stat.txt nor a netlist")
    total = sum(counts.values())
    macros = sum(count for kind, count in counts.items()
                 if kind.startswith("fake") or any(kind == block for setup in DESIGNS.values()
                                                   for block in setup.get("blocks", [])))
    flops = sum(count for kind, count in counts.items() if FLOP.match(kind))
    gates = sum(count for kind, count in counts.items() if CLOCK_GATE.match(kind))
    if total == 0 or flops == 0:
        fail(f"no cells or flops parsed from {path}")
    return total - macros, flops, gates, instances


def flat_flops(instances, design, figures):
    # Split the flat netlist's flops by unit from their hierarchical names
    units = {}
    for instance, kind in figures[design]["children"]:
        if instance in DESIGNS[design]["split"]:
            for child, child_kind in figures[kind]["children"]:
                units[f"{instance}.{child}"] = (re.sub(r"\[\d+\]", "[*]", f"{instance}.{child}"), child_kind)
            units[instance] = (f"{instance} (own registers and logic)", kind)
        else:
            units[instance] = (instance, kind)
    flops = Counter()
    carry = Counter()
    for instance, kind in instances:
        if not FLOP.match(kind):
            continue
        name = register_name(instance)
        owner = max((prefix for prefix in units if name.startswith(prefix + ".")), key=len, default=None)
        if owner is None:
            label, kind, local = f"{design} (own logic)", design, name
        else:
            (label, kind), local = units[owner], name[len(owner) + 1:]
        flops[label] += 1
        if any(re.match(pattern, local) for pattern in PIPELINE.get(base_name(kind), [])):
            carry[label] += 1
    return flops, carry


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="btc_engine", choices=sorted(DESIGNS))
    parser.add_argument("--library", default=os.path.join(ROOT, "build/lib"),
                        help="folder of the approved Liberty views")
    parser.add_argument("--work", required=True, help="folder for the netlist and log")
    parser.add_argument("--flat", help="the flow's synth_stat.txt or 1_2_yosys.v to compare with")
    args = parser.parse_args()

    # Read the inputs before the synthesis
    if args.flat:
        print(f"reading {args.flat}", flush=True)
        flat = flat_figures(args.flat)
    areas = cell_areas(library_views(args.library, args.design))
    print(f"{len(areas)} cell areas from the Liberty views", flush=True)

    os.makedirs(args.work, exist_ok=True)
    modules = synthesize(args.design, args.library, args.work)
    figures = summarize(modules, areas)
    rows, matched = unit_rows(args.design, figures)
    whole = totals(figures, args.design, Counter())

    # Check that the units add up to the whole
    for figure in ("cells", "flops", "pipeline", "gates"):
        summed = sum(entry[figure] for _, _, _, entry in rows)
        if summed != whole[figure]:
            fail(f"the units hold {summed} {figure}, the design {whole[figure]}")

    # Check that every pipeline pattern names registers
    for module, patterns in PIPELINE.items():
        if not any(base_name(name) == module for name in figures):
            continue
        for pattern in patterns:
            if matched[(module, pattern)] == 0:
                fail(f"pipeline pattern {pattern} matches no flop of {module}")

    # Print the table
    print(f"{'unit':44s} {'module':24s} {'n':>2s} {'cells':>7s} {'flops':>6s} {'carry':>6s} "
          f"{'gates':>5s} {'area':>8s}")
    for label, module, count, entry in rows:
        print(f"{label:44s} {module:24s} {count:2d} {entry['cells']:7d} {entry['flops']:6d} "
              f"{entry['pipeline']:6d} {entry['gates']:5d} {entry['area']:8.1f}")
    print(f"{'total':44s} {'':24s} {'':2s} {whole['cells']:7d} {whole['flops']:6d} "
          f"{whole['pipeline']:6d} {whole['gates']:5d} {whole['area']:8.1f}")
    print(f"macros: {whole['macros']}, {whole['macro_area']:.1f} um2 in their Liberty views")
    if whole["blocks"]:
        print(f"hardened blocks: {whole['blocks']}, not counted in cells or area")
    for (module, pattern), count in sorted(matched.items()):
        print(f"carry {module} {pattern}: {count} bits")

    if args.flat:
        cells, flops, gates, instances = flat
        print(f"flat netlist {args.flat}: {cells} cells, {flops} flops, {gates} clock gates, macros apart")
        print(f"units against flat: cells {100.0 * (whole['cells'] - cells) / cells:+.1f}%, "
              f"flops {100.0 * (whole['flops'] - flops) / flops:+.1f}%")
        if args.flat.endswith(".v"):
            split, carry = flat_flops(instances, args.design, figures)
            print(f"{'flat netlist flops by unit':44s} {'flops':>6s} {'carry':>6s}")
            for label, _, _, _ in rows:
                print(f"{label:44s} {split[label]:6d} {carry[label]:6d}")
            print(f"{'total':44s} {sum(split.values()):6d} {sum(carry.values()):6d}")
            if sum(split.values()) != flops:
                fail("flat flops left without a unit")

    with open(os.path.join(args.work, f"{args.design}_units.csv"), "w") as handle:
        handle.write("unit,module,instances,cells,flops,carry,gates,area\n")
        for label, module, count, entry in rows + [("total", "", 1, whole)]:
            handle.write(f"{label},{module},{count},{entry['cells']},{entry['flops']},"
                         f"{entry['pipeline']},{entry['gates']},{entry['area']:.1f}\n")


if __name__ == "__main__":
    main()
