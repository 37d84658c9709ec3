# Demappers and slicer

import unittest

from model.btc import demap


def nearest(y, candidates):
    """Nearest candidate label, ties to the upper point."""
    best = None
    for label in candidates:
        distance = abs(y - (16 * label - 120))
        if best is None or distance <= best[0]:
            best = (distance, label)
    return best[1]


class DemapTest(unittest.TestCase):

    def test_level1_points(self):
        cases = {
            -128: 7, 127: -7, -120: 7, -104: -7, -112: 0, -113: 1, -111: -1,
            0: 0, 8: 7, -8: -7, 4: 4, -3: -3, 112: 0, 120: -7, 115: -3, 100: 4, -1: -1, 1: 1,
        }
        for y, expected in cases.items():
            self.assertEqual(int(demap.level1(y)), expected, f"y {y}")
        print(f"\n  level 1: {len(cases)} hand-computed samples", flush=True)

    def test_level2_points(self):
        cases = {
            (-128, 0): 7, (127, 0): -7, (-104, 0): 0, (-100, 0): -2, (-107, 0): 1, (-105, 0): 0,
            (-88, 0): -7, (-120, 0): 7, (88, 0): 0, (104, 0): -7, (96, 0): -4,
            (-128, 1): 7, (127, 1): -7, (8, 1): 0, (10, 1): 1, (6, 1): -1, (-24, 1): 0, (-40, 1): 7,
            (120, 1): -7, (-104, 1): 7, (-120, 1): 7, (104, 1): 0,
        }
        for (y, b1), expected in cases.items():
            self.assertEqual(int(demap.level2(y, b1)), expected, f"y {y}, b1 {b1}")
        print(f"  level 2: {len(cases)} hand-computed samples", flush=True)

    def test_sweep_against_nearest_point(self):
        checked = 0
        for y in range(-128, 128):
            soft = int(demap.level1(y))
            label = nearest(y, range(16))
            if soft != 0:
                self.assertEqual(int(soft < 0), label & 1, f"level 1, y {y}")
            self.assertLessEqual(abs(soft), 7)
            for b1 in (0, 1):
                soft = int(demap.level2(y, b1))
                label = nearest(y, [b1 + 2 * k for k in range(8)])
                if soft != 0:
                    self.assertEqual(int(soft < 0), (label >> 1) & 1, f"level 2, y {y}, b1 {b1}")
                self.assertLessEqual(abs(soft), 7)
                checked += 1
        print(f"  {checked} level-2 and 256 level-1 signs agree with the nearest point", flush=True)

    def test_slicer_sweep(self):
        checked = 0
        for b1 in (0, 1):
            for b2 in (0, 1):
                thresholds = [16 * (b1 + 2 * b2) - 88 + 64 * m for m in range(3)]
                self.assertTrue(all(value % 8 == 0 for value in thresholds))
                for y in range(-128, 128):
                    b3, b4 = (int(v) for v in demap.slice_upper(y, b1, b2))
                    stored = y - (y & 1)
                    self.assertEqual(int(demap.stored_sample(y)), stored)
                    self.assertEqual(tuple(int(v) for v in demap.slice_upper(stored, b1, b2)), (b3, b4),
                                     f"y {y}, b1 {b1}, b2 {b2}")
                    label = nearest(y, [b1 + 2 * b2 + 4 * k for k in range(4)])
                    k = label >> 2
                    self.assertEqual((b3, b4), (k & 1, k >> 1), f"y {y}, b1 {b1}, b2 {b2}")
                    checked += 1
                for value in thresholds:
                    k_upper = tuple(int(v) for v in demap.slice_upper(value, b1, b2))
                    k_lower = tuple(int(v) for v in demap.slice_upper(value - 1, b1, b2))
                    self.assertNotEqual(k_upper, k_lower)
        print(f"  slicer: {checked} samples and pairs agree with the nearest point, thresholds to the upper point",
              flush=True)


if __name__ == "__main__":
    unittest.main()
