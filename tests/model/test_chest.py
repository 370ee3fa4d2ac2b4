import random
import unittest

from model import chest

# 802.11a long training sequence (IEEE 802.11a-1999, 17.3.3), subcarriers -26 to -1 and 1 to 26
NEGATIVE = '++--++-+-++++++--++-+-++++'
POSITIVE = '+--++-+-+-----++--+-+-++++'


def orthogonal(matrix):
    size = len(matrix)
    return all(sum(matrix[a][t] * matrix[b][t] for t in range(size)) == (size if a == b else 0)
               for a in range(size) for b in range(size))


class ChestTest(unittest.TestCase):
    def test_ltf(self):
        text = NEGATIVE + POSITIVE
        self.assertEqual(len(text), 52)
        self.assertEqual(list(chest.LTF), [1 if c == '+' else -1 for c in text])

    def test_training_matrix_orthogonal(self):
        self.assertTrue(orthogonal(chest.P))

    def test_check_sees_flipped_sign(self):
        bad = [list(row) for row in chest.P]
        bad[2][3] = -bad[2][3]
        self.assertFalse(orthogonal(bad))

    def test_estimate_recovers_channel(self):
        rng = random.Random(4)
        h = [[[(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for u in range(52)] for s in range(4)] for r in range(4)]
        train = []
        for t in range(4):
            symbol = []
            for r in range(4):
                row = []
                for u in range(52):
                    re = sum(h[r][s][u][0] * chest.P[s][t] * chest.LTF[u] for s in range(4))
                    im = sum(h[r][s][u][1] * chest.P[s][t] * chest.LTF[u] for s in range(4))
                    row.append((re, im))
                symbol.append(row)
            train.append(symbol)
        self.assertEqual(chest.estimate(train), h)


if __name__ == '__main__':
    unittest.main()
