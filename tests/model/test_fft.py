import random
import unittest

import numpy

from model import fft


def worst_error(block, result):
    expected = numpy.fft.fft([complex(*v) for v in block]) / 8
    got = numpy.array([complex(*v) for v in result])
    return numpy.max(numpy.abs(got - expected))


class FftTest(unittest.TestCase):
    # three stages of floor shifts and two twiddle roundings stay within a few LSB
    BOUND = 6.0

    def blocks(self):
        rng = random.Random(3)
        for amplitude in [100, 1000, 4094]:
            yield [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for n in range(64)]

    def test_matches_numpy(self):
        for block in self.blocks():
            self.assertLess(worst_error(block, fft.fft64(block)), self.BOUND)

    def test_check_sees_swapped_bins(self):
        for block in self.blocks():
            result = fft.fft64(block)
            result[5], result[6] = result[6], result[5]
            self.assertGreater(worst_error(block, result), self.BOUND)

    def test_single_tone(self):
        block = [(0, 0)] * 64
        block[0] = (4000, 0)
        result = fft.fft64(block)
        for k in range(64):
            self.assertLessEqual(abs(result[k][0] - 500), 2)
            self.assertLessEqual(abs(result[k][1]), 2)

    def test_bitrev6(self):
        self.assertEqual([fft.bitrev6(i) for i in [0, 1, 2, 32, 63, 6]], [0, 32, 16, 1, 63, 24])
        self.assertEqual(sorted(fft.bitrev6(i) for i in range(64)), list(range(64)))


if __name__ == '__main__':
    unittest.main()
