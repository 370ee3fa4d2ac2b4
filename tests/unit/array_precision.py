import argparse
import math
import random
import sys

import numpy

from model import array, chest, fft, transmit
from model.frame import DATA_BINS, GUARD_BEATS, SYMBOL_BEATS, TRAINING_SYMBOLS, USED_BINS, sample

QAM256 = 4
AVERAGE_POWER = 170 * 256 * 256
CLASSES = ['random', 'permutation', 'h00_down']
CONDITION_LIMIT = 10


def spectra(block):
    """Fixed-point FFT outputs y[r][bin] of one symbol."""
    y = []
    for r in range(4):
        samples = [sample(block[b]) for b in range(GUARD_BEATS + r, SYMBOL_BEATS, 4)]
        y.append(fft.fft64([(2 * i, 2 * q) for i, q in samples]))
    return y


def decibels(error, count):
    return 10 * math.log10(max(error, 1e-30) / (count * AVERAGE_POWER))


def study(kind, channels, symbols, seed):
    rng = random.Random(seed)
    generator = numpy.random.default_rng(seed)
    own = 0.0
    total = 0.0
    points = 0
    singular = 0
    limit = None if kind == 'permutation' else CONDITION_LIMIT
    for k in range(channels):
        response = transmit.channel(kind, generator, limit)
        transmission = transmit.frame(rng, response, [QAM256] * 4, symbols)
        beats = [tdata for tuser, tlast, tdata in transmission.beats[1:]]
        blocks = [beats[n * SYMBOL_BEATS:(n + 1) * SYMBOL_BEATS] for n in range(TRAINING_SYMBOLS + symbols)]

        # integer channel estimate, then the array and a floating-point inverse of the same H
        train = []
        for t in range(TRAINING_SYMBOLS):
            y = spectra(blocks[t])
            train.append([[y[r][b] for b in USED_BINS] for r in range(4)])
        h = chest.estimate(train)
        inverses = []
        exact = []
        for u in range(len(USED_BINS)):
            matrix = [[h[r][s][u] for s in range(4)] for r in range(4)]
            inverses.append(array.invert(matrix, 0x40))
            exact.append(numpy.linalg.inv(numpy.array([[complex(*v) for v in row] for row in matrix])) * 4096)

        for n in range(symbols):
            y = spectra(blocks[TRAINING_SYMBOLS + n])
            for d, b in enumerate(DATA_BINS):
                u = USED_BINS.index(b)
                if inverses[u].singular:
                    singular += 4
                    continue
                column = [y[r][b] for r in range(4)]
                x = array.equalize(inverses[u], column)
                reference = exact[u] @ numpy.array([complex(*v) for v in column])
                for s in range(4):
                    z = complex(*x[s])
                    own += abs(z - reference[s]) ** 2
                    total += abs(z - complex(*transmission.points[n][s][d])) ** 2
                    points += 1
    return decibels(own, points), decibels(total, points), points, singular


def main():
    parser = argparse.ArgumentParser(description="error of the array's inverse and equalization against floating point on the same H and y")
    parser.add_argument('--channels', type=int, default=6)
    parser.add_argument('--symbols', type=int, default=2)
    parser.add_argument('--seed', type=int, default=5)
    parser.add_argument('--limit', type=float, default=-52.0, help='largest array error allowed, dB below the 256-QAM power')
    arguments = parser.parse_args()

    failed = False
    print(f'{"class":<12} {"array dB":>9} {"total dB":>9} {"points":>7} {"singular":>8}')
    for kind in CLASSES:
        own, total, points, singular = study(kind, arguments.channels, arguments.symbols, arguments.seed)
        print(f'{kind:<12} {own:9.1f} {total:9.1f} {points:7d} {singular:8d}')
        if points == 0 or own > arguments.limit:
            failed = True
    print('FAIL' if failed else 'PASS', f'array error limit {arguments.limit} dB')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
