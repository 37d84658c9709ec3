#!/usr/bin/env python3
# Layer RC fit from routed nets

import argparse
import math
import re
import sys

import numpy

STACK = re.compile(r"^# stack:(.*)$")
LAYER = re.compile(r"^([^()]+)(?:\(([^)]*)\))?$")
NET_KINDS = {"signal", "clock"}


def progress(message):
    print(f"[fit_layer_rc] {message}", flush=True)


def fail(message):
    print(f"fit_layer_rc: FAIL: {message}", flush=True)
    sys.exit(1)


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line_number}: cannot read {text.strip()!r} as a number")
    if not math.isfinite(value) or value < 0:
        fail(f"{path}:{line_number}: {text.strip()} is not a length, resistance or capacitance")
    return value


def read_nets(path):
    layers = None
    nets = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            found = STACK.match(line)
            if found:
                if layers is not None:
                    fail(f"{path}:{line_number}: a second '# stack:' line")
                layers = []
                for entry in found.group(1).split():
                    layer = LAYER.match(entry)
                    if not layer:
                        fail(f"{path}:{line_number}: cannot read the layer {entry!r}")
                    name, kind = layer.groups()
                    layers.append((name, "routing" if kind == "routing" else "via" if kind else "other"))
                if not layers:
                    fail(f"{path}:{line_number}: the stack names no layer")
                continue
            if line.startswith("#"):
                continue
            if layers is None:
                fail(f"{path}:{line_number}: net before the '# stack:' line")
            fields = line.split(",")
            if len(fields) != 6 + len(layers):
                fail(f"{path}:{line_number}: {len(fields)} fields, expected {6 + len(layers)}")
            name, kind = fields[0].strip(), fields[1].strip()
            if kind not in NET_KINDS:
                fail(f"{path}:{line_number}: net type {kind!r}, not {' or '.join(sorted(NET_KINDS))}")
            values = [number(field, path, line_number) for field in fields[2:]]

            # Take ohm and farad to the flow's kohm and fF
            estimate_res, extracted_res = values[0] / 1e3, values[2] / 1e3
            estimate_cap, extracted_cap = values[1] * 1e15, values[3] * 1e15
            nets.append((name, kind, estimate_res, estimate_cap, extracted_res, extracted_cap, values[4:]))
    if layers is None:
        fail(f"{path} has no '# stack:' line")
    if not nets:
        fail(f"{path} has no nets")
    return layers, nets


def fit(rows, targets, names):
    matrix = numpy.array(rows)
    vector = numpy.array(targets)
    values, _, rank, _ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    if rank < len(names):
        fail(f"the fit is underdetermined (rank {rank} of {len(names)}): {' '.join(names)}")
    negative = [name for name, value in zip(names, values) if value <= 0]
    if negative:
        fail(f"non-positive fitted value on {' '.join(negative)}")
    residual = matrix @ values - vector
    spread = numpy.sqrt(numpy.mean(residual ** 2)) / numpy.mean(vector)
    return dict(zip(names, values)), spread


def main():
    parser = argparse.ArgumentParser(description="Fit layer resistance and capacitance to extracted nets")
    parser.add_argument("csv", help="net table of the flow's write_net_rc, with routed layer lengths")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"],
                        help="routing layers to fit")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net taken (um)")
    args = parser.parse_args()

    layers, nets = read_nets(args.csv)
    names = [name for name, _ in layers]
    missing = [layer for layer in args.layers if layer not in names]
    if missing:
        fail(f"layers not in the stack: {' '.join(missing)}")
    routing = [names.index(layer) for layer in args.layers]
    vias = [index for index, (_, kind) in enumerate(layers) if kind == "via"]
    progress(f"{len(nets)} nets, stack {' '.join(names)}")

    # Take signal nets routed only on the fitted layers
    others = [index for index, (_, kind) in enumerate(layers) if kind == "routing" and index not in routing]
    taken = [net for net in nets if net[1] == "signal"
             and sum(net[6][index] for index in routing) >= args.min_length
             and all(net[6][index] == 0 for index in others) and net[5] > 0]
    progress(f"{len(taken)} signal nets of at least {args.min_length} um on {' '.join(args.layers)} only")
    if len(taken) < 100:
        fail(f"only {len(taken)} nets to fit")

    # Fit capacitance per um and resistance per um and per via
    capacitance, cap_spread = fit([[net[6][index] for index in routing] for net in taken],
                                  [net[5] for net in taken], args.layers)
    used_vias = [index for index in vias if any(net[6][index] for net in taken)]
    resistance, res_spread = fit([[net[6][index] for index in routing + used_vias] for net in taken],
                                 [net[4] for net in taken], args.layers + [names[index] for index in used_vias])
    progress(f"capacitance fit: rms residual {100 * cap_spread:.1f}% of the mean net")
    progress(f"resistance fit: rms residual {100 * res_spread:.1f}% of the mean net")

    # Compare the flow's estimate with extraction, before the fit
    estimate_cap = sum(net[3] for net in taken)
    extracted_cap = sum(net[5] for net in taken)
    estimate_res = sum(net[2] for net in taken)
    extracted_res = sum(net[4] for net in taken)
    progress(f"estimate over extraction on these nets: capacitance {estimate_cap / extracted_cap:.3f}, "
             f"resistance {estimate_res / extracted_res:.3f}")

    # Print the layer values in the flow's units (kohm and pF per um)
    for layer in args.layers:
        print(f"set_layer_rc -layer {layer} -resistance {resistance[layer]:.5e} -capacitance {capacitance[layer]:.5e}")
    for index in used_vias:
        print(f"set_layer_rc -via {names[index]} -resistance {resistance[names[index]]:.5e}")


if __name__ == "__main__":
    main()
