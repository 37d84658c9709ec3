# Codeword and block decoding rules

import unittest

import numpy as np

import oracle
from model.btc.bch import BCH_64_51, BCH_64_57
from model.btc.block import decode_block
from model.btc.siso import decode_codewords, scale_extrinsic
from model.btc.vectors import no_candidate_word, noisy_codeword, with_signs


class CodewordRuleTest(unittest.TestCase):

    def test_reliability_ties_by_index(self):
        r = np.full(64, 5)
        r[[10, 40]] = -5
        result = decode_codewords(r, 0, 64, 32)
        self.assertEqual(result.least_reliable[0].tolist(), [0, 1, 2, 3])

        r = np.full(64, 9)
        r[[50, 7, 63, 30, 2]] = [3, -3, 3, -3, 3]
        r[45] = -1
        result = decode_codewords(r, 1, 64, 32)
        print(f"\n  least reliable {result.least_reliable[0].tolist()}", flush=True)
        self.assertEqual(result.least_reliable[0].tolist(), [45, 2, 7, 30])

    def test_position_63_duplicates(self):
        rng = np.random.default_rng(10)
        checked = 0
        for code, component in ((0, BCH_64_51), (1, BCH_64_57)):
            for _ in range(20):
                r = noisy_codeword(rng, component, 6, 3)
                r[r == 0] = 1
                r[63] = 0
                result = decode_codewords(r, code, 64, 32)
                self.assertEqual(int(result.least_reliable[0, 0]), 63)
                for p in range(0, 16, 2):
                    self.assertEqual(result.candidate_valid[0, p], result.candidate_valid[0, p + 1])
                    if result.candidate_valid[0, p]:
                        self.assertTrue(np.array_equal(result.candidates[0, p], result.candidates[0, p + 1]))
                        self.assertEqual(result.metrics[0, p], result.metrics[0, p + 1])
                if result.any_candidate[0]:
                    self.assertEqual(int(result.decision_pattern[0]) % 2, 0)
                    checked += 1
        print(f"  {checked} codewords with q0 = 63 decide on an even pattern", flush=True)
        self.assertGreater(checked, 20)

    def test_decision_ties_lowest_pattern(self):
        # midpoints between a codeword and a minimum-weight neighbour, equal reliabilities
        rng = np.random.default_rng(11)
        ties = 0
        for code, component, support in ((0, BCH_64_51, [0, 1, 4, 14, 37]), (1, BCH_64_57, [0, 1, 58])):
            for shift in range(63):
                base = component.encode(rng.integers(0, 2, component.k))
                neighbour = np.zeros(64, dtype=np.uint8)
                neighbour[[(position + shift) % 63 for position in support]] = 1
                neighbour[63] = 1
                self.assertEqual(component.syndrome(neighbour), 0)
                word = base.copy()
                half = np.nonzero(neighbour)[0][:component.t + 1]
                word[half] ^= 1
                result = decode_codewords(with_signs(word, np.full(64, 4)), code, 64, 32)
                self.assertTrue(result.any_candidate[0])
                metrics = np.where(result.candidate_valid[0], result.metrics[0], 1 << 20)
                tied = np.nonzero(metrics == metrics.min())[0]
                self.assertEqual(int(result.decision_pattern[0]), int(tied[0]))
                self.assertTrue(np.array_equal(result.decision[0], result.candidates[0, tied[0]]))
                distinct = {tuple(result.candidates[0, p]) for p in tied}
                ties += int(len(distinct) > 1)
        print(f"  {ties} of 126 codewords with distinct candidates tied at the least metric", flush=True)
        self.assertGreater(ties, 60)

        # a tie with a known answer: pattern 0 finds the neighbour, pattern 1 the base
        word = np.zeros(64, dtype=np.uint8)
        word[[0, 1]] = 1
        result = decode_codewords(with_signs(word, np.full(64, 4)), 1, 64, 32)
        self.assertEqual(result.metrics[0, 0], 8)
        self.assertEqual(result.metrics[0, 1], 8)
        self.assertEqual(int(result.decision_pattern[0]), 0)
        self.assertEqual(np.nonzero(result.decision[0])[0].tolist(), [0, 1, 58, 63])

    def test_no_candidate(self):
        rng = np.random.default_rng(12)
        for _ in range(5):
            r = no_candidate_word(rng)
            result = decode_codewords(r, 0, 200, 100)
            self.assertFalse(result.any_candidate[0])
            self.assertTrue(np.array_equal(result.decision[0], (r < 0).astype(np.uint8)))
            self.assertTrue(np.all(result.w[0] == 0))
            self.assertTrue(np.all(result.extrinsic[0] == 0))
            literal = oracle.decode_codeword(r.tolist(), 0, 200, 100)
            self.assertTrue(all(c is None for c in literal["candidates"]))
        print("  5 inputs without a candidate give d = z and w = 0", flush=True)

    def test_competitor_absent(self):
        rng = np.random.default_rng(13)
        for code, component in ((0, BCH_64_51), (1, BCH_64_57)):
            r = with_signs(component.encode(rng.integers(0, 2, component.k)), np.full(64, 12))
            r[[5, 17, 33, 60]] = [1, -2, 2, -1]
            result = decode_codewords(r, code, 255, 127)
            absent = ~result.competitor_valid[0]
            sign = 1 - 2 * result.decision[0].astype(np.int64)
            self.assertGreater(int(absent.sum()), 30)
            self.assertTrue(np.array_equal(result.w[0][absent], 127 * sign[absent]))
            self.assertTrue(np.array_equal(result.extrinsic[0][absent], 7 * sign[absent]))
            present = result.competitor_valid[0]
            expected = sign * (result.competitor[0] - result.decision_metric[0]) - r
            self.assertTrue(np.array_equal(result.w[0][present], expected[present]))
            print(f"  {component.name}: {int(absent.sum())} positions without a competitor take s * beta", flush=True)

    def test_extrinsic_scaling(self):
        cases = [
            (40, -1, 0), (40, -2, -1), (40, 1, 0), (40, 2, 1),
            (64, -1, 0), (64, -3, -1), (64, -4, -2), (128, -3, -3), (128, 3, 3),
            (255, 127, 7), (255, -127, -7), (1, -127, -1), (1, -64, 0), (1, -65, -1), (0, -127, 0),
            (96, -5, -4), (96, 5, 4), (16, -12, -1), (16, -11, -1), (16, -13, -2),
        ]
        for alpha, w, expected in cases:
            self.assertEqual(int(scale_extrinsic(w, alpha)), expected, f"alpha {alpha}, w {w}")
        self.assertTrue(np.all(np.abs(scale_extrinsic(np.arange(-127, 128), 255)) <= 7))
        print(f"  {len(cases)} scaling cases, floor rounding of negative values", flush=True)

    def test_against_literal_decoder(self):
        rng = np.random.default_rng(14)
        mismatches = 0
        for n in range(300):
            code = n % 2
            component = BCH_64_57 if code else BCH_64_51
            if n % 3 == 0:
                r = rng.integers(-15, 16, 64)
            else:
                r = noisy_codeword(rng, component, int(rng.integers(2, 9)), float(rng.uniform(1, 6)))
            alpha = int(rng.integers(0, 256))
            beta = int(rng.integers(0, 128))
            result = decode_codewords(r, code, alpha, beta)
            literal = oracle.decode_codeword(r.tolist(), code, alpha, beta)
            same = (result.least_reliable[0].tolist() == literal["q"]
                    and result.decision[0].tolist() == literal["decision"]
                    and result.w[0].tolist() == literal["w"]
                    and result.extrinsic[0].tolist() == literal["extrinsic"])
            mismatches += int(not same)
            self.assertTrue(np.all(np.abs(result.w[0]) <= 127))
        print(f"  300 codewords, {mismatches} mismatches against the literal decoder", flush=True)
        self.assertEqual(mismatches, 0)

    def test_trace(self):
        r = noisy_codeword(np.random.default_rng(15), BCH_64_51, 5, 3)
        trace = decode_codewords(r, 0, 64, 32).codeword(0)
        for key in ("least_reliable", "candidates", "metrics", "decision", "competitor", "w", "extrinsic"):
            self.assertIn(key, trace)
        self.assertEqual(len(trace["candidates"]), 16)
        self.assertEqual(len(trace["competitor"]), 64)


class BlockTest(unittest.TestCase):

    def test_half_iterations(self):
        rng = np.random.default_rng(16)
        channel = rng.integers(-8, 8, (64, 64))
        alpha = [40, 40, 48, 56, 64, 72, 80, 80]
        beta = [24, 32, 40, 48, 56, 64, 72, 80]
        result = decode_block(channel, alpha, beta, 0, keep_halves=True)
        self.assertEqual(len(result.halves), 8)

        # column pass reads the row pass extrinsic
        r = np.clip(channel + result.extrinsic[0], -15, 15)
        column = decode_codewords(r[:, 9], 0, alpha[1], beta[1])
        self.assertTrue(np.array_equal(column.extrinsic[0], result.extrinsic[1][:, 9]))
        self.assertTrue(np.array_equal(result.halves[7].decision.T, result.decisions))
        print("  half-iteration order and transposition", flush=True)


if __name__ == "__main__":
    unittest.main()
