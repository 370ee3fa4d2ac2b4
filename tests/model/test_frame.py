import random
import unittest

import numpy

from model import frame, transmit
from model.frame import SYMBOL_BEATS

QPSK = 1


def signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def idle_beats(count):
    return [(0, 0, 0)] * count


def descriptor(symbols, skip=0, mods=(0, 0, 0, 0)):
    return (1, 0, transmit.descriptor(symbols, skip, mods))


def ended(beats, config=frame.Config()):
    return [(f.code, f.complete_symbols(), f.sequence) for f in frame.frames(beats, config)]


def misplaced(records, points):
    """Point records whose value is not nearest to the sent QPSK point."""
    wrong = 0
    for tuser, tlast, tdata in records:
        if tuser != frame.REC_POINT:
            continue
        n = (tdata >> 40) & 0xFF
        s = (tdata >> 38) & 3
        d = frame.DATA_BINS.index((tdata >> 32) & 63)
        i, q = points[n][s][d]
        if (signed16(tdata) >= 0) != (i > 0) or (signed16(tdata >> 16) >= 0) != (q > 0):
            wrong += 1
    return wrong


class RulesTest(unittest.TestCase):
    def frame_beats(self, symbols, skip=0):
        beats = [descriptor(symbols, skip)] + idle_beats(skip + SYMBOL_BEATS * (4 + symbols))
        beats[-1] = (0, 1, 0)
        return beats

    def test_good_frames_and_sequence(self):
        beats = idle_beats(3) + self.frame_beats(1) + self.frame_beats(2, skip=7)
        self.assertEqual(ended(beats), [(0, 5, 0), (0, 6, 1)])

    def test_early_last(self):
        beats = self.frame_beats(2)
        position = 1 + 5 * SYMBOL_BEATS - 1
        beats = beats[:position] + [(0, 1, 0)]
        self.assertEqual(ended(beats), [(1, 4, 0)])

    def test_missing_last_then_late_last(self):
        beats = self.frame_beats(1)
        beats[-1] = (0, 0, 0)
        beats += [(0, 0, 0), (0, 1, 0)] + self.frame_beats(1)
        self.assertEqual(ended(beats), [(2, 5, 0), (0, 5, 1)])

    def test_user_inside_starts_next_frame(self):
        beats = self.frame_beats(3)[:1 + 5 * SYMBOL_BEATS + 10] + self.frame_beats(1)
        self.assertEqual(ended(beats), [(3, 5, 0), (0, 5, 1)])

    def test_user_inside_training(self):
        beats = self.frame_beats(2)[:1 + 3 * SYMBOL_BEATS + 100] + self.frame_beats(1)
        self.assertEqual(ended(beats), [(3, 3, 0), (0, 5, 1)])

    def test_early_last_inside_training(self):
        beats = self.frame_beats(2)[:1 + 3 * SYMBOL_BEATS + 100] + [(0, 1, 0)] + self.frame_beats(1)
        self.assertEqual(ended(beats), [(1, 3, 0), (0, 5, 1)])

    def test_training_cut_sends_status_only(self):
        beats = self.frame_beats(2)[:1 + 3 * SYMBOL_BEATS + 100] + [descriptor(0)]
        self.assertEqual(frame.run(beats), [(frame.REC_STATUS, 1, frame.CODE_USER_INSIDE),
                                            (frame.REC_STATUS, 1, 1 << 24 | frame.CODE_BAD_DESCRIPTOR)])

    def test_bad_descriptors(self):
        beats = [descriptor(0)] + idle_beats(4) + [descriptor(1, mods=(0, 5, 0, 0))] + idle_beats(2) + self.frame_beats(1)
        self.assertEqual(ended(beats), [(4, 0, 0), (4, 0, 1), (0, 5, 2)])

    def test_open_frame_not_ended(self):
        self.assertEqual(ended(self.frame_beats(1)[:-1]), [])

    def test_disabled_accepts_nothing(self):
        self.assertEqual(ended(self.frame_beats(1), frame.Config(enable=0)), [])

    def test_check_sees_wrong_code(self):
        beats = self.frame_beats(1)
        beats[-1] = (0, 0, 0)
        self.assertNotEqual(ended(beats), [(0, 5, 0)])

    def test_saturation(self):
        self.assertEqual(frame.saturating_add(frame.SUM_LIMIT - 5, 10), frame.SUM_LIMIT)
        self.assertEqual(frame.saturating_add(5, 10), 15)


class DecodeTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(21)
        response = transmit.channel('random', numpy.random.default_rng(21), condition_limit=10)
        cls.transmission = transmit.frame(rng, response, [QPSK] * 4, 2, drift=(0.2, -0.4, 0.6, -0.8))
        cls.records = frame.run(cls.transmission.beats)

    def test_points_slice_to_sent(self):
        self.assertEqual(misplaced(self.records, self.transmission.points), 0)

    def test_check_sees_other_points(self):
        other = transmit.frame(random.Random(22), transmit.channel('permutation', numpy.random.default_rng(22)), [QPSK] * 4, 2)
        self.assertGreater(misplaced(self.records, other.points), 100)

    def test_record_order(self):
        kinds = [tuser for tuser, tlast, tdata in self.records]
        point_block = [frame.REC_POINT] * (48 * 4) + [frame.REC_PHASE]
        self.assertEqual(kinds, point_block * 2 + [frame.REC_EVM] * (49 * 4) + [frame.REC_STATUS])
        self.assertEqual([tlast for tuser, tlast, tdata in self.records].count(1), 1)
        self.assertEqual(self.records[-1][1], 1)

    def test_evm_below_40_db(self):
        totals = [tdata & 0xFFFFFFFF for tuser, tlast, tdata in self.records if tuser == frame.REC_EVM and (tdata >> 40) & 1]
        self.assertEqual(len(totals), 4)
        for total in totals:
            self.assertLess(total, 1e-4 * 2 * 48 * 2 * 2048 * 2048)

    def test_aborted_frame_sends_no_evm(self):
        beats = list(self.transmission.beats)
        tuser, tlast, tdata = beats[-1]
        beats[-1] = (tuser, 0, tdata)
        records = frame.run(beats)
        kinds = [tuser for tuser, tlast, tdata in records]
        self.assertEqual(kinds, ([frame.REC_POINT] * (48 * 4) + [frame.REC_PHASE]) * 2 + [frame.REC_STATUS])
        self.assertEqual(records[-1][2] & 0xFFFF, 2 << 8 | frame.CODE_MISSING_LAST)

    def test_points_disabled(self):
        records = frame.run(self.transmission.beats, frame.Config(points_enable=0))
        kinds = [tuser for tuser, tlast, tdata in records]
        self.assertEqual(kinds, [frame.REC_PHASE] * 2 + [frame.REC_EVM] * (49 * 4) + [frame.REC_STATUS])


class SingularTest(unittest.TestCase):
    def test_zero_column(self):
        response = transmit.channel('zero_column', numpy.random.default_rng(23))
        records = frame.run(transmit.frame(random.Random(23), response, [QPSK] * 4, 1).beats)
        points = [tdata for tuser, tlast, tdata in records if tuser == frame.REC_POINT]
        sums = [tdata & 0xFFFFFFFF for tuser, tlast, tdata in records if tuser == frame.REC_EVM]
        self.assertEqual(len(points), 48 * 4)
        self.assertTrue(all((tdata >> 48) & 1 and tdata & 0xFFFFFFFF == 0 for tdata in points))
        self.assertEqual(sums, [0] * (49 * 4))
        self.assertEqual((records[-1][2] >> 16) & 0x3F, 52)


class TransformTest(unittest.TestCase):
    def test_guard_dropped(self):
        block = []
        for b in range(SYMBOL_BEATS):
            i, q = b // 4 - 40, 3 * (b % 4) - 5
            block.append((q & 0xFFF) << 16 | (i & 0xFFF) | 0xF000F000)
        y = frame.transform(block)
        for r in range(4):
            self.assertEqual(y[r], frame.fft.fft64([(2 * (k - 40), 2 * (3 * r - 5)) for k in range(16, 80)]))


if __name__ == '__main__':
    unittest.main()
