import unittest

from model import array, back, phase

QPSK, QAM16, QAM256 = 1, 2, 4


def product(h, d):
    """y[r] = sum over s of h[r][s] * d[s], with integer complex tuples."""
    y = []
    for r in range(4):
        re = sum(h[r][s][0] * d[s][0] - h[r][s][1] * d[s][1] for s in range(4))
        im = sum(h[r][s][0] * d[s][1] + h[r][s][1] * d[s][0] for s in range(4))
        y.append((re, im))
    return y


def worst(a, b):
    return max(max(abs(p[0] - q[0]), abs(p[1] - q[1])) for p, q in zip(a, b))


class ArrayTest(unittest.TestCase):
    SENT = [(1, 0), (0, 1), (-1, 1), (1, -1)]
    THRESHOLD = 0x40

    def recovered(self, h):
        inverse = array.invert(h, self.THRESHOLD)
        self.assertFalse(inverse.singular)
        x = array.equalize(inverse, product(h, self.SENT))
        return worst(x, [(4096 * i, 4096 * q) for i, q in self.SENT])

    def test_scaled_identity(self):
        h = [[(1500, 0) if r == s else (0, 0) for s in range(4)] for r in range(4)]
        self.assertLessEqual(self.recovered(h), 2)

    def test_permutation_needs_pivoting(self):
        order = [2, 0, 3, 1]
        h = [[(0, 1500) if s == order[r] else (0, 0) for s in range(4)] for r in range(4)]
        self.assertLessEqual(self.recovered(h), 2)

    def test_small_first_pivot(self):
        h = [[(1200, 300), (-400, 900), (700, -200), (100, 500)],
             [(300, -800), (1100, 100), (-500, 600), (900, 0)],
             [(-600, 400), (200, -1000), (1300, 200), (-300, -700)],
             [(500, 500), (-700, 300), (400, 800), (1000, -400)]]
        h[0][0] = (12, 3)
        self.assertLessEqual(self.recovered(h), 8)

    def test_check_sees_wrong_channel(self):
        h = [[(1500, 0) if r == s else (0, 0) for s in range(4)] for r in range(4)]
        inverse = array.invert(h, self.THRESHOLD)
        x = array.equalize(inverse, product(h, self.SENT[::-1]))
        self.assertGreater(worst(x, [(4096 * i, 4096 * q) for i, q in self.SENT]), 2)

    def test_zero_column_singular(self):
        h = [[(1500, 0) if r == s else (0, 0) for s in range(4)] for r in range(4)]
        for r in range(4):
            h[r][2] = (0, 0)
        inverse = array.invert(h, self.THRESHOLD)
        self.assertTrue(inverse.singular)
        self.assertEqual(array.equalize(inverse, [(700, -300)] * 4), [(0, 0)] * 4)


class PhaseTest(unittest.TestCase):
    def pilots(self, x):
        values = [1, 1, 1, -1]
        return [[(values[j] * x[0], values[j] * x[1])] * 4 for j in range(4)]

    def test_zero_phase(self):
        coef, angle = phase.coefficients(self.pilots((4096, 0)))
        for s in range(4):
            self.assertLessEqual(min(angle[s], 0x10000 - angle[s]), 8)
            self.assertLessEqual(worst([coef[s]], [(16384, 0)]), 8)

    def test_quarter_turn(self):
        coef, angle = phase.coefficients(self.pilots((0, 3000)))
        for s in range(4):
            self.assertLessEqual(abs(angle[s] - 0x4000), 8)
            self.assertLessEqual(worst([coef[s]], [(0, -16384)]), 8)


class BackTest(unittest.TestCase):
    def test_slicer_ties_away_from_zero(self):
        self.assertEqual(back.slice_error((2048, -2048), QAM16)[0], (3072, -3072))

    def test_slicer_clamps(self):
        self.assertEqual(back.slice_error((9000, -9000), QAM256), ((15 * 256, -15 * 256), 2 * (9000 - 3840) ** 2))

    def test_bpsk_slices_q_to_zero(self):
        self.assertEqual(back.slice_error((1000, 700), 0), ((2048, 0), 1048 ** 2 + 700 ** 2))

    def test_qpsk(self):
        self.assertEqual(back.slice_error((-100, 5), QPSK), ((-2048, 2048), 1948 ** 2 + 2043 ** 2))

    def test_rotate_identity(self):
        self.assertEqual(back.rotate((1234, -567), (16384, 0)), (1234, -567))

    def test_rotate_saturates(self):
        self.assertEqual(back.rotate((32767, 32767), (11585, -11585)), (32767, 0))


if __name__ == '__main__':
    unittest.main()
