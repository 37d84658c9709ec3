# Component codes

import unittest
from itertools import combinations

import numpy as np

import oracle
from model.btc.bch import BCH_64_51, BCH_64_57, M1, M3, poly_mod

CODES = (BCH_64_51, BCH_64_57)


def is_codeword(word, code):
    """Division check of c(x) = sum c[j] x^(62-j) by the generator, and even parity."""
    value = 0
    for bit in word[:63]:
        value = (value << 1) | int(bit)
    return poly_mod(value, code.generator) == 0 and int(sum(word)) % 2 == 0


class CodeTest(unittest.TestCase):

    def test_generators(self):
        print(f"\n  generators {BCH_64_51.generator:#x} and {BCH_64_57.generator:#x}", flush=True)
        self.assertEqual(BCH_64_51.generator.bit_length() - 1, 12)
        self.assertEqual(BCH_64_57.generator.bit_length() - 1, 6)
        self.assertEqual((BCH_64_51.k, BCH_64_57.k), (51, 57))

        # m1 and m3 vanish at alpha and alpha^3
        for polynomial, power in ((M1, 1), (M3, 3)):
            total = 0
            for degree in range(7):
                if (polynomial >> degree) & 1:
                    total ^= oracle.EXP[(power * degree) % 63]
            self.assertEqual(total, 0)

    def test_minimum_distance(self):
        for code, expected in ((BCH_64_51, 6), (BCH_64_57, 4)):
            columns = [int(value) for value in code.columns[:63]]

            # no BCH codeword of weight below d - 1: weight-t syndromes are distinct and nonzero
            syndromes = {0}
            for weight in range(1, code.t + 1):
                for positions in combinations(range(63), weight):
                    syndrome = 0
                    for position in positions:
                        syndrome ^= columns[position]
                    self.assertNotIn(syndrome, syndromes)
                    syndromes.add(syndrome)

            # a BCH codeword of weight 2t + 1 exists, so the extended code reaches weight 2t + 2
            by_syndrome = {}
            for positions in combinations(range(63), code.t):
                syndrome = 0
                for position in positions:
                    syndrome ^= columns[position]
                by_syndrome[syndrome] = set(positions)
            found = None
            for positions in combinations(range(63), code.t + 1):
                syndrome = 0
                for position in positions:
                    syndrome ^= columns[position]
                other = by_syndrome.get(syndrome)
                if other is not None and not other & set(positions):
                    found = sorted(other | set(positions))
                    break
            self.assertIsNotNone(found)
            word = np.zeros(64, dtype=np.uint8)
            word[found] = 1
            word[63] = int(word.sum()) & 1
            self.assertTrue(is_codeword(word, code))
            print(f"  {code.name}: minimum distance {int(word.sum())}, e.g. positions {found} and 63", flush=True)
            self.assertEqual(int(word.sum()), expected)

    def test_encoding(self):
        rng = np.random.default_rng(1)
        for code in CODES:
            for _ in range(200):
                info = rng.integers(0, 2, code.k)
                word = code.encode(info)
                self.assertEqual(code.syndrome(word), 0)
                self.assertTrue(is_codeword(word, code))
                self.assertEqual(int(word.sum()) % 2, 0)
                self.assertTrue(np.array_equal(word[:code.k], info))
            print(f"  {code.name}: 200 random codewords systematic, zero syndrome, even parity", flush=True)

    def test_correction_within_t(self):
        rng = np.random.default_rng(2)
        for code in CODES:
            for weight in range(code.t + 1):
                for _ in range(200):
                    word = code.encode(rng.integers(0, 2, code.k))
                    received = word.copy()
                    received[rng.choice(64, weight, replace=False)] ^= 1
                    self.assertTrue(np.array_equal(code.decode(received), word))
            print(f"  {code.name}: up to {code.t} errors always corrected", flush=True)

    def test_beyond_t(self):
        rng = np.random.default_rng(3)
        for code in CODES:
            outcomes = {"failure": 0, "other codeword": 0}
            for _ in range(500):
                word = code.encode(rng.integers(0, 2, code.k))
                received = word.copy()
                received[rng.choice(63, code.t + 1, replace=False)] ^= 1
                result = code.decode(received)
                if result is None:
                    outcomes["failure"] += 1
                    continue
                self.assertTrue(is_codeword(result, code))
                self.assertLessEqual(int(np.sum(result[:63] != received[:63])), code.t)
                self.assertFalse(np.array_equal(result, word))
                outcomes["other codeword"] += 1
            print(f"  {code.name}: {code.t + 1} errors give {outcomes}", flush=True)

    def test_table_against_peterson(self):
        rng = np.random.default_rng(4)
        for code in CODES:
            disagreements = 0
            failures = 0
            for n in range(1500):
                if n % 3 == 0:
                    word = rng.integers(0, 2, 64).astype(np.uint8)
                else:
                    word = code.encode(rng.integers(0, 2, code.k))
                    word[rng.choice(63, int(rng.integers(0, 4)), replace=False)] ^= 1
                table = code.decode(word)
                errors = oracle.peterson(list(word), code.t)
                if errors is None:
                    failures += 1
                    disagreements += int(table is not None)
                    continue
                expected = word.copy()
                expected[errors] ^= 1
                expected[63] = int(expected[:63].sum()) & 1
                disagreements += int(table is None or not np.array_equal(table, expected))
            print(f"  {code.name}: 1500 words, {failures} decoding failures, "
                  f"{disagreements} disagreements with Peterson decoding", flush=True)
            self.assertEqual(disagreements, 0)
            if code.t == 2:
                self.assertGreater(failures, 0)


if __name__ == "__main__":
    unittest.main()
