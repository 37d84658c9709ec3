# Frame format, output assembler and end-to-end decoding

import unittest

import numpy as np

from model.btc import demap, frame
from model.btc.bch import BCH_64_51, BCH_64_57
from model.btc.tables import TableSet


def expected_order():
    """Stream order as tuples (kind, row, column) written out row by row."""
    order = []
    for row in range(64):
        if row < 51:
            order += [("b1", row, column) for column in range(51)]
        if row < 57:
            order += [("b2", row, column) for column in range(57)]
        for column in range(64):
            order += [("b3", row, column), ("b4", row, column)]
    return order


class AssemblerTest(unittest.TestCase):

    def test_stream_order(self):
        # tag every bit with its own index so the stream shows where it came from
        tags = {kind: np.arange(4096).reshape(64, 64) + 4096 * n for n, kind in enumerate(("b1", "b2", "b3", "b4"))}
        stream = frame.stream(tags["b1"], tags["b2"], tags["b3"], tags["b4"])
        names = ("b1", "b2", "b3", "b4")
        decoded = [(names[tag // 4096], (tag % 4096) // 64, tag % 64) for tag in stream]
        print(f"\n  stream of {len(stream)} bits", flush=True)
        self.assertEqual(len(stream), 14042)
        self.assertEqual(decoded, expected_order())

    def test_word_packing(self):
        rng = np.random.default_rng(20)
        bits = [int(v) for v in rng.integers(0, 2, 14042)]
        words = frame.pack_words(bits)
        self.assertEqual(len(words), 439)
        self.assertEqual(frame.WORDS, 439)
        for n, bit in enumerate(bits):
            self.assertEqual((words[n // 32] >> (n % 32)) & 1, bit)
        self.assertEqual(words[438] >> 26, 0)
        ones = frame.pack_words([1] * 14042)
        self.assertEqual(ones[0], 0xFFFFFFFF)
        self.assertEqual(ones[438], (1 << 26) - 1)
        print(f"  439 words, last word {ones[438]:#010x} for an all-ones stream", flush=True)

    def test_sample_packing(self):
        samples = np.arange(4096) % 256 - 128
        beats = frame.pack_samples(samples)
        self.assertEqual(len(beats), 1024)
        self.assertEqual(int(beats[0]), 0x83828180)
        self.assertEqual(int(beats[32]), 0x03020100)
        self.assertEqual(int(beats[64]), 0x83828180)
        self.assertTrue(np.array_equal(frame.unpack_samples(beats), samples))

    def test_mapping(self):
        bits = frame.random_frame(np.random.default_rng(21))
        samples = frame.modulate(bits).reshape(64, 64)
        labels = bits.b1 + 2 * bits.b2 + 4 * bits.b3 + 8 * bits.b4
        self.assertTrue(np.array_equal(samples, 16 * labels.astype(np.int64) - 120))
        for code, block in ((BCH_64_51, bits.b1), (BCH_64_57, bits.b2)):
            for index in range(64):
                self.assertEqual(code.syndrome(block[index]), 0)
                self.assertEqual(code.syndrome(block[:, index]), 0)
            self.assertTrue(np.all(block.sum(axis=0) % 2 == 0))
            self.assertTrue(np.all(block.sum(axis=1) % 2 == 0))
            self.assertGreater(int(block.sum()), 0)

    def test_tables(self):
        entries = TableSet().to_bytes()
        self.assertEqual(entries[:8], [40, 40, 48, 56, 64, 72, 80, 80])
        self.assertEqual(entries[8:16], entries[:8])
        self.assertEqual(entries[16:24], [24, 32, 40, 48, 56, 64, 72, 80])
        self.assertEqual(entries[24:32], entries[16:24])
        self.assertEqual(entries[32], 0x02)
        self.assertEqual(TableSet.from_bytes(entries).to_bytes(), entries)


class EndToEndTest(unittest.TestCase):

    def decode(self, seed, sigma, impulse_rate=0.0):
        rng = np.random.default_rng(seed)
        bits = frame.random_frame(rng)
        samples = frame.modulate(bits).astype(np.float64)
        if impulse_rate:
            hit = rng.random(4096) < impulse_rate
            samples = samples + hit * rng.uniform(16, 48, 4096) * rng.choice([-1, 1], 4096)
        samples = frame.add_noise(samples, sigma, rng)
        result = frame.decode_frame(samples, TableSet())
        y = samples.reshape(64, 64)
        hard1 = int(np.sum((demap.level1(y) < 0) != bits.b1))
        hard2 = int(np.sum((demap.level2(y, bits.b1) < 0) != bits.b2))
        decoded1 = int(np.sum(result.d1 != bits.b1))
        decoded2 = int(np.sum(result.d2 != bits.b2))
        return bits, result, hard1, decoded1, hard2, decoded2

    def test_noiseless(self):
        bits, result, hard1, decoded1, hard2, decoded2 = self.decode(30, 0.0)
        self.assertEqual(result.words, frame.information_words(bits))
        print(f"\n  noiseless frame: {hard1 + hard2 + decoded1 + decoded2} errors, 439 words exact", flush=True)

    def test_level1(self):
        bits, result, hard1, decoded1, hard2, decoded2 = self.decode(31, 4.0)
        print(f"  sigma 4.0 LSB: level 1 errors {hard1} hard, {decoded1} decoded "
              f"(BER {hard1 / 4096:.4f} to {decoded1 / 4096:.4f}); level 2 errors {hard2} hard, {decoded2} decoded",
              flush=True)
        self.assertGreater(hard1, 100)
        self.assertLessEqual(decoded1 * 10, hard1)
        self.assertLessEqual(decoded2, hard2)

    def test_level2(self):
        # impulses of 16 to 48 LSB reach level 2, which Gaussian noise at this level hardly does
        bits, result, hard1, decoded1, hard2, decoded2 = self.decode(32, 3.0, 0.02)
        print(f"  sigma 3.0 LSB with 2% impulses: level 1 errors {hard1} hard, {decoded1} decoded; "
              f"level 2 errors {hard2} hard, {decoded2} decoded (BER {hard2 / 4096:.4f} to {decoded2 / 4096:.4f})",
              flush=True)
        self.assertGreater(hard2, 40)
        self.assertLessEqual(decoded2 * 10, hard2)
        self.assertLessEqual(decoded1 * 10, hard1)


if __name__ == "__main__":
    unittest.main()
