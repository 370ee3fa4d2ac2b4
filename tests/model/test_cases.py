import unittest
from unittest import mock

from model import array, cases, frame

SUBCARRIERS = 52

# pivots with one zero part, in subcarriers that are not singular, that the case must give in each frame
LEAST = 100


def zero_part_pivots(case):
    """Per frame, pivots with a zero imaginary part only and with a zero real part only, counted in the
    subcarriers that are not singular, where the inverse reaches the outputs; and all pivots."""
    invert = array.invert
    reciprocal = array.reciprocal
    inverses = []

    def counting_invert(h, threshold):
        pivots = []

        def counting_reciprocal(p):
            pivots.append(p)
            return reciprocal(p)

        with mock.patch.object(array, 'reciprocal', counting_reciprocal):
            inverse = invert(h, threshold)
        inverses.append((pivots, inverse.singular))
        return inverse

    with mock.patch.object(array, 'invert', counting_invert):
        frame.run(case.beats, frame.config_from_registers(case.ctrl, case.threshold))

    counts = []
    for start in range(0, len(inverses), SUBCARRIERS):
        regular = [p for pivots, singular in inverses[start:start + SUBCARRIERS] if not singular for p in pivots]
        real = sum(1 for re, im, x in regular if im == 0 and re != 0)
        imaginary = sum(1 for re, im, x in regular if re == 0 and im != 0)
        total = sum(len(pivots) for pivots, singular in inverses[start:start + SUBCARRIERS])
        counts.append((real, imaginary, total))
    return counts


class RealAxis(unittest.TestCase):
    """The case real_axis gives the inverse real pivots in its first frame and imaginary ones in its
    second, so that a reciprocal that takes either for a zero pivot changes the outputs."""

    def test_pivots_with_a_zero_part(self):
        counts = zero_part_pivots(cases.real_axis())
        print(f'\nreal_axis: (real, imaginary, all) pivots in regular subcarriers, by frame: {counts}')
        self.assertEqual(len(counts), 2)
        self.assertGreaterEqual(counts[0][0], LEAST)
        self.assertGreaterEqual(counts[1][1], LEAST)


if __name__ == '__main__':
    unittest.main()
