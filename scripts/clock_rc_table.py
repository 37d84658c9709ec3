#!/usr/bin/env python3
# Clock estimate against extraction

import argparse
import csv
import math
import statistics
import sys

import numpy

NET_COLUMNS = ["net", "ndr", "fanout", "leaf_h", "leaf_v", "nonleaf_h", "nonleaf_v", "placement",
               "grt_before", "extracted", "extracted_res"]
PATH_STATES = ["before", "after", "extracted"]
CLASSES = ["leaf", "nonleaf"]

# A net shorter than this in its placement tree has no wire to fit (um)
SHORTEST_TREE = 1.0


def progress(message):
    print(f"[clock_rc_table] {message}", flush=True)


def fail(message):
    print(f"clock_rc_table: FAIL: {message}", flush=True)
    sys.exit(1)


def number(text, path, line_number, column):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line_number}: {column} {text.strip()!r} is not a number")
    if not math.isfinite(value):
        fail(f"{path}:{line_number}: {column} is {text.strip()}")
    return value


def read_table(path, required, key):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        lines = [(number, line) for number, line in enumerate(handle, 1) if not line.startswith("#")]
        reader = csv.reader(line for _, line in lines)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        missing = [column for column in required if column not in header]
        if missing:
            fail(f"{path} has no column {' '.join(missing)}")
        rows = {}
        for (line_number, _), fields in zip(lines[1:], reader):
            if not fields:
                continue
            if len(fields) != len(header):
                fail(f"{path}:{line_number}: {len(fields)} fields, expected {len(header)}")
            row = {key: fields[header.index(key)]}
            for column, text in zip(header, fields):
                if column != key:
                    row[column] = number(text, path, line_number, column)
            if row[key] in rows:
                fail(f"{path}:{line_number}: {row[key]} appears twice")
            rows[row[key]] = row
    if not rows:
        fail(f"{path} has no rows")
    return header, rows


def read_nets(path):
    header, nets = read_table(path, NET_COLUMNS, "net")
    layers = [column[len("global_"):] for column in header if column.startswith("global_")]
    if not layers or any(f"routed_{layer}" not in header for layer in layers):
        fail(f"{path} has no pair of global and routed lengths per layer")
    for layer in layers:
        if layer.partition(":")[2] not in ("H", "V", "cut"):
            fail(f"{path}: layer {layer} is not marked H, V or cut")
    for name, net in nets.items():
        for column in NET_COLUMNS[1:]:
            if net[column] < 0:
                fail(f"{path}: {name} has a negative {column}")
        leaf = net["leaf_h"] + net["leaf_v"]
        nonleaf = net["nonleaf_h"] + net["nonleaf_v"]
        if max(leaf, nonleaf) < SHORTEST_TREE:
            net["class"] = None
        else:
            net["class"] = "leaf" if leaf > nonleaf else "nonleaf"
    if all(net["extracted"] == 0 for net in nets.values()):
        fail(f"{path}: no clock net has extracted capacitance")
    if all(sum(net[f"routed_{layer}"] for layer in wires(layers)) == 0 for net in nets.values()):
        fail(f"{path}: no clock net has a routed wire")
    return layers, nets


def wires(layers):
    return [layer for layer in layers if not layer.endswith(":cut")]


def fit_layer_resistance(nets, layers):
    """Resistance per um of each routed layer and per via of each cut layer, in ohm."""
    totals = {layer: sum(net[f"routed_{layer}"] for net in nets) for layer in layers}
    length = sum(totals[layer] for layer in wires(layers))
    vias = sum(totals[layer] for layer in layers if layer.endswith(":cut"))
    share = lambda layer: totals[layer] / (vias if layer.endswith(":cut") else length)
    used = [layer for layer in layers if totals[layer] > 0 and share(layer) >= 0.005]
    matrix = numpy.array([[net[f"routed_{layer}"] for layer in used] for net in nets])
    vector = numpy.array([net["extracted_res"] for net in nets])
    values, _, rank, _ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    if rank < len(used):
        fail(f"the layer resistance fit is underdetermined (rank {rank} of {len(used)})")
    negative = [layer for layer, value in zip(used, values) if value <= 0]
    if negative:
        fail(f"the layer resistance fit gives a non-positive value on {' '.join(negative)}")
    residual = matrix @ values - vector
    spread = numpy.sqrt(numpy.mean(residual ** 2)) / numpy.mean(vector)
    return dict(zip(used, values)), spread


def tree_resistance(nets, layers, per_layer, direction):
    """Mean resistance per um over the layers of one direction that the global routes use."""
    tree = [layer for layer in wires(layers) if layer.endswith(f":{direction}")
            and sum(net[f"global_{layer}"] for net in nets) > 0]
    routed = {layer: sum(net[f"routed_{layer}"] for net in nets) for layer in tree}
    if not tree or sum(routed.values()) == 0:
        fail(f"no routed {direction} layer in the global routes of these nets")
    missing = [layer for layer in tree if routed[layer] > 0 and layer not in per_layer]
    if missing:
        fail(f"no fitted resistance on {' '.join(missing)}")
    return sum(per_layer.get(layer, 0) * routed[layer] for layer in tree) / sum(routed.values()), tree


def fit_class(nets, name, target):
    matrix = numpy.array([[net[f"{name}_h"], net[f"{name}_v"]] for net in nets])
    vector = numpy.array([net[target] for net in nets])
    values, _, rank, _ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    if rank < 2:
        fail(f"the {name} nets' fit of {target} is underdetermined (rank {rank} of 2)")
    if min(values) <= 0:
        fail(f"the {name} nets' fit of {target} gives a non-positive value ({values[0]:.4g}, {values[1]:.4g})")
    residual = matrix @ values - vector
    spread = numpy.sqrt(numpy.mean(residual ** 2)) / numpy.mean(vector)
    return values, spread


def fit(args):
    layers, nets = read_nets(args.nets)

    # Fit each layer's resistance to the routed clock wires
    # The wires of every class have the layer's own width.
    routed = [net for net in nets.values() if net["class"] and net["extracted_res"] > 0]
    per_layer, res_spread = fit_layer_resistance(routed, layers)
    progress("resistance per layer: " + ", ".join(
        f"{layer.partition(':')[0]} {value:.2f} ohm{'' if layer.endswith(':cut') else '/um'}"
        for layer, value in per_layer.items()) + f", rms residual {100 * res_spread:.1f}%")

    # Fit each class's capacitance to its placement trees
    values = {}
    for name in CLASSES:
        taken = [net for net in nets.values() if net["class"] == name]
        progress(f"{len(taken)} {name} clock nets")
        if len(taken) < args.min_nets:
            fail(f"only {len(taken)} {name} clock nets, at least {args.min_nets} needed")
        (cap_h, cap_v), cap_spread = fit_class(taken, name, "extracted")
        res_h, layers_h = tree_resistance(taken, layers, per_layer, "H")
        res_v, layers_v = tree_resistance(taken, layers, per_layer, "V")
        progress(f"{name}: capacitance {cap_h:.4f} / {cap_v:.4f} fF/um (H / V), rms residual "
                 f"{100 * cap_spread:.1f}%; resistance {res_h:.2f} / {res_v:.2f} ohm/um over "
                 f"{' '.join(layer.partition(':')[0] for layer in layers_h + layers_v)}")
        values[name] = (len(taken), res_h / 1e3, cap_h, res_v / 1e3, cap_v)

    # Write the values in the flow's units (kohm and fF per um)
    lines = ["# Top clock wire values",
             f"# Generated by scripts/clock_rc_table.py fit from {args.source}:",
             f"# capacitance of {values['leaf'][0]} leaf and {values['nonleaf'][0]} non-leaf clock nets fitted "
             "to their placement trees,",
             "# resistance of each routed layer weighted by the clock wires on it",
             "set ::btc_clock_wire_rc {"]
    for name in CLASSES:
        _, res_h, cap_h, res_v, cap_v = values[name]
        lines.append(f"  {name} {{h_res {res_h:.5e} h_cap {cap_h:.5e} v_res {res_v:.5e} v_cap {cap_v:.5e}}}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress(f"wrote {args.out}")


def quantiles(values):
    ordered = sorted(values)
    pick = lambda share: ordered[min(len(ordered) - 1, int(share * len(ordered)))]
    return pick(0.1), statistics.median(ordered), pick(0.9)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def fit_layer_capacitance(nets, layers):
    """Extracted capacitance per routed um of the layers that carry most of the wire, or None."""
    totals = {layer: sum(net[f"routed_{layer}"] for net in nets) for layer in wires(layers)}
    length = sum(totals.values())
    used = [layer for layer, total in totals.items() if length > 0 and total >= 0.02 * length]
    if not used:
        return None, None
    matrix = numpy.array([[net[f"routed_{layer}"] for layer in used] for net in nets])
    vector = numpy.array([net["extracted"] for net in nets])
    values, _, rank, _ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    if rank < len(used) or min(values) <= 0:
        return None, None
    residual = matrix @ values - vector
    return dict(zip(used, values)), numpy.sqrt(numpy.mean(residual ** 2)) / numpy.mean(vector)


def table(args):
    layers, nets = read_nets(args.nets)
    _, platform = read_table(args.layers, ["layer", "resistance", "capacitance"], "layer")
    missing = [layer for layer in wires(layers) if layer not in platform]
    if missing:
        fail(f"{args.layers} has no value for {' '.join(missing)}")
    _, nets_after = read_table(args.nets, NET_COLUMNS + ["grt_after"], "net")
    _, paths = read_table(args.paths_file, [f"{kind}_{state}" for kind in ("slack", "clock", "data")
                                       for state in PATH_STATES], "endpoint")
    if len(paths) < args.paths:
        fail(f"{args.paths} setup paths asked for, {len(paths)} in {args.paths_file}")
    for name in nets:
        nets[name]["grt_after"] = nets_after[name]["grt_after"]
    lines = []

    # Clock nets by class
    rows = []
    for name in CLASSES + [None]:
        taken = [net for net in nets.values() if net["class"] == name]
        if not taken:
            continue
        extracted = sum(net["extracted"] for net in taken)
        cells = [{"leaf": "leaf", "nonleaf": "non-leaf", None: "no placement tree"}[name], len(taken),
                 sum(net["ndr"] > 0 for net in taken)]
        for column in ("placement", "grt_before", "grt_after", "extracted"):
            total = sum(net[column] for net in taken)
            ratio = f" ({total / extracted:.2f})" if extracted > 0 else ""
            cells.append(f"{total:.1f}{ratio}")
        rows.append(cells)
    lines.append("Clock net wire capacitance in fF, and its ratio to extraction")
    lines.append("")
    lines += rst_table(["nets", "count", "with NDR", "placement", "global route, before",
                        "global route, after", "extracted"], rows)
    lines.append("")

    # The global-route estimate split into its routes and its pin wires
    rows = []
    for name in CLASSES:
        taken = [net for net in nets.values() if net["class"] == name]
        estimate = sum(net["grt_before"] for net in taken)
        routes = sum(platform[layer]["capacitance"] * net[f"global_{layer}"] for net in taken
                     for layer in wires(layers))
        rows.append([{"leaf": "leaf", "nonleaf": "non-leaf"}[name], f"{estimate:.1f}", f"{routes:.1f}",
                     f"{estimate - routes:.1f}", f"{sum(net['extracted'] for net in taken):.1f}"])
    lines.append("Global-route estimate before the change in fF: wire along the routes at the layer values, "
                 "and the rest (pin to gcell centre)")
    lines.append("")
    lines += rst_table(["nets", "estimate", "along the routes", "rest", "extracted"], rows)
    lines.append("")

    # Layer lengths and capacitance by class
    per_class = {}
    for name in CLASSES:
        taken = [net for net in nets.values() if net["class"] == name]
        per_class[name] = (taken, *fit_layer_capacitance(taken, layers))
    rows = []
    for layer in wires(layers):
        cells = [layer.partition(":")[0], f"{platform[layer]['capacitance']:.3f}"]
        used = False
        for name in CLASSES:
            taken, values, _ = per_class[name]
            global_length = sum(net[f"global_{layer}"] for net in taken)
            routed_length = sum(net[f"routed_{layer}"] for net in taken)
            used = used or global_length > 0 or routed_length > 0
            fitted = f"{values[layer]:.3f}" if values and layer in values else "-"
            cells += [f"{global_length:.0f}", f"{routed_length:.0f}", fitted]
        if used:
            rows.append(cells)
    lines.append("Clock wire by layer: length in um along the global and the detailed routes, and extracted "
                 "capacitance per routed um in fF, fitted over the nets of each kind")
    lines.append("")
    lines += rst_table(["layer", "layer value", "leaf, global", "leaf, routed", "leaf, extracted",
                        "non-leaf, global", "non-leaf, routed", "non-leaf, extracted"], rows)
    for name in CLASSES:
        _, values, spread = per_class[name]
        if values is None:
            lines.append(f"The {name} nets' capacitance per layer could not be fitted.")
        else:
            lines.append(f"The {name} nets' fit leaves an rms residual of {100 * spread:.1f}% of the mean net.")
    lines.append("")

    # Setup paths
    ordered = sorted(paths.values(), key=lambda path: path["slack_before"])
    rows = [[path["endpoint"]] + [f"{path[f'{kind}_{state}']:.1f}" for kind in ("slack", "clock")
                                  for state in PATH_STATES] for path in ordered]
    lines.append("Setup endpoints: slack and capture clock delay in ps, estimate before and after "
                 "the change and extracted")
    lines.append("")
    lines += rst_table(["endpoint", "slack, before", "slack, after", "slack, extracted",
                        "clock, before", "clock, after", "clock, extracted"], rows)
    lines.append("")

    # Estimate less extraction over the paths
    rows = []
    for kind, label in (("slack", "slack"), ("clock", "capture clock"), ("data", "data arrival")):
        for state in ("before", "after"):
            low, middle, high = quantiles([path[f"{kind}_{state}"] - path[f"{kind}_extracted"]
                                           for path in paths.values()])
            rows.append([f"{label}, {state}", f"{low:.1f}", f"{middle:.1f}", f"{high:.1f}"])
    lines.append(f"Estimate less extraction over the {len(paths)} endpoints, ps")
    lines.append("")
    lines += rst_table(["figure", "p10", "median", "p90"], rows)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    progress(f"{len(nets)} clock nets, {len(paths)} setup endpoints: PASS")


def main():
    parser = argparse.ArgumentParser(description="Fit clock wire values and compare the estimate with extraction")
    commands = parser.add_subparsers(dest="command", required=True)
    fitting = commands.add_parser("fit", help="fit the clock wire values to the extracted clock nets")
    fitting.add_argument("nets", help="clock net table of scripts/clock_rc_table.tcl")
    fitting.add_argument("--out", required=True, help="settings file to write")
    fitting.add_argument("--source", required=True, help="database named in the settings file")
    fitting.add_argument("--min-nets", type=int, default=20, help="fewest nets of a class to fit")
    tables = commands.add_parser("table", help="write the tables of estimate against extraction")
    tables.add_argument("nets", help="clock net table with the estimate after the change")
    tables.add_argument("paths_file", metavar="paths", help="setup endpoint table")
    tables.add_argument("--paths", type=int, required=True, help="number of endpoints asked for")
    tables.add_argument("--layers", required=True, help="layer values of the estimate before the change")
    tables.add_argument("--out", help="file for the tables")
    args = parser.parse_args()
    if args.command == "fit":
        fit(args)
    else:
        table(args)


if __name__ == "__main__":
    main()
