# Product block decoder

from dataclasses import dataclass, field

import numpy as np

from .siso import R_LIMIT, decode_codewords

SIZE = 64
HALF_ITERATIONS = 8


@dataclass
class BlockResult:
    decisions: np.ndarray
    extrinsic: list = field(default_factory=list)
    halves: list = field(default_factory=list)


def decode_block(channel, alpha, beta, code_selection, keep_halves=False):
    """Decode one 64 x 64 block of channel values R(i,j) (-8..7).

    extrinsic[h] is E' of half-iteration h as a 64 x 64 array indexed
    (row, column); halves[h] keeps the codeword results of half-iteration h,
    codeword n being row n of a row pass or column n of a column pass.
    """
    channel = np.asarray(channel, dtype=np.int64)
    if channel.shape != (SIZE, SIZE) or channel.min() < -8 or channel.max() > 7:
        raise ValueError("channel values must be 64 x 64 within -8..7")
    result = BlockResult(decisions=None)
    extrinsic = np.zeros((SIZE, SIZE), dtype=np.int64)

    for half in range(HALF_ITERATIONS):
        # rows on even half-iterations, columns on odd ones
        column_pass = half % 2 == 1
        r = np.clip(channel + extrinsic, -R_LIMIT, R_LIMIT)
        if column_pass:
            r = r.T
        decoded = decode_codewords(r, code_selection, alpha[half], beta[half])
        if keep_halves:
            result.halves.append(decoded)

        # write back in (row, column) order
        new_extrinsic = decoded.extrinsic
        decisions = decoded.decision
        if column_pass:
            new_extrinsic = new_extrinsic.T
            decisions = decisions.T
        extrinsic = np.array(new_extrinsic, dtype=np.int64)
        result.extrinsic.append(extrinsic)

    result.decisions = np.array(decisions, dtype=np.uint8)
    return result
