import random
import unittest

import numpy

from model import frame, transmit
from model.frame import SYMBOL_BEATS

QAM256 = 4


def guard_errors(beats):
    """Guard samples that are not a copy of the symbol's last 16 samples."""
    errors = 0
    body = [tdata for tuser, tlast, tdata in beats[1:]]
    for start in range(0, len(body), SYMBOL_BEATS):
        symbol = body[start:start + SYMBOL_BEATS]
        errors += sum(1 for b in range(64) if symbol[b] != symbol[b + 256])
    return errors


class TransmitTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.response = transmit.channel('random', numpy.random.default_rng(31))
        cls.transmission = transmit.frame(random.Random(31), cls.response, [QAM256] * 4, 2)

    def test_guard_is_cyclic_prefix(self):
        self.assertEqual(guard_errors(self.transmission.beats), 0)

    def test_check_sees_shifted_guard(self):
        beats = self.transmission.beats[:1] + self.transmission.beats[2:] + self.transmission.beats[-1:]
        self.assertGreater(guard_errors(beats), 0)

    def test_frame_layout(self):
        beats = self.transmission.beats
        self.assertEqual(len(beats), 1 + SYMBOL_BEATS * 6)
        self.assertEqual([tuser for tuser, tlast, tdata in beats].count(1), 1)
        self.assertEqual(beats[0][0], 1)
        self.assertEqual([tlast for tuser, tlast, tdata in beats].count(1), 1)
        self.assertEqual(beats[-1][1], 1)
        self.assertEqual(frame.descriptor_fields(beats[0][2]), (2, 0, [QAM256] * 4))

    def test_default_level_does_not_clip(self):
        self.assertEqual(self.transmission.clipped, 0)
        self.assertGreater(self.transmission.peak, 0.5 * transmit.SAMPLE_LIMIT)

    def test_clipping_counted(self):
        loud = transmit.frame(random.Random(31), self.response, [QAM256] * 4, 2, level=4 * transmit.LEVEL)
        self.assertGreater(loud.clipped, 0)
        samples = [frame.sample(tdata) for tuser, tlast, tdata in loud.beats[1:]]
        self.assertEqual(max(max(abs(i), abs(q)) for i, q in samples), transmit.SAMPLE_LIMIT + 1)


if __name__ == '__main__':
    unittest.main()
