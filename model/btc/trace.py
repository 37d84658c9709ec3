# Codeword trace printer

import argparse
import sys
from pathlib import Path

import numpy as np

from . import hexfile
from .block import decode_block
from .siso import PATTERNS, decode_codewords
from .tables import TableSet


def print_trace(result, n=0):
    trace = result.codeword(n)
    z = np.array(trace["z"])
    print("r        " + " ".join(f"{v:3d}" for v in trace["r"]))
    print(f"least reliable q0..q3: {trace['least_reliable']}")
    for p in range(PATTERNS):
        candidate = trace["candidates"][p]
        if candidate is None:
            print(f"pattern {p:2d}: no candidate")
            continue
        flipped = np.nonzero(np.array(candidate) != z)[0].tolist()
        print(f"pattern {p:2d}: metric {trace['metrics'][p]:3d}, differs from z at {flipped}")
    if trace["decision_pattern"] is None:
        print("no candidate: d = z, w = 0")
    else:
        print(f"decision: pattern {trace['decision_pattern']}, metric {trace['decision_metric']}")
    print("d        " + " ".join(f"{v:3d}" for v in trace["decision"]))
    print("C        " + " ".join("  -" if v is None else f"{v:3d}" for v in trace["competitor"]))
    print("w        " + " ".join(f"{v:3d}" for v in trace["w"]))
    print("E'       " + " ".join(f"{v:3d}" for v in trace["extrinsic"]))


def siso(cases, index):
    inputs = hexfile.read_values(cases / "siso" / "in.hex")
    params = hexfile.read_values(cases / "siso" / "param.hex")
    r = hexfile.unpack_fields(inputs[index], 5, 64)
    code = (params[index] >> 16) & 1
    alpha = (params[index] >> 8) & 0xFF
    beta = params[index] & 0x7F
    print(f"SISO codeword {index}: code {code}, alpha {alpha}, beta {beta}")
    print_trace(decode_codewords(r, code, alpha, beta))


def engine(cases, block, half, codeword):
    meta = hexfile.read_values(cases / "engine" / "meta.hex")
    entries = hexfile.read_values(cases / "engine" / "tables.hex")[33 * block:33 * block + 33]
    beats = hexfile.read_values(cases / "engine" / "blocks.hex")[128 * block:128 * block + 128]
    level = meta[block] & 1
    channel = np.zeros((64, 64), dtype=np.int64)
    for beat, value in enumerate(beats):
        word, part = divmod(beat, 2)
        group, column = divmod(word, 8)
        for lane, sample in enumerate(hexfile.unpack_fields(value, 4, 32), start=32 * part):
            channel[8 * group + lane // 8, 8 * column + lane % 8] = sample
    alpha, beta, code = TableSet.from_bytes(entries).level(level)
    result = decode_block(channel, alpha, beta, code, keep_halves=True)
    kind = "column" if half % 2 else "row"
    print(f"engine block {block}: level {level + 1}, code {code}, half-iteration {half}, {kind} {codeword}, "
          f"alpha {alpha[half]}, beta {beta[half]}")
    print_trace(result.halves[half], codeword)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.btc.trace",
                                     description="Print the intermediate values of one codeword of the vectors.")
    parser.add_argument("--cases", default="tests/cases", help="vector folder (default tests/cases)")
    commands = parser.add_subparsers(dest="command", required=True)
    siso_command = commands.add_parser("siso", help="one codeword of the SISO vectors")
    siso_command.add_argument("index", type=int)
    engine_command = commands.add_parser("engine", help="one codeword of an engine block")
    engine_command.add_argument("block", type=int)
    engine_command.add_argument("half", type=int, choices=range(8))
    engine_command.add_argument("codeword", type=int, choices=range(64))
    options = parser.parse_args(argv)

    cases = Path(options.cases)
    if options.command == "siso":
        siso(cases, options.index)
    else:
        engine(cases, options.block, options.half, options.codeword)
    return 0


if __name__ == "__main__":
    sys.exit(main())
