import argparse
import cmath
import math
import pathlib
import random

from model import array

USED_BINS = list(range(38, 64)) + list(range(1, 27))
PILOT_BINS = [43, 57, 7, 21]
DATA_BINS = [b for b in USED_BINS if b not in PILOT_BINS]


def operand_bits(operand):
    m_re, m_im, x = operand
    return (m_im & 0xFFFF) << 22 | (m_re & 0xFFFF) << 6 | (x & 63)


def op_bits(equalize, first, last, final, addend, m, b, a, tag):
    """lane_op_t, packed in declaration order from the top."""
    value = equalize
    for field, width in [(first, 1), (last, 1), (final, 1), (addend, 1)]:
        value = value << width | field
    for operand in [m, b, a]:
        value = value << 38 | operand_bits(operand)
    return value << 12 | tag


def random_word(rng, low=0, high=63):
    """A normalized bank word, or now and then zero."""
    if rng.random() < 0.03:
        return 0
    exponent = rng.randint(low, high)
    big = rng.randint(2048, 4095) * rng.choice([1, -1])
    small = rng.randint(-4096, 4095)
    i, q = (big, small) if rng.random() < 0.5 else (small, big)
    i = max(-4096, min(4095, i))
    q = max(-4096, min(4095, q))
    return array.pack(i, q, exponent)


def random_fixed(rng):
    scale = rng.choice([16, 256, 4096, 32768])
    return (rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1))


def random_operand(rng):
    kind = rng.random()
    if kind < 0.4:
        return array.unpack_word(random_word(rng))
    if kind < 0.6:
        return array.unpack_fixed(random_fixed(rng))
    if kind < 0.7:
        return array.MINUS_ONE
    return array.reciprocal(array.unpack_word(random_word(rng, 10, 50)))


def lane_vectors(rng, count):
    """Inverse operations and equalization chains, with the expected lane outputs."""
    ops = []
    expected = []
    tag = 0
    while len(ops) < count:
        tag = (tag + 1) & 0xFFF
        if rng.random() < 0.6:
            m = random_operand(rng)
            b = random_operand(rng)
            final = int(rng.random() < 0.3)
            limit = array.W_EXPONENT_MAX if final else array.EXPONENT_MAX
            if rng.random() < 0.25:
                ops.append(op_bits(0, 1, 1, final, 0, m, b, (0, 0, 0), tag))
                expected.append((array.multiply_add(None, m, b, limit), tag))
            else:
                a = random_operand(rng)
                ops.append(op_bits(0, 1, 1, final, 1, m, b, a, tag))
                expected.append((array.multiply_add(a, m, b, limit), tag))
        else:
            words = [random_word(rng, 0, 32) if rng.random() > 0.05 else array.SINGULAR_WORD for r in range(4)]
            ys = [random_fixed(rng) for r in range(4)]
            inverse = array.Inverse([words] * 4, False, [0, 1, 2, 3], 0)
            x = array.equalize(inverse, ys)[0]
            for r in range(4):
                ops.append(op_bits(1, int(r == 0), int(r == 3), 0, 0, array.unpack_word(words[r]), array.unpack_fixed(ys[r]), (0, 0, 0), tag))
            expected.append(((x[1] & 0xFFFF) << 16 | (x[0] & 0xFFFF), tag))
    return ops, expected


def recip_vectors(rng, count):
    pivots = []
    expected = []
    for k in range(count):
        kind = rng.random()
        if kind < 0.5:
            pivot = array.unpack_word(random_word(rng))
        elif kind < 0.95:
            pivot = array.unpack_fixed(random_fixed(rng))
        else:
            pivot = (0, 0, rng.randint(0, 63))
        pivots.append(operand_bits(pivot))
        expected.append(operand_bits(array.reciprocal(pivot)))
    return pivots, expected


def complex_int(z):
    return (max(-32768, min(32767, round(z.real))), max(-32768, min(32767, round(z.imag))))


def channel(rng, u, scale):
    """H[r][s] of one subcarrier: mostly Gaussian, with a few classes on fixed subcarriers."""
    h = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) * scale / math.sqrt(2) for s in range(4)] for r in range(4)]
    if u == 5:
        order = [2, 0, 3, 1]
        turn = cmath.exp(2j * math.pi * rng.random())
        h = [[turn * scale if s == order[r] else 0 for s in range(4)] for r in range(4)]
    elif u == 10:
        for r in range(4):
            h[r][2] = complex(rng.randint(-1, 1), rng.randint(-1, 1))
    elif u == 20:
        h[0][0] *= 0.01
    elif u == 31:
        for r in range(4):
            h[r][3] = h[r][1] * 0.999 + complex(rng.gauss(0, 1), rng.gauss(0, 1))
    elif u == 44:
        h = [[v / 64 for v in row] for row in h]
    h = [[complex_int(v) for v in row] for row in h]

    # exact ties in the first pivot column: within a pair, and between the pair winners
    ties = {15: (0, 1), 25: (2, 3), 35: (1, 3), 45: (0, 2)}
    if u in ties:
        first, second = ties[u]
        size = max(abs(h[r][0][0]) + abs(h[r][0][1]) for r in range(4)) + 50
        h[first][0] = (size // 3, -(size - size // 3))
        h[second][0] = (-(size - size // 3), size // 3)
    return h


def received(rng, h, sent):
    y = []
    for r in range(4):
        z = sum(complex(*h[r][s]) * complex(*sent[s]) / 4096 for s in range(4))
        z += complex(rng.gauss(0, 2), rng.gauss(0, 2))
        y.append(complex_int(z))
    return y


def word(value):
    return (value[1] & 0xFFFF) << 16 | (value[0] & 0xFFFF)


def array_case(rng, out):
    """Two frames with their inverses, three data symbols and the expected pilots and bundles."""
    thresholds = [0x40, 0x300]
    frames = []
    for f in range(2):
        scale = [1200, 2500][f]
        h = [channel(rng, u, scale) for u in range(52)]
        inverses = [array.invert(h[u], thresholds[f]) for u in range(52)]
        frames.append((h, inverses))

    # H words as the estimator writes them: bank r, 208 + 4u + s
    h_words = []
    w_words = []
    for h, inverses in frames:
        for r in range(4):
            h_words.extend(word(h[u][r][s]) for u in range(52) for s in range(4))
            w_words.extend(inverses[u].words[r][s] for u in range(52) for s in range(4))
        w_words.extend(inverses[u].state for u in range(52))
    write_hex(out / 'h_words.hex', h_words, 8)
    write_hex(out / 'w_words.hex', w_words, 8)

    # data symbols: frame 0 has two, frame 1 one
    symbols = [0, 0, 1]
    y_words = []
    pilots = []
    bundles = []
    for n, f in enumerate(symbols):
        h, inverses = frames[f]
        y = [[(0, 0)] * 64 for r in range(4)]
        for u, b in enumerate(USED_BINS):
            sent = [(rng.choice(range(-15, 16, 2)) * 256, rng.choice(range(-15, 16, 2)) * 256) for s in range(4)]
            column = received(rng, h[u], sent)
            for r in range(4):
                y[r][b] = column[r]
        y_words.extend(word(y[r][b]) for r in range(4) for b in range(64))
        x = {b: array.equalize(inverses[u], [y[r][b] for r in range(4)]) for u, b in enumerate(USED_BINS)}
        for j, b in enumerate(PILOT_BINS):
            pilots.append(sum(word(x[b][s]) << (32 * s) for s in range(4)))
        for d, b in enumerate(DATA_BINS):
            singular = inverses[USED_BINS.index(b)].singular
            bundles.append(0 << 135 | d << 129 | singular << 128 | sum(word(x[b][s]) << (32 * s) for s in range(4)))
        bundles.append(1 << 135)
        if n == 1 or n == 2:
            count = sum(1 for inverse in frames[f][1] if inverse.singular)
            bundles.append(2 << 135 | count << 129)
    bundles.append(2 << 135)
    write_hex(out / 'y_words.hex', y_words, 8)
    write_hex(out / 'pilots.hex', pilots, 32)
    write_hex(out / 'bundles.hex', bundles, 35)
    counts = [sum(1 for inverse in inverses if inverse.singular) for h, inverses in frames]
    (out / 'array_counts.txt').write_text(f'{len(pilots)} {len(bundles)} {counts[0]} {counts[1]} {thresholds[0]} {thresholds[1]}\n')


def write_hex(path, values, digits):
    path.write_text(''.join(f'{v:0{digits}x}\n' for v in values))


def main():
    parser = argparse.ArgumentParser(description='vectors for the array unit benches')
    parser.add_argument('--out', type=pathlib.Path, required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--count', type=int, default=4000)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)

    ops, expected = lane_vectors(rng, arguments.count)
    write_hex(arguments.out / 'lane_ops.hex', ops, 33)
    write_hex(arguments.out / 'lane_expected.hex', [word << 12 | tag for word, tag in expected], 11)
    (arguments.out / 'lane_counts.txt').write_text(f'{len(ops)} {len(expected)}\n')

    pivots, reciprocals = recip_vectors(rng, arguments.count)
    write_hex(arguments.out / 'recip_in.hex', pivots, 10)
    write_hex(arguments.out / 'recip_expected.hex', reciprocals, 10)

    array_case(rng, arguments.out)


if __name__ == '__main__':
    main()
