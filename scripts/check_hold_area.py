# Hold buffer area against the cell area of a level

import argparse
import gzip
import re
import shutil
import subprocess
import sys
from pathlib import Path

HOLD_NAME = r"(?:^|/)hold\d+$"
LIMIT_PCT = 10.0
COUNTED_CLASSES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_FEEDTHRU"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def progress(message):
    print(f"[check_hold_area] {message}", flush=True)


def fail(message):
    print(f"check_hold_area: FAIL: {message}", flush=True)
    sys.exit(1)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"file not found: {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def lef_masters(paths):
    """Master name to (class, area in um2) from LEF files."""
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                continue
            masters[name] = ("_".join(kind.group(1).split()), float(size.group(1)) * float(size.group(2)))
    if not masters:
        fail("no MACRO with CLASS and SIZE found in the LEF files")
    return masters


def netlist_instances(path):
    """(instance, master) of every cell in a structural Verilog netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    opened = len(re.findall(r"\bmodule\b", text))
    closed = len(re.findall(r"\bendmodule\b", text))
    if opened == 0 or opened != closed or not text.rstrip().endswith("endmodule"):
        fail(f"{path} has {opened} module and {closed} endmodule lines and is cut short or not a netlist")
    instances = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        instances.append((match.group(2).lstrip("\\"), match.group(1)))
    return instances


def odb_instances(path):
    """(instance, master, class, area) of every instance in an OpenROAD database."""
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {path}")
    block = chip.getBlock()
    unit = block.getDbUnitsPerMicron()
    rows = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / (unit * unit)
        rows.append((inst.getName(), master.getName(), master.getType(), area))
    return rows


def judge(rows, pattern, limit, source, require_buffers=False):
    counted = [row for row in rows if row[2] in COUNTED_CLASSES]
    if not counted:
        fail(f"no standard cell found in {source}")
    total = sum(row[3] for row in counted)
    hold = [row for row in counted if re.search(pattern, row[0])]
    hold_area = sum(row[3] for row in hold)
    share = 100.0 * hold_area / total
    masters = {}
    for row in hold:
        masters[row[1]] = masters.get(row[1], 0) + 1
    skipped = len(rows) - len(counted)
    progress(f"{len(counted)} standard cells, {total:.2f} um2 (left out: {skipped} macros, taps, fill and decap)")
    progress(f"{len(hold)} hold buffers, {hold_area:.2f} um2")
    for master, count in sorted(masters.items(), key=lambda item: -item[1]):
        progress(f"  {master}: {count}")
    if not hold:
        progress(f"no instance matches the hold buffer pattern {pattern}")
        if require_buffers:
            fail(f"no hold buffer found in {source}; a level repaired for hold has some, "
                 f"so the resizer may name them otherwise now")
    verdict = "PASS" if share < limit else "FAIL"
    print(f"check_hold_area: {verdict}: hold buffers are {share:.2f}% of the cell area (limit {limit:g}%) in {source}")
    return share < limit


def main():
    parser = argparse.ArgumentParser(description="Hold buffer area as a share of the cell area of a level")
    parser.add_argument("--odb", help="OpenROAD database of the level")
    parser.add_argument("--netlist", help="netlist of the level, with --lef for the cell sizes")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' sizes (repeat)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    parser.add_argument("--hold-pattern", default=HOLD_NAME, help="regular expression for hold buffer instance names")
    parser.add_argument("--require-buffers", action="store_true",
                        help="fail when no hold buffer is found, as on a level that hold repair has run on")
    args = parser.parse_args()

    if bool(args.odb) == bool(args.netlist):
        fail("give either --odb or --netlist")

    # Read an OpenROAD database, inside OpenROAD if need be
    if args.odb:
        if not Path(args.odb).is_file():
            fail(f"file not found: {args.odb}")
        try:
            import odb
        except ImportError:
            openroad = shutil.which("openroad")
            if not openroad:
                fail("openroad not found on PATH, and this Python has no odb module")
            progress(f"reading {args.odb} in OpenROAD")
            command = [openroad, "-no_init", "-python", "-exit", str(Path(__file__).resolve())] + sys.argv[1:]
            sys.exit(subprocess.run(command).returncode)
        progress(f"reading {args.odb}")
        rows = odb_instances(args.odb)
        passed = judge(rows, args.hold_pattern, args.limit, args.odb, args.require_buffers)
    else:
        if not args.lef:
            fail("--netlist needs --lef with the cell sizes")
        progress(f"reading {len(args.lef)} LEF files and {args.netlist}")
        masters = lef_masters(args.lef)
        instances = netlist_instances(args.netlist)
        if not instances:
            fail(f"no cell instance found in {args.netlist}")
        unknown = sorted({master for _, master in instances if master not in masters})
        if unknown:
            fail(f"{len(unknown)} masters have no size in the LEF files, e.g. {', '.join(unknown[:5])}")
        rows = [(name, master, *masters[master]) for name, master in instances]
        passed = judge(rows, args.hold_pattern, args.limit, args.netlist, args.require_buffers)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
