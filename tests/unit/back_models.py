import cmath
import math
import random
import unittest

from model import back, phase


def true_coefficient(re, im):
    p = complex(re, im)
    return p.conjugate() / abs(p)


def angle_error(angle, re, im):
    exact = math.atan2(im, re) / math.pi * 32768
    return abs((angle - exact + 32768) % 65536 - 32768)


class PhaseTest(unittest.TestCase):
    # twelve micro-rotations leave at most atan(2^-11) of angle, about 5.1 LSB
    ANGLE_BOUND = 7.0
    # gain and phase error of the coefficient at the nominal pilot sum of four pilots at 1.0
    NOMINAL_BOUND_DB = -80.0

    def sums(self, magnitude, count, seed):
        rng = random.Random(seed)
        for k in range(count):
            p = cmath.rect(magnitude * rng.uniform(0.9, 1.1), rng.uniform(-math.pi, math.pi))
            yield max(-131072, min(131071, round(p.real))), max(-131072, min(131071, round(p.imag)))

    def test_nominal_accuracy(self):
        worst = 0.0
        for re, im in self.sums(16384, 4000, 1):
            coef, angle = phase.coefficient(re, im)
            worst = max(worst, abs(complex(*coef) / 16384 - true_coefficient(re, im)))
            self.assertLess(angle_error(angle, re, im), self.ANGLE_BOUND)
        self.assertLess(20 * math.log10(worst), self.NOMINAL_BOUND_DB)

    def test_coefficient_never_above_one(self):
        for magnitude in [1, 3, 50, 1000, 185000]:
            for re, im in self.sums(magnitude, 500, magnitude):
                (c_re, c_im), angle = phase.coefficient(re, im)
                self.assertLessEqual(abs(c_re), 16384)
                self.assertLessEqual(abs(c_im), 16384)

    def test_register_widths(self):
        # the RTL holds x and y in 22-bit signed and the divisor in 20 bits
        for magnitude in [1, 16384, 131072, 185363]:
            for re, im in self.sums(magnitude, 300, 7):
                magnitude_out, angle = phase.vector(re, im)
                self.assertLess(magnitude_out, 1 << 21)
                self.assertLess(phase.divisor(magnitude_out), 1 << 20)

    def test_zero_sum(self):
        self.assertEqual(phase.coefficient(0, 0), ((16384, 0), 0))

    def test_axes(self):
        self.assertEqual(phase.coefficient(16384, 0)[0], (16384, 0))
        self.assertEqual(phase.coefficient(0, 16384)[0], (0, -16384))
        self.assertEqual(phase.coefficient(-16384, 0)[0], (-16384, 0))

    def test_pilot_values(self):
        pilots = [[(4096, 0)] * 4, [(4096, 0)] * 4, [(4096, 0)] * 4, [(-4096, 0)] * 4]
        coef, angle = phase.coefficients(pilots)
        self.assertEqual(coef, [(16384, 0)] * 4)
        for a in angle:
            self.assertLess(angle_error(a, 1, 0), self.ANGLE_BOUND)

    def test_check_sees_wrong_sign(self):
        coef, angle = phase.coefficient(10000, 10000)
        self.assertGreater(abs(complex(coef[0], -coef[1]) / 16384 - true_coefficient(10000, 10000)), 0.5)


class BackTest(unittest.TestCase):
    def test_rotate_rounding_and_saturation(self):
        self.assertEqual(back.rotate((4096, 0), (16384, 0)), (4096, 0))
        self.assertEqual(back.rotate((1, 0), (8192, 0)), (1, 0))
        self.assertEqual(back.rotate((-1, 0), (8192, 0)), (0, 0))
        self.assertEqual(back.rotate((-32768, -32768), (-32768, 0)), (32767, 32767))
        self.assertEqual(back.rotate((0, 4096), (0, -16384)), (4096, 0))

    def test_slice_ties_go_outward(self):
        self.assertEqual(back.slice_axis(512, 256, 15), 768)
        self.assertEqual(back.slice_axis(-512, 256, 15), -768)
        self.assertEqual(back.slice_axis(0, 256, 15), 256)
        self.assertEqual(back.slice_axis(32767, 256, 15), 3840)
        self.assertEqual(back.slice_axis(-32768, 2048, 1), -2048)

    def test_bpsk_slices_q_to_zero(self):
        reference, error = back.slice_error((100, -32768), 0)
        self.assertEqual(reference, (2048, 0))
        self.assertEqual(error, 1948 ** 2 + 32768 ** 2)

    def test_records(self):
        self.assertEqual(back.point_record((-1, 2), 38, 3, 255, True), 0x1_FF_C0_0002_FFFF | 38 << 32)
        self.assertEqual(back.phase_record([1, 2, 3, 0x8000]), 0x8000_0003_0002_0001)
        self.assertEqual(back.evm_record(0xFFFFFFFF, 0, 2, True), 0x180_FFFFFFFF)
        self.assertEqual(back.status_record(4, 255, 52, 7), 0x07_34_FF_04)

    def test_evm_saturates_and_skips_singular(self):
        tag0 = back.Tag(0, 1, 0, 0)
        tag1 = back.Tag(0, 1, 1, 0)
        far = back.pack_point((-32768, -32768))
        items = []
        for tag in [tag0, tag1, tag1, tag1]:
            items.append(back.Item(back.POINTS, tag, 0, 0, False, False, far))
            items.append(back.Item(back.POINTS, tag, 1, 0, True, False, far))
        items.append(back.Item(back.FRAME_END, back.Tag(0, 2, 0, 0), 0, 0, False, False, 0))
        for d in range(2, 48):
            items.insert(0, back.Item(back.POINTS, tag0, d, 0, False, False, back.pack_point((256, 256))))
        for s in range(1, 4):
            for d in range(48):
                items.insert(0, back.Item(back.POINTS, tag0, d, s, False, False, back.pack_point((256, 256))))
        out = back.evm(items, back.Context([4] * 4, 1, 0))
        sums = {(i.d, i.stream, i.total): i.data for i in out if i.kind == back.REC_EVM}
        self.assertEqual(sums[(0, 0, False)], back.SUM_LIMIT)
        self.assertEqual(sums[(1, 0, False)], 0)
        self.assertEqual(sums[(0, 0, True)], back.SUM_LIMIT)
        self.assertEqual(sums[(5, 2, False)], 0)


if __name__ == '__main__':
    unittest.main()
