import argparse
import math
import random

import numpy

from model import chest, frame, transmit
from model.frame import DATA_BINS, GUARD_BEATS, PILOT_BINS, PILOT_VALUES, SYMBOL_BEATS, TRAINING_SYMBOLS, USED_BINS

QAM256 = 4
AVERAGE_POWER = 170 * 256 * 256
CLASSES = ['random', 'permutation', 'h00_down']
DRIFT = (0.03, -0.05, 0.08, -0.02)

# a 4x4 channel with Gaussian entries has no bounded mean noise gain under
# zero forcing, so random draws are limited to keep the figure the engine's
CONDITION_LIMIT = 10


def signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def fixed_points(records):
    """Points of the bit-accurate model by (n, s, d), and the sum of its EVM totals."""
    points = {}
    reported = 0
    for tuser, tlast, tdata in records:
        if tuser == frame.REC_EVM and (tdata >> 40) & 1:
            reported += tdata & 0xFFFFFFFF
        if tuser == frame.REC_POINT and not (tdata >> 48) & 1:
            key = ((tdata >> 40) & 0xFF, (tdata >> 38) & 3, DATA_BINS.index((tdata >> 32) & 63))
            points[key] = complex(signed(tdata, 16), signed(tdata >> 16, 16))
    return points, reported


def float_spectra(block):
    """FFT outputs of one symbol in floating point, at the fixed-point FFT's scale (DFT / 4)."""
    samples = numpy.array([[complex(*frame.sample(block[b])) for b in range(GUARD_BEATS + r, SYMBOL_BEATS, 4)] for r in range(4)])
    return numpy.fft.fft(samples, axis=1) / 4


def float_points(transmission):
    """Points by (n, s, d) of the same chain in floating point, on the same 12-bit samples."""
    beats = [tdata for tuser, tlast, tdata in transmission.beats[1:]]
    blocks = [beats[k * SYMBOL_BEATS:(k + 1) * SYMBOL_BEATS] for k in range(len(beats) // SYMBOL_BEATS)]
    ltf = numpy.array(chest.LTF, dtype=float)
    p = numpy.array(chest.P, dtype=float)

    train = numpy.array([float_spectra(blocks[t])[:, USED_BINS] for t in range(TRAINING_SYMBOLS)])
    h = numpy.einsum('st,tru->rsu', p, train) * ltf / 4
    w = numpy.linalg.inv(numpy.moveaxis(h, 2, 0)) * transmit.ONE

    points = {}
    for n, block in enumerate(blocks[TRAINING_SYMBOLS:]):
        y = float_spectra(block)[:, USED_BINS]
        x = numpy.einsum('usr,ru->su', w, y)
        pilots = numpy.array([x[:, USED_BINS.index(b)] * PILOT_VALUES[j] for j, b in enumerate(PILOT_BINS)])
        total = pilots.sum(axis=0)
        coef = numpy.conj(total) / numpy.abs(total)
        for s in range(4):
            for d, b in enumerate(DATA_BINS):
                points[(n, s, d)] = x[s, USED_BINS.index(b)] * coef[s]
    return points


def decibels(error, count):
    return 10 * math.log10(error / (count * AVERAGE_POWER))


def study(kind, channels, symbols, seed, condition_limit):
    rng = random.Random(seed)
    generator = numpy.random.default_rng(seed)
    result = {'class': kind, 'reported': 0, 'model': 0.0, 'float': 0.0, 'own': 0.0, 'points': 0, 'sent': 0, 'clipped': 0, 'peak': 0.0}
    limit = None if kind == 'permutation' else condition_limit
    for k in range(channels):
        response = transmit.channel(kind, generator, limit)
        transmission = transmit.frame(rng, response, [QAM256] * 4, symbols, drift=DRIFT)
        records = frame.run(transmission.beats)
        status = records[-1][2]
        if status & 0xFF != frame.CODE_OK:
            raise RuntimeError(f'{kind} frame {k} ended with code {status & 0xFF}')
        fixed, reported = fixed_points(records)
        floating = float_points(transmission)
        result['reported'] += reported
        for key, z in fixed.items():
            n, s, d = key
            sent = complex(*transmission.points[n][s][d])
            result['model'] += abs(z - sent) ** 2
            result['float'] += abs(floating[key] - sent) ** 2
            result['own'] += abs(z - floating[key]) ** 2
        result['points'] += len(fixed)
        result['sent'] += symbols * 4 * len(DATA_BINS)
        result['clipped'] += transmission.clipped
        result['peak'] = max(result['peak'], transmission.peak)
    if result['points'] == 0:
        raise RuntimeError(f'{kind}: every point is singular')
    result['agree'] = result['reported'] == round(result['model'])
    for name in ['reported', 'model', 'float', 'own']:
        result[name + ' dB'] = decibels(result[name], result['points'])
    return result


def main():
    parser = argparse.ArgumentParser(description='EVM floor of the engine on noiseless 256-QAM frames')
    parser.add_argument('--channels', type=int, default=16, help='channel draws per class')
    parser.add_argument('--symbols', type=int, default=4, help='data symbols per frame')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--condition-limit', type=float, default=CONDITION_LIMIT, help='largest condition number of a drawn channel')
    parser.add_argument('--limit', type=float, default=-42.0, help='largest EVM allowed, dB')
    arguments = parser.parse_args()

    print(f'{"class":<12} {"model dB":>9} {"float dB":>9} {"own dB":>7} {"points":>7} {"singular":>8} {"clipped":>7} {"peak":>5}')
    failed = False
    for kind in CLASSES:
        result = study(kind, arguments.channels, arguments.symbols, arguments.seed, arguments.condition_limit)
        print(f'{kind:<12} {result["reported dB"]:9.1f} {result["float dB"]:9.1f} {result["own dB"]:7.1f} {result["points"]:7d} '
              f'{result["sent"] - result["points"]:8d} {result["clipped"]:7d} {result["peak"]:5.0f}')
        if not result['agree']:
            print(f'{kind}: the EVM sums ({result["reported dB"]:.2f} dB) disagree with the errors against the sent points ({result["model dB"]:.2f} dB)')
            failed = True
        if result['reported dB'] > arguments.limit:
            failed = True
    if failed:
        print(f'FAIL: a floor is above {arguments.limit} dB or a sum disagrees')
        raise SystemExit(1)
    print(f'PASS: every floor is at or below {arguments.limit} dB')


if __name__ == '__main__':
    main()
