import argparse
import pathlib
import random

from model import array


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


if __name__ == '__main__':
    main()
