#!/usr/bin/env python3
# Early and final block views, pin by pin

import argparse
import math
import re
import statistics
import sys

GROUP = re.compile(r"^([A-Za-z_]\w*)\s*\((.*)\)\s*\{$")
COMPLEX = re.compile(r"^([A-Za-z_]\w*)\s*\((.*)\)\s*;$")
SIMPLE = re.compile(r'^([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^";{}]*?)\s*;?$')
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}

PIN_ATTRIBUTES = {"direction", "capacitance", "rise_capacitance", "fall_capacitance", "max_transition",
                  "max_capacitance", "clock", "function"}
BUS_ATTRIBUTES = PIN_ATTRIBUTES | {"bus_type"}
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall",
          "rise_transition": "rise", "fall_transition": "fall"}
TABLE_ATTRIBUTES = {"index_1", "index_2", "values"}
CHECK_TYPES = {f"{check}_{edge}" for check in ("setup", "hold", "recovery", "removal")
               for edge in ("rising", "falling")}
EDGE_TYPES = {"rising_edge", "falling_edge"}
LATENCY_TYPES = {"min_clock_tree_path": "latency_min", "max_clock_tree_path": "latency_max"}

# Arcs that the allowance judges, in report order
JUDGED = ["setup", "hold", "recovery", "removal", "clock_to_out_min", "clock_to_out_max",
          "latency_min", "latency_max"]

# Side of the top's timing that a move can hurt, and the sign that hurts it
# A check that rises and a minimum clock-to-output that falls cost the top
# hold margin; a check or a maximum clock-to-output that rises costs setup.
SIDES = {"hold": {"hold": 1.0, "removal": 1.0, "clock_to_out_min": -1.0},
         "setup": {"setup": 1.0, "recovery": 1.0, "clock_to_out_max": 1.0}}
RISK_SIGNS = {arc: sign for arcs in SIDES.values() for arc, sign in arcs.items()}


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = []
        self.groups = []


def progress(message):
    print(f"compare_views: {message}", flush=True)


def strings(text, where):
    """Names or values of a group or complex attribute, quotes removed."""
    fields = []
    field = ""
    quoted = False
    for character in text:
        if character == '"':
            quoted = not quoted
        elif character == "," and not quoted:
            fields.append(field.strip())
            field = ""
        else:
            field += character
    if quoted:
        raise ViewError(f"{where}: quote not closed in '{text}'")
    fields.append(field.strip())
    return [] if fields == [""] else fields


def numbers(text, where):
    values = []
    for field in text.split(","):
        field = field.strip()
        if not NUMBER.match(field) or not math.isfinite(float(field)):
            raise ViewError(f"{where}: '{field}' is not a number")
        values.append(float(field))
    return values


def read_liberty(path):
    """The root group of a Liberty file; every line must be understood."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    if "/*" in text:
        raise ViewError(f"{path}: comment not closed")
    root = Group("file", [], 0)
    stack = [root]
    pending = ""
    start = 0
    for number, raw in enumerate(text.split("\n"), 1):
        # Join continued lines
        if not pending:
            start = number
        line = raw.strip()
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line = (pending + line).strip()
        pending = ""
        where = f"{path}:{start}"
        if not line:
            continue
        if line == "}" or line == "};":
            if len(stack) == 1:
                raise ViewError(f"{where}: '}}' closes no group")
            stack.pop()
            continue
        found = GROUP.match(line)
        if found:
            group = Group(found.group(1), strings(found.group(2), where), start)
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        found = COMPLEX.match(line) or SIMPLE.match(line)
        if found and "{" not in line and "}" not in line:
            stack[-1].attributes.append((found.group(1), found.group(2).strip(), start, bool(COMPLEX.match(line))))
            continue
        raise ViewError(f"{where}: line not understood: {line}")
    if pending:
        raise ViewError(f"{path}: file ends inside a continued line")
    if len(stack) > 1:
        raise ViewError(f"{path}: file ends inside {stack[-1].kind}({','.join(stack[-1].names)}) "
                        f"opened at line {stack[-1].line}; truncated?")
    return root


def simple(group, name, path, required=True):
    found = [value for key, value, _, is_complex in group.attributes if key == name and not is_complex]
    if len(found) > 1:
        raise ViewError(f"{path}:{group.line}: {group.kind} has {name} {len(found)} times")
    if not found:
        if required:
            raise ViewError(f"{path}:{group.line}: {group.kind}({','.join(group.names)}) has no {name}")
        return None
    return found[0].strip('"')


def read_table(group, path, templates, scale):
    """Index sizes and values (ps) of a table group."""
    indices = {}
    values = None
    for key, value, line, is_complex in group.attributes:
        where = f"{path}:{line}"
        if key not in TABLE_ATTRIBUTES or not is_complex:
            raise ViewError(f"{where}: '{key}' not understood inside {group.kind}")
        fields = strings(value, where)
        if key == "values":
            if values is not None:
                raise ViewError(f"{where}: second values in {group.kind}")
            values = [number * scale for field in fields for number in numbers(field, where)]
        else:
            if len(fields) != 1:
                raise ViewError(f"{where}: {key} holds {len(fields)} strings")
            indices[key] = tuple(numbers(fields[0], where))
    if group.groups:
        raise ViewError(f"{path}:{group.groups[0].line}: group {group.groups[0].kind} inside {group.kind}")
    if values is None:
        raise ViewError(f"{path}:{group.line}: {group.kind} has no values")
    if len(group.names) != 1:
        raise ViewError(f"{path}:{group.line}: {group.kind} names {len(group.names)} templates")
    template = group.names[0]
    if template != "scalar":
        if template not in templates:
            raise ViewError(f"{path}:{group.line}: template {template} is not defined")
        indices = {**templates[template], **indices}
    size = 1
    for index in indices.values():
        size *= len(index)
    if len(values) != size:
        raise ViewError(f"{path}:{group.line}: {group.kind} holds {len(values)} values, its index {size}")
    return {"indices": indices, "values": values, "line": group.line}


def read_timing(group, pin, path, templates, scale):
    for key, _, line, is_complex in group.attributes:
        if key not in TIMING_ATTRIBUTES or is_complex:
            raise ViewError(f"{path}:{line}: '{key}' not understood in a timing group of {pin}")
    related = simple(group, "related_pin", path, required=False) or ""
    timing_type = simple(group, "timing_type", path, required=False) or "combinational"
    sense = simple(group, "timing_sense", path, required=False) or ""
    tables = {}
    for table in group.groups:
        if table.kind not in TABLES:
            raise ViewError(f"{path}:{table.line}: group {table.kind} not understood in a timing group of {pin}")
        if table.kind in tables:
            raise ViewError(f"{path}:{table.line}: second {table.kind} in a timing group of {pin}")
        tables[table.kind] = read_table(table, path, templates, scale)
    if not tables:
        raise ViewError(f"{path}:{group.line}: timing group of {pin} holds no table")
    return (related, timing_type, sense), tables


def read_pin(group, path, templates, scale, bus_direction=None):
    if len(group.names) != 1:
        raise ViewError(f"{path}:{group.line}: pin group names {len(group.names)} pins")
    name = group.names[0]
    for key, _, line, is_complex in group.attributes:
        if key not in PIN_ATTRIBUTES or is_complex:
            raise ViewError(f"{path}:{line}: '{key}' not understood in pin {name}")
    direction = simple(group, "direction", path, required=bus_direction is None) or bus_direction
    arcs = {}
    for timing in group.groups:
        if timing.kind != "timing":
            raise ViewError(f"{path}:{timing.line}: group {timing.kind} not understood in pin {name}")
        key, tables = read_timing(timing, name, path, templates, scale)
        if key in arcs:
            raise ViewError(f"{path}:{timing.line}: pin {name} has a second {key[1]} arc from {key[0]}")
        arcs[key] = tables
    return name, {"direction": direction, "arcs": arcs, "line": group.line}


def read_view(path):
    """{'corner': ..., 'pins': {name: pin}} of a one-cell view."""
    root = read_liberty(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or root.attributes or len(root.groups) != 1:
        raise ViewError(f"{path}: expected one library group, found {len(libraries)}")
    library = libraries[0]
    unit = simple(library, "time_unit", path)
    if unit not in TIME_UNITS:
        raise ViewError(f"{path}: time unit {unit} not understood")
    scale = TIME_UNITS[unit]
    corner = tuple(simple(library, key, path, required=False)
                   for key in ("nom_process", "nom_voltage", "nom_temperature"))

    # Read the templates and the one cell
    templates = {}
    cells = []
    for group in library.groups:
        if group.kind == "lu_table_template":
            if len(group.names) != 1:
                raise ViewError(f"{path}:{group.line}: table template names {len(group.names)} templates")
            indices = {}
            for key, value, line, is_complex in group.attributes:
                if key.startswith("index_"):
                    indices[key] = tuple(numbers(strings(value, f"{path}:{line}")[0], f"{path}:{line}"))
            templates[group.names[0]] = indices
        elif group.kind == "cell":
            cells.append(group)
    if len(cells) != 1:
        raise ViewError(f"{path}: expected one cell, found {len(cells)}")
    cell = cells[0]

    # Collect the pins, also those inside buses
    pins = {}
    for group in cell.groups:
        members = [(group, None)]
        if group.kind == "bus":
            for key, _, line, is_complex in group.attributes:
                if key not in BUS_ATTRIBUTES or is_complex:
                    raise ViewError(f"{path}:{line}: '{key}' not understood in bus {group.names}")
            bus_direction = simple(group, "direction", path, required=False)
            members = [(member, bus_direction) for member in group.groups]
        elif group.kind != "pin":
            raise ViewError(f"{path}:{group.line}: group {group.kind} not understood in the cell")
        for member, bus_direction in members:
            if member.kind != "pin":
                raise ViewError(f"{path}:{member.line}: group {member.kind} not understood in a bus")
            name, pin = read_pin(member, path, templates, scale, bus_direction)
            if name in pins:
                raise ViewError(f"{path}:{member.line}: pin {name} is defined twice")
            pins[name] = pin
    if not pins:
        raise ViewError(f"{path}: the cell {','.join(cell.names)} has no pins")
    return {"cell": cell.names[0] if cell.names else "", "corner": corner, "pins": pins}


def pin_class(name):
    base = name.split("[")[0]
    return base.split("_")[0] if "_" in base else base


def arc_kind(timing_type, table):
    """Name of the compared quantity, or None for a table that is not judged."""
    if timing_type in CHECK_TYPES:
        if table.endswith("_constraint"):
            return timing_type.split("_")[0]
    elif timing_type in EDGE_TYPES or timing_type == "combinational":
        if table.startswith("cell_"):
            return "clock_to_out" if timing_type in EDGE_TYPES else "delay"
        return "slew"
    elif timing_type in LATENCY_TYPES:
        if table.startswith("cell_"):
            return LATENCY_TYPES[timing_type]
    return "unknown"


def compare(early, final, problems):
    """Rows (pin, class, direction, arc, edge, early, final, move, judged)."""
    rows = []
    if early["corner"] != final["corner"]:
        problems.append(f"the views are of different corners: {early['corner']} and {final['corner']}")
    for name in sorted(set(early["pins"]) - set(final["pins"])):
        problems.append(f"pin {name} is only in the early view")
    for name in sorted(set(final["pins"]) - set(early["pins"])):
        problems.append(f"pin {name} is only in the final view")
    for name in sorted(set(early["pins"]) & set(final["pins"])):
        before = early["pins"][name]
        after = final["pins"][name]
        if before["direction"] != after["direction"]:
            problems.append(f"pin {name} is {before['direction']} early and {after['direction']} final")
            continue
        for key in sorted(set(before["arcs"]) | set(after["arcs"])):
            label = f"{key[1]} arc of {name} from {key[0] or 'no pin'}"
            if key not in after["arcs"]:
                problems.append(f"{label} is only in the early view")
                continue
            if key not in before["arcs"]:
                problems.append(f"{label} is only in the final view")
                continue
            for table in sorted(set(before["arcs"][key]) | set(after["arcs"][key])):
                if table not in after["arcs"][key] or table not in before["arcs"][key]:
                    side = "early" if table in before["arcs"][key] else "final"
                    problems.append(f"{table} of the {label} is only in the {side} view")
                    continue
                first = before["arcs"][key][table]
                second = after["arcs"][key][table]
                if first["indices"] != second["indices"]:
                    problems.append(f"{table} of the {label} has another index in the final view")
                    continue
                kind = arc_kind(key[1], table)
                if kind == "unknown":
                    problems.append(f"{table} of the {label} is not a known arc (line {first['line']})")
                    continue
                rows += table_rows(name, before["direction"], kind, TABLES[table], first["values"],
                                   second["values"])
    return rows


def table_rows(name, direction, kind, edge, early_values, final_values):
    """Clock-to-output and delays by their minimum and maximum, checks by their largest move.

    The last field is the move toward the arc's risk side, for a check the
    largest over the table, or None for an arc with no side.
    """
    group = pin_class(name)
    if kind in ("clock_to_out", "delay"):
        rows = []
        for bound, pick in (("min", min), ("max", max)):
            arc = f"{kind}_{bound}"
            move = pick(final_values) - pick(early_values)
            risk = RISK_SIGNS[arc] * move + 0.0 if arc in RISK_SIGNS else None
            rows.append((name, group, direction, arc, edge, pick(early_values), pick(final_values), move,
                         kind == "clock_to_out", risk))
        return rows
    moves = [after - before for before, after in zip(early_values, final_values)]
    index = max(range(len(moves)), key=lambda position: abs(moves[position]))
    risk = max(RISK_SIGNS[kind] * move for move in moves) + 0.0 if kind in RISK_SIGNS else None
    return [(name, group, direction, kind, edge, early_values[index], final_values[index], moves[index],
             kind in JUDGED, risk)]


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, math.ceil(fraction * len(ordered)) - 1))]


def pin_moves(rows):
    """{(pin, arc): signed move of largest size over the edges}."""
    moves = {}
    for row in rows:
        name, arc, move = row[0], row[3], row[7]
        if abs(move) >= abs(moves.get((name, arc), 0.0)):
            moves[(name, arc)] = move
    return moves


def report(rows, allowance, worst_count):
    every = pin_moves(rows)
    judged = {key: move for key, move in every.items() if key[1] in JUDGED}
    arcs = [arc for arc in JUDGED if any(key[1] == arc for key in judged)]
    others = sorted({key[1] for key in every} - set(JUDGED))

    # Distribution of each arc over the pins
    # The median is the part common to every pin, such as a change of the
    # clock latency; the spread is what remains pin by pin.
    progress("move final - early in ps, per arc over the pins (larger of rise and fall)")
    print(f"  {'arc':18} {'pins':>5} {'median':>8} {'p50':>7} {'p90':>7} {'p99':>7} {'max':>7} "
          f"{'signed max':>11} {'spread':>7}")
    for arc in arcs + others:
        values = [move for key, move in every.items() if key[1] == arc]
        sizes = [abs(value) for value in values]
        median = statistics.median(values)
        spread = max(abs(value - median) for value in values)
        note = "" if arc in JUDGED else "  (not judged)"
        print(f"  {arc:18} {len(values):5d} {median:+8.2f} {percentile(sizes, 0.5):7.2f} "
              f"{percentile(sizes, 0.9):7.2f} {percentile(sizes, 0.99):7.2f} {max(sizes):7.2f} "
              f"{max(values, key=abs):+11.2f} {spread:7.2f}{note}")

    # Largest move of each class and arc
    progress("largest move per pin class in ps")
    classes = sorted({(row[1], row[2]) for row in rows if row[8]})
    print(f"  {'class':8} {'dir':6} {'pins':>5} " + " ".join(f"{arc:>16}" for arc in arcs))
    for group, direction in classes:
        names = {row[0] for row in rows if row[8] and row[1] == group and row[2] == direction}
        cells = []
        for arc in arcs:
            values = [move for key, move in judged.items() if key[1] == arc and key[0] in names]
            cells.append(f"{max(values, key=abs):+16.2f}" if values else f"{'-':>16}")
        print(f"  {group:8} {direction:6} {len(names):5d} " + " ".join(cells))

    # Worst pins
    worst = {}
    for (name, arc), move in judged.items():
        if name not in worst or abs(move) > abs(worst[name][1]):
            worst[name] = (arc, move)
    ranked = sorted(worst.items(), key=lambda item: (-abs(item[1][1]), item[0]))
    progress(f"worst {min(worst_count, len(ranked))} pins")
    for name, (arc, move) in ranked[:worst_count]:
        print(f"  {name:20} {arc:18} {move:+8.2f} ps")

    # Pins outside the allowance
    outside = [name for name, (_, move) in ranked if abs(move) > allowance]
    for name in outside:
        moved = sorted((key[1], move) for key, move in judged.items() if key[0] == name and abs(move) > allowance)
        details = ", ".join(f"{arc} {move:+.2f}" for arc, move in moved)
        print(f"OUTSIDE {name}: {details} ps against {allowance:g} ps")
    return len(worst), outside


def pin_risks(rows):
    """{(pin, arc): largest move toward the arc's risk side over the edges}."""
    risks = {}
    for row in rows:
        name, arc, risk = row[0], row[3], row[9]
        if risk is not None and ((name, arc) not in risks or risk > risks[(name, arc)]):
            risks[(name, arc)] = risk
    return risks


def report_sides(rows, allowances, worst_count):
    """Moves by the side of the top's timing they hurt; pins over a side's allowance."""
    risks = pin_risks(rows)
    outside = []

    # Distribution of each arc toward its risk side
    # A positive value costs the top margin; the most negative value is the
    # largest move to the safe side.
    progress("move toward the top's risk in ps, per side and arc over the pins (positive costs margin)")
    print(f"  {'side':6} {'arc':18} {'pins':>5} {'p50':>8} {'p99':>8} {'max':>8} {'safest':>8}")
    for side, arcs in SIDES.items():
        for arc in arcs:
            values = [risk for key, risk in risks.items() if key[1] == arc]
            if values:
                print(f"  {side:6} {arc:18} {len(values):5d} {percentile(values, 0.5):+8.2f} "
                      f"{percentile(values, 0.99):+8.2f} {max(values):+8.2f} {min(values):+8.2f}")

    # Worst pins of each side
    for side, arcs in SIDES.items():
        worst = {}
        for (name, arc), risk in risks.items():
            if arc in arcs and (name not in worst or risk > worst[name][1]):
                worst[name] = (arc, risk)
        if not worst:
            continue
        ranked = sorted(worst.items(), key=lambda item: (-item[1][1], item[0]))
        progress(f"{side} side: worst {min(worst_count, len(ranked))} pins")
        for name, (arc, risk) in ranked[:worst_count]:
            print(f"  {name:20} {arc:18} {risk:+8.2f} ps")
        name, (arc, risk) = ranked[0]
        progress(f"{side} side: largest move toward risk {risk:+.2f} ps ({name} {arc})")
        allowance = allowances.get(side)
        if allowance is None:
            continue
        for name, (arc, risk) in ranked:
            if risk > allowance:
                print(f"OUTSIDE {side} side: {name} {arc} {risk:+.2f} ps against {allowance:g} ps")
                outside.append(name)
    return outside


def write_table(path, rows):
    with open(path, "w") as handle:
        handle.write("pin\tclass\tdirection\tarc\tedge\tearly_ps\tfinal_ps\tmove_ps\tjudged\n")
        for name, group, direction, arc, edge, before, after, move, judged, _ in rows:
            handle.write(f"{name}\t{group}\t{direction}\t{arc}\t{edge}\t{before:.5f}\t{after:.5f}\t{move:+.5f}\t"
                         f"{'yes' if judged else 'no'}\n")


def main():
    parser = argparse.ArgumentParser(description="Compare two views of one corner pin by pin")
    parser.add_argument("--early", required=True, help="early view (Liberty)")
    parser.add_argument("--final", required=True, help="final view of the same corner (Liberty)")
    parser.add_argument("--allowance", type=float, required=True, help="largest move of a pin's arc in ps")
    parser.add_argument("--table", help="write every compared arc to this TSV file")
    parser.add_argument("--worst", type=int, default=10, help="number of worst pins to list")
    parser.add_argument("--hold-allowance", type=float,
                        help="largest move toward the top's hold risk in ps (rising hold or removal, "
                             "falling minimum clock-to-output)")
    parser.add_argument("--setup-allowance", type=float,
                        help="largest move toward the top's setup risk in ps (rising setup or recovery, "
                             "rising maximum clock-to-output)")
    parser.add_argument("--fail-outside", action="store_true",
                        help="exit 1 on a pin outside the allowance or a side's allowance")
    args = parser.parse_args()

    # Read both views
    views = {}
    for side, path in (("early", args.early), ("final", args.final)):
        try:
            views[side] = read_view(path)
        except ViewError as error:
            progress(f"FAIL: {error}")
            return 1
        pins = views[side]["pins"]
        arcs = sum(len(pin["arcs"]) for pin in pins.values())
        progress(f"{side} view {path}: {len(pins)} pins, {arcs} timing arcs")

    # Compare them
    problems = []
    rows = compare(views["early"], views["final"], problems)
    for problem in problems:
        progress(f"MISMATCH: {problem}")
    if problems:
        progress(f"FAIL: {len(problems)} differences in pins or arcs")
        return 1
    if not any(row[8] for row in rows):
        progress("FAIL: no arc to compare")
        return 1
    if args.table:
        write_table(args.table, rows)
        progress(f"wrote {len(rows)} rows to {args.table}")
    pins, outside = report(rows, args.allowance, args.worst)
    summary = f"{pins} pins compared, {len(outside)} outside the allowance of {args.allowance:g} ps"
    allowances = {side: value for side, value in (("hold", args.hold_allowance), ("setup", args.setup_allowance))
                  if value is not None}
    beyond = report_sides(rows, allowances, args.worst)
    for side, value in allowances.items():
        summary += f", {side} side {value:g} ps"
    if allowances:
        summary += f" ({len(set(beyond))} pins outside a side's allowance)"
        outside = sorted(set(outside) | set(beyond))
    if outside and args.fail_outside:
        progress(f"FAIL: {summary}")
        return 1
    progress(f"PASS: {summary}" if not outside else f"REPORTED: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
