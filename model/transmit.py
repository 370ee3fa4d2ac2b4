import math

import numpy

from model import chest, fft
from model.back import OUTER, STEP
from model.frame import DATA_BINS, GUARD_BEATS, PILOT_BINS, PILOT_VALUES, SYMBOL_BEATS, TRAINING_SYMBOLS, USED_BINS

ONE = 4096

# RMS of I and of Q, in LSB, of a receive channel that carries the training
# symbols through a channel of unit row power. 256-QAM frames of N = 8 over
# the random class then peak at 1,475 LSB (median of 60 draws) and at most
# 1,982, so they nearly fill the 12-bit range without clipping.
LEVEL = 400

SAMPLE_LIMIT = 2047
CHANNEL_KINDS = ['random', 'permutation', 'zero_column', 'h00_down', 'notch', 'real']
DELAYS = [0, 1, 3]


class Transmission:
    def __init__(self):
        self.beats = []
        self.points = []
        self.clipped = 0
        self.peak = 0.0


def random_points(rng, mod, count):
    levels = list(range(-OUTER[mod], OUTER[mod] + 1, 2))
    points = []
    for k in range(count):
        i = rng.choice(levels) * STEP[mod]
        q = 0 if mod == 0 else rng.choice(levels) * STEP[mod]
        points.append((i, q))
    return points


def descriptor(symbols, skip, mods, ignored=0):
    tdata = symbols | skip << 8 | ignored << 28
    for s, m in enumerate(mods):
        tdata |= m << (16 + 3 * s)
    return tdata


def taps(generator, delays):
    """Frequency response on 64 bins of 4x4 channels, each a sum of delayed complex Gaussian taps."""
    power = numpy.array([0.5 ** k for k in range(len(delays))])
    power /= power.sum() * 4
    response = numpy.zeros((64, 4, 4), dtype=complex)
    bins = numpy.arange(64)
    for k, delay in enumerate(delays):
        gains = (generator.normal(size=(4, 4)) + 1j * generator.normal(size=(4, 4))) * math.sqrt(power[k] / 2)
        phases = numpy.exp(-2j * math.pi * bins * delay / 64)
        response += phases[:, None, None] * gains[None, :, :]
    return response


def channel(kind, generator, condition_limit=None):
    """H[bin][r][s] for one channel class, scaled to unit expected power per receive row.

    With a condition limit, draws whose largest condition number over the used
    subcarriers exceeds it are drawn again.
    """
    while True:
        response = draw(kind, generator)
        if condition_limit is None or numpy.linalg.cond(response[USED_BINS]).max() <= condition_limit:
            return response


def draw(kind, generator):
    if kind == 'random':
        return taps(generator, DELAYS)
    if kind == 'permutation':
        order = generator.permutation(4)
        matrix = numpy.zeros((4, 4), dtype=complex)
        matrix[numpy.arange(4), order] = numpy.exp(2j * math.pi * generator.random())
        return numpy.repeat(matrix[None, :, :], 64, axis=0)
    if kind == 'zero_column':
        response = taps(generator, DELAYS)
        response[:, :, 2] = 0
        return response
    if kind == 'h00_down':
        response = taps(generator, DELAYS)
        response[:, 0, 0] *= 0.01
        return response
    if kind == 'notch':
        # stream 1 passes a filter with zeros at bins 3 (data) and 57 (pilot),
        # so those two subcarriers are singular and their neighbours are weak
        response = taps(generator, DELAYS)
        bins = numpy.arange(64)
        notch = numpy.ones(64, dtype=complex)
        for zero in [3, 57]:
            notch *= (1 - numpy.exp(-2j * math.pi * (bins - zero) / 64)) / 2
        response[:, :, 1] *= notch[:, None]
        return response
    if kind == 'real':
        # the same real Gaussian gains on every bin, so that the channel estimate and the inverse's
        # operands are real on most subcarriers
        matrix = generator.normal(size=(4, 4)) * 0.5
        return numpy.repeat(matrix[None, :, :].astype(complex), 64, axis=0)
    raise ValueError(kind)


def spectrum(values):
    """64-bin vector per transmitter from values[s][u] in used-index order."""
    x = numpy.zeros((4, 64), dtype=complex)
    for s in range(4):
        for u, b in enumerate(USED_BINS):
            x[s, b] = values[s][u]
    return x


def training_spectrum(t):
    return spectrum([[chest.P[s][t] * chest.LTF[u] for u in range(52)] for s in range(4)])


def data_spectrum(points, rotation, gain):
    values = []
    for s in range(4):
        row = {}
        for j, b in enumerate(PILOT_BINS):
            row[b] = PILOT_VALUES[j]
        for d, b in enumerate(DATA_BINS):
            row[b] = complex(*points[s][d]) / ONE
        turn = gain * numpy.exp(1j * rotation[s])
        values.append([row[b] * turn for b in USED_BINS])
    return spectrum(values)


def waveform(x, response, level):
    """80 complex samples (guard first) per receive channel, before quantization."""
    y = numpy.einsum('brs,sb->rb', response, x)
    time = numpy.fft.ifft(y, axis=1) * 64 / math.sqrt(52) * level * math.sqrt(2)
    return numpy.concatenate([time[:, 48:], time], axis=1)


def quantize(value, transmission):
    peak = max(abs(value.real), abs(value.imag))
    transmission.peak = max(transmission.peak, peak)
    result = []
    for part in [value.real, value.imag]:
        v = math.floor(part + 0.5)
        if v > SAMPLE_LIMIT or v < -SAMPLE_LIMIT - 1:
            transmission.clipped += 1
            v = max(-SAMPLE_LIMIT - 1, min(SAMPLE_LIMIT, v))
        result.append(v)
    return result


def pack(i, q, upper, rng):
    tdata = (i & 0xFFF) | (q & 0xFFF) << 16
    if upper == 'sign':
        tdata = (i & 0xFFFF) | (q & 0xFFFF) << 16
    elif upper == 'random':
        tdata |= rng.getrandbits(4) << 12 | rng.getrandbits(4) << 28
    return tdata


def frame(rng, response, mods, symbols, level=LEVEL, skip=0, drift=(0.0, 0.0, 0.0, 0.0), upper='zero', points=None, gain=1.0):
    """One frame of ingress beats: descriptor, skip beats, training and data symbols, tlast on the last beat.

    Data symbol n of stream s is turned by (n + 1) * drift[s] radians, pilots
    included, so that the phase tracker has a common phase to remove. Data
    symbols are sent at gain times the training amplitude.
    """
    transmission = Transmission()
    if points is None:
        points = [[random_points(rng, mods[s], len(DATA_BINS)) for s in range(4)] for n in range(symbols)]
    transmission.points = points

    transmission.beats.append((1, 0, descriptor(symbols, skip, mods)))
    for k in range(skip):
        transmission.beats.append((0, 0, rng.getrandbits(32)))

    spectra = [training_spectrum(t) for t in range(TRAINING_SYMBOLS)]
    for n in range(symbols):
        spectra.append(data_spectrum(points[n], [(n + 1) * drift[s] for s in range(4)], gain))
    for x in spectra:
        time = waveform(x, response, level)
        for b in range(SYMBOL_BEATS):
            i, q = quantize(time[b % 4, b // 4], transmission)
            transmission.beats.append((0, 0, pack(i, q, upper, rng)))

    tuser, tlast, tdata = transmission.beats[-1]
    transmission.beats[-1] = (tuser, 1, tdata)
    return transmission


def third_butterfly(block):
    """Sums and differences of the FFT's third radix-2 butterfly for 64 FFT inputs, before saturation."""
    data = [(int(re), int(im)) for re, im in block]
    data = fft.bf2i(data, 32)
    data = fft.bf2ii(data, 16)
    data = fft.rotate(data, 1)
    data = fft.bf2i(data, 8)
    data = fft.bf2ii(data, 4)
    data = fft.rotate(data, 2)
    result = list(data)
    for m in range(fft.POINTS):
        if not m & 2:
            (a_re, a_im), (b_re, b_im) = data[m], data[m + 2]
            result[m] = (a_re + b_re, a_im + b_im)
            result[m + 2] = (a_re - b_re, a_im - b_im)
    return result


def overdrive(position, part, sign):
    """64 samples at full scale that push one part (0 real, 1 imaginary) of one output of the third butterfly
    as far as they can in the direction of sign. No input takes the two twiddle multipliers or the first two
    butterflies beyond 16 bits, so this butterfly is the FFT's only saturation that a frame reaches."""
    probe = 1 << 12
    samples = []
    for n in range(fft.POINTS):
        weights = []
        for unit in [(probe, 0), (0, probe)]:
            block = [(0, 0)] * fft.POINTS
            block[n] = unit
            weights.append(third_butterfly(block)[position][part])
        samples.append(tuple(SAMPLE_LIMIT if w * sign >= 0 else -SAMPLE_LIMIT - 1 for w in weights))
    return samples


def overdrive_symbols(targets, rng):
    """Beats of data symbols whose receive channels carry overdrive blocks, one (position, part, sign) each,
    with a cyclic guard; the FFT sees twice each sample."""
    beats = []
    for symbol in range(0, len(targets), 4):
        channels = [overdrive(*target) for target in targets[symbol:symbol + 4]]
        for r, samples in enumerate(channels):
            block = [(2 * i, 2 * q) for i, q in samples]
            level = third_butterfly(block)[targets[symbol + r][0]][targets[symbol + r][1]]
            if abs(level) <= 32768 or (level > 0) != (targets[symbol + r][2] > 0):
                raise ValueError(f'overdrive {targets[symbol + r]} reaches only {level}')
        for b in range(SYMBOL_BEATS):
            n = (b - GUARD_BEATS) // 4 if b >= GUARD_BEATS else fft.POINTS - GUARD_BEATS // 4 + b // 4
            i, q = channels[b % 4][n]
            beats.append((0, 0, pack(i, q, 'zero', rng)))
    return beats
