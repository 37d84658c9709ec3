# SISO vectors against the literal decoder

import unittest
from pathlib import Path

import oracle
from model.btc import hexfile

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "siso"


class SisoVectorTest(unittest.TestCase):

    def test_vectors_match_literal_decoder(self):
        count = hexfile.read_values(CASES / "count.hex")
        inputs = hexfile.read_values(CASES / "in.hex")
        params = hexfile.read_values(CASES / "param.hex")
        extrinsic = hexfile.read_values(CASES / "out_e.hex")
        decisions = hexfile.read_values(CASES / "out_d.hex")
        self.assertEqual(len(count), 1)
        total = count[0]
        print(f"\n  checking {total} SISO codewords against the literal decoder", flush=True)
        for values in (inputs, params, extrinsic, decisions):
            self.assertEqual(len(values), total)
        self.assertGreaterEqual(total, 300)

        failures = 0
        codes = [0, 0]
        for n in range(total):
            r = hexfile.unpack_fields(inputs[n], 5, 64)
            self.assertTrue(all(-15 <= v <= 15 for v in r), f"codeword {n}: r outside -15..15")
            self.assertEqual(params[n] >> 17, 0)
            self.assertEqual((params[n] >> 7) & 1, 0)
            code = (params[n] >> 16) & 1
            alpha = (params[n] >> 8) & 0xFF
            beta = params[n] & 0x7F
            codes[code] += 1
            expected = oracle.decode_codeword(r, code, alpha, beta)
            if (hexfile.unpack_fields(extrinsic[n], 4, 64) != expected["extrinsic"]
                    or hexfile.unpack_fields(decisions[n], 1, 64, signed=False) != expected["decision"]):
                failures += 1
                print(f"  codeword {n}: mismatch", flush=True)
            if n % 100 == 99:
                print(f"  {n + 1} codewords checked, {failures} mismatches", flush=True)
        print(f"  BCH(64,51) {codes[0]}, BCH(64,57) {codes[1]}, {failures} mismatches", flush=True)
        self.assertGreater(codes[0], 100)
        self.assertGreater(codes[1], 100)
        self.assertEqual(failures, 0)


if __name__ == "__main__":
    unittest.main()
