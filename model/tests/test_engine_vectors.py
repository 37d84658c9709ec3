# Engine vectors against the literal decoder

import unittest
from pathlib import Path

import oracle
from model.btc import hexfile

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "engine"


def literal_block(channel, alpha, beta, code):
    """Eight half-iterations with one literal codeword decoding at a time."""
    extrinsic = [[0] * 64 for _ in range(64)]
    decisions = [[0] * 64 for _ in range(64)]
    for half in range(8):
        new_extrinsic = [[0] * 64 for _ in range(64)]
        for index in range(64):
            if half % 2 == 0:
                cells = [(index, j) for j in range(64)]
            else:
                cells = [(i, index) for i in range(64)]
            r = [max(-15, min(15, channel[i][j] + extrinsic[i][j])) for i, j in cells]
            result = oracle.decode_codeword(r, code, alpha[half], beta[half])
            for position, (i, j) in enumerate(cells):
                new_extrinsic[i][j] = result["extrinsic"][position]
                decisions[i][j] = result["decision"][position]
        extrinsic = new_extrinsic
    return decisions


class EngineVectorTest(unittest.TestCase):

    def test_vectors_match_literal_decoder(self):
        count = hexfile.read_values(CASES / "count.hex")
        meta = hexfile.read_values(CASES / "meta.hex")
        tables = hexfile.read_values(CASES / "tables.hex")
        beats = hexfile.read_values(CASES / "blocks.hex")
        words = hexfile.read_values(CASES / "decisions.hex")
        self.assertEqual(len(count), 1)
        blocks = count[0]
        print(f"\n  checking {blocks} engine blocks against the literal decoder", flush=True)
        self.assertEqual(len(meta), blocks)
        self.assertEqual(len(tables), 33 * blocks)
        self.assertEqual(len(beats), 128 * blocks)
        self.assertEqual(len(words), 64 * blocks)

        seen = set()
        values = set()
        failures = 0
        for n in range(blocks):
            level = meta[n] & 1
            bank = (meta[n] >> 1) & 1
            self.assertEqual(meta[n] >> 2, 0)
            entries = tables[33 * n:33 * n + 33]
            alpha = entries[8 * level:8 * level + 8]
            beta = [value & 0x7F for value in entries[16 + 8 * level:24 + 8 * level]]
            code = (entries[32] >> level) & 1
            seen.add((level, bank, code))

            # channel values from the load beats
            channel = [[0] * 64 for _ in range(64)]
            for beat in range(128):
                word, half = divmod(beat, 2)
                group, column = divmod(word, 8)
                lanes = hexfile.unpack_fields(beats[128 * n + beat], 4, 32)
                for lane, value in enumerate(lanes, start=32 * half):
                    channel[8 * group + lane // 8][8 * column + lane % 8] = value
                    values.add(value)

            expected = literal_block(channel, alpha, beta, code)
            wrong = 0
            for word in range(64):
                group, column = divmod(word, 8)
                bits = hexfile.unpack_fields(words[64 * n + word], 1, 64, signed=False)
                for lane in range(64):
                    if bits[lane] != expected[8 * group + lane // 8][8 * column + lane % 8]:
                        wrong += 1
            failures += int(wrong > 0)
            print(f"  block {n}: level {level + 1}, bank {bank}, code {code}, {wrong} decisions differ", flush=True)

        print(f"  {failures} of {blocks} blocks differ; channel values {min(values)}..{max(values)}", flush=True)
        self.assertEqual(failures, 0)
        self.assertEqual(values, set(range(-8, 8)))
        self.assertTrue({level for level, _, _ in seen} == {0, 1})
        self.assertTrue({bank for _, bank, _ in seen} == {0, 1})
        self.assertTrue(any(code != level for level, _, code in seen), "no block with a flipped code selection")


if __name__ == "__main__":
    unittest.main()
