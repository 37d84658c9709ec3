#!/usr/bin/env python3
# Netlist cell check
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|\"(?:[^\"\\]|\\.)*\"|[A-Za-z_][A-Za-z0-9_$]*|\S", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "genvar"}


def read_list(path):
    entries = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            entries[fields[0]] = fields[1:]
    return entries


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()

    # Split each module body into statements
    modules = {}
    current = None
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("//", "/*", "(*")):
            continue
        if token == "endmodule":
            current = None
            statement = []
            continue
        if token == ";":
            if statement and statement[0] == "module":
                current = modules.setdefault(statement[1].lstrip("\\"), [])
            elif current is not None and statement:
                current.append(statement)
            statement = []
            continue
        statement.append(token)
    if current is not None or statement:
        raise ValueError(f"{path} ends inside a module or a statement, so it is cut short")

    # Keep the statements that instantiate a cell or module
    instances = {}
    for name, statements in modules.items():
        cells = []
        for tokens in statements:
            if tokens[0] in KEYWORDS or tokens[0].startswith("`"):
                continue
            if len(tokens) < 3:
                continue
            cells.append(tokens[0].lstrip("\\"))
        instances[name] = cells
    return instances


def read_database(path):
    """Master counts of an OpenROAD database, which is flat."""
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        return None, {}
    block = chip.getBlock()
    counts = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        counts[name] = counts.get(name, 0) + 1
    return block.getName(), counts


def main():
    parser = argparse.ArgumentParser(description="Check a gate-level netlist or a database against the approved library")
    parser.add_argument("netlist", help="gate-level netlist, or an OpenROAD database with --odb")
    parser.add_argument("--odb", action="store_true", help="read an OpenROAD database instead of a netlist")
    parser.add_argument("--approved", default="build/lib/approved_cells.txt")
    parser.add_argument("--withdrawn", default="build/lib/withdrawn_cells.txt")
    parser.add_argument("--allow", action="append", default=[],
                        help="macro or hardened block, as a name or pattern")
    parser.add_argument("--top", help="top module; default the one that nothing instantiates")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    for path in (args.netlist, args.approved, args.withdrawn):
        if not os.path.isfile(path):
            print(f"FAIL: {path} not found")
            return 1

    # Read a database inside OpenROAD, whose Python has the odb module
    if args.odb:
        try:
            import odb  # noqa: F401
        except ImportError:
            openroad = shutil.which("openroad")
            if not openroad:
                print("FAIL: openroad not found on PATH, and this Python has no odb module")
                return 1
            print(f"reading {args.netlist} in OpenROAD", flush=True)
            command = [openroad, "-no_init", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
            return subprocess.run(command).returncode

    approved = read_list(args.approved)
    withdrawn = read_list(args.withdrawn)
    print(f"checking {args.netlist} against {len(approved)} approved and {len(withdrawn)} withdrawn cells",
          flush=True)

    # Count the leaf cells of a database
    if args.odb:
        top, counts = read_database(args.netlist)
        if top is None:
            print(f"FAIL: no block in {args.netlist}")
            return 1
        if args.top and top != args.top:
            print(f"FAIL: {args.netlist} holds {top}, not {args.top}")
            return 1
    else:
        try:
            modules = parse_netlist(args.netlist)
        except ValueError as error:
            print(f"FAIL: {error}")
            return 1
        if not modules:
            print(f"FAIL: no module found in {args.netlist}")
            return 1

        # Find the top module
        used = {cell for cells in modules.values() for cell in cells}
        if args.top:
            top = args.top
        else:
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                print(f"FAIL: cannot tell the top module among {tops}; give --top")
                return 1
            top = tops[0]
        if top not in modules:
            print(f"FAIL: top module {top} not in the netlist")
            return 1

        # Count leaf cells through the hierarchy
        counts = {}

        def walk(module, multiplicity, stack):
            if module in stack:
                raise ValueError(f"recursive module {module}")
            for cell in modules[module]:
                if cell in modules:
                    walk(cell, multiplicity, stack + [module])
                else:
                    counts[cell] = counts.get(cell, 0) + multiplicity

        walk(top, 1, [])

    # Classify each cell type
    errors = []
    flavours = {}
    standard = 0
    macros = 0
    physical = 0
    for cell in sorted(counts):
        number = counts[cell]
        if cell in withdrawn:
            errors.append(f"withdrawn cell {cell} ({withdrawn[cell][0]}), {number} instances")
        elif cell in approved:
            flavour, kind = approved[cell][0], approved[cell][1]
            if kind == "physical":
                physical += number
                continue
            standard += number
            flavours[flavour] = flavours.get(flavour, 0) + number
        elif KIT_CELL.search(cell):
            errors.append(f"kit cell {cell} is not in the approved library, {number} instances")
        elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.allow):
            macros += number
        else:
            errors.append(f"unknown cell {cell}, {number} instances")

    share = 100.0 * flavours.get("SL", 0) / standard if standard else 0.0
    summary = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in sorted(flavours))
    print(f"top {top}: {standard} standard cells ({summary}), {physical} physical, {macros} macros")
    print(f"SLVT share {share:.1f}% of standard cell instances (limit {args.max_slvt:.0f}%)")

    if standard == 0:
        errors.append("no standard cell found")
    if share > args.max_slvt:
        errors.append(f"SLVT share {share:.1f}% above {args.max_slvt:.0f}%")

    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        return 1
    print("PASS: every cell is approved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
