# Soft-in soft-out codeword decoder

from dataclasses import dataclass

import numpy as np

from .bch import LENGTH, code_for_selection

PATTERNS = 16
LEAST_RELIABLE = 4
NO_METRIC = 1 << 12
R_LIMIT = 15
E_LIMIT = 7

# flip mask of each test pattern over q0..q3
PATTERN_BITS = np.array([[(p >> i) & 1 for i in range(LEAST_RELIABLE)] for p in range(PATTERNS)],
                        dtype=np.uint8)


def scale_extrinsic(w, alpha):
    """E' = clamp(floor((alpha * w + 64) / 128), -7, 7)."""
    product = np.asarray(w, dtype=np.int64) * int(alpha) + 64
    return np.clip(product >> 7, -E_LIMIT, E_LIMIT)


@dataclass
class SisoResult:
    """Every intermediate of a batch of codewords, first axis the codeword."""

    r: np.ndarray
    z: np.ndarray
    reliability: np.ndarray
    least_reliable: np.ndarray
    syndrome: np.ndarray
    pattern_syndrome: np.ndarray
    candidate_valid: np.ndarray
    candidates: np.ndarray
    metrics: np.ndarray
    any_candidate: np.ndarray
    decision_pattern: np.ndarray
    decision_metric: np.ndarray
    decision: np.ndarray
    competitor_valid: np.ndarray
    competitor: np.ndarray
    w: np.ndarray
    extrinsic: np.ndarray

    def codeword(self, n):
        """Trace of codeword n as plain Python values."""
        valid = self.candidate_valid[n]
        return {
            "r": self.r[n].tolist(),
            "z": self.z[n].tolist(),
            "least_reliable": self.least_reliable[n].tolist(),
            "candidates": [self.candidates[n, p].tolist() if valid[p] else None for p in range(PATTERNS)],
            "metrics": [int(self.metrics[n, p]) if valid[p] else None for p in range(PATTERNS)],
            "decision_pattern": int(self.decision_pattern[n]) if self.any_candidate[n] else None,
            "decision_metric": int(self.decision_metric[n]) if self.any_candidate[n] else None,
            "decision": self.decision[n].tolist(),
            "competitor": [int(c) if v else None for c, v in zip(self.competitor[n], self.competitor_valid[n])],
            "w": self.w[n].tolist(),
            "extrinsic": self.extrinsic[n].tolist(),
        }


def decode_codewords(r, code_selection, alpha, beta):
    """Decode a batch of codewords r (N x 64, each -15..15) with one parameter set."""
    r = np.asarray(r, dtype=np.int64)
    if r.ndim == 1:
        r = r[None, :]
    if r.shape[1] != LENGTH or r.min(initial=0) < -R_LIMIT or r.max(initial=0) > R_LIMIT:
        raise ValueError("r must be N x 64 values within -15..15")
    code = code_for_selection(code_selection)
    count = r.shape[0]
    rows = np.arange(count)

    # input
    z = (r < 0).astype(np.uint8)
    reliability = np.abs(r)

    # least reliable positions, ties by position index
    least_reliable = np.argsort(reliability, axis=1, kind="stable")[:, :LEAST_RELIABLE]

    # syndromes of the test patterns
    syndrome = np.bitwise_xor.reduce(z * code.columns[None, :], axis=1)
    flip_columns = code.columns[least_reliable]
    pattern_syndrome = np.repeat(syndrome[:, None], PATTERNS, axis=1)
    for i in range(LEAST_RELIABLE):
        pattern_syndrome ^= PATTERN_BITS[None, :, i] * flip_columns[:, i:i + 1]

    # test patterns
    candidates = np.repeat(z[:, None, :], PATTERNS, axis=1)
    pattern_index = np.arange(PATTERNS)[None, :]
    for i in range(LEAST_RELIABLE):
        candidates[rows[:, None], pattern_index, least_reliable[:, i:i + 1]] ^= PATTERN_BITS[None, :, i]

    # bounded-distance decoding and extended parity
    candidate_valid = code.correctable[pattern_syndrome]
    error_positions = code.error_positions[pattern_syndrome]
    for slot in range(error_positions.shape[2]):
        position = error_positions[:, :, slot]
        word, pattern = np.nonzero(position >= 0)
        candidates[word, pattern, position[word, pattern]] ^= 1
    candidates[:, :, LENGTH - 1] = candidates[:, :, :LENGTH - 1].sum(axis=2) & 1

    # metrics
    differs = candidates != z[:, None, :]
    metrics = (differs * reliability[:, None, :]).sum(axis=2)
    metrics = np.where(candidate_valid, metrics, NO_METRIC)

    # decision, lowest pattern among equal metrics
    any_candidate = candidate_valid.any(axis=1)
    decision_pattern = np.argmin(metrics, axis=1)
    decision_metric = metrics[rows, decision_pattern]
    decision = np.where(any_candidate[:, None], candidates[rows, decision_pattern], z)

    # competitors
    against = candidate_valid[:, :, None] & (candidates != decision[:, None, :])
    competitor = np.where(against, metrics[:, :, None], NO_METRIC).min(axis=1)
    competitor_valid = competitor < NO_METRIC

    # soft output
    sign = 1 - 2 * decision.astype(np.int64)
    w = np.where(competitor_valid, sign * (competitor - decision_metric[:, None]) - r, sign * int(beta))
    w = np.where(any_candidate[:, None], w, 0)
    extrinsic = scale_extrinsic(w, alpha)

    return SisoResult(r, z, reliability, least_reliable, syndrome, pattern_syndrome, candidate_valid,
                      candidates, metrics, any_candidate, decision_pattern, decision_metric, decision,
                      competitor_valid, competitor, w, extrinsic)
