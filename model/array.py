# A bank word is {exponent[5:0], Q[12:0], I[12:0]} with the value
# (I + jQ) * 2**(exponent - 44); exponent 63 with zero mantissas marks a
# singular subcarrier. The datapath unpacks every operand to 16-bit mantissas
# and a 6-bit exponent x, value m * 2**(x - 47): a bank word has m = mantissa
# << 3 and x = exponent, a 16-bit fixed word (H, y) has x = 47.
MANTISSA_BITS = 13
MANTISSA_MAX = (1 << (MANTISSA_BITS - 1)) - 1
MANTISSA_MIN = -(1 << (MANTISSA_BITS - 1))
EXPONENT_MAX = 63
W_EXPONENT_MAX = 32
SINGULAR_WORD = EXPONENT_MAX << 26
FIXED_EXPONENT = 47
MINUS_ONE = (-(1 << 14), 0, 33)

STATE_ADDRESS = 416
STATE_BANK = 0

# reciprocal seed: 1/f for f in [1, 2) from its top seven fraction bits, 2**9 scale
SEED_BITS = 7
SEED = [round(65536 / ((1 << SEED_BITS) + k + 0.5)) for k in range(1 << SEED_BITS)]


def signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def significant(v):
    """Bits of a two's complement value without its sign."""
    return (v if v >= 0 else ~v).bit_length()


def clamp(v, low, high):
    return max(low, min(high, v))


def pack(i, q, exponent):
    return (exponent & 63) << 26 | (q & 0x1FFF) << 13 | (i & 0x1FFF)


def unpack_word(word):
    """Stored word to a datapath operand (m_i, m_q, x)."""
    return (signed(word, 13) << 3, signed(word >> 13, 13) << 3, (word >> 26) & 63)


def unpack_fixed(value):
    """16-bit fixed (re, im), as H from the channel estimator and y from the FFT."""
    return (value[0], value[1], FIXED_EXPONENT)


def is_singular_word(word):
    return word == SINGULAR_WORD


def magnitude(operand):
    return abs(operand[0]) + abs(operand[1])


def larger(a, b):
    """True when |I| + |Q| of operand a exceeds that of b, exactly."""
    return magnitude(a) << max(a[2] - b[2], 0) > magnitude(b) << max(b[2] - a[2], 0)


def round_shift(v, shift):
    """v / 2**shift rounded half up; a negative shift is exact."""
    if shift <= 0:
        return v << -shift
    return (v + (1 << (shift - 1))) >> shift


def normalize(s_i, s_q, scale, exponent_max):
    """Sum (s_i + j s_q) * 2**(scale - 94) to a stored word.

    The mantissas are rounded half up to 13 bits, the positive extreme held at
    4095. A result below the smallest normal value is flushed to zero; above
    the exponent limit the exponent is held at the limit and the mantissas are
    kept.
    """
    if s_i == 0 and s_q == 0:
        return 0
    shift = max(significant(s_i), significant(s_q)) - (MANTISSA_BITS - 1)
    exponent = scale - 50 + shift
    if exponent < 0:
        return 0
    i = clamp(round_shift(s_i, shift), MANTISSA_MIN, MANTISSA_MAX)
    q = clamp(round_shift(s_q, shift), MANTISSA_MIN, MANTISSA_MAX)
    return pack(i, q, min(exponent, exponent_max))


def multiply_add(addend, m, b, exponent_max=EXPONENT_MAX):
    """One lane operation of the inverse: addend + m * b, as a stored word.

    The product keeps its full 33 bits. The term with the smaller scale is
    shifted right (floor) onto the other, the addend's mantissa sitting 16 bits
    up, and the sum is normalized.
    """
    p_i = m[0] * b[0] - m[1] * b[1]
    p_q = m[0] * b[1] + m[1] * b[0]
    p_scale = m[2] + b[2]
    if addend is None:
        return normalize(p_i, p_q, p_scale, exponent_max)
    a_i = addend[0] << 16
    a_q = addend[1] << 16
    a_scale = addend[2] + 31
    if p_scale >= a_scale:
        shift = p_scale - a_scale
        return normalize(p_i + (a_i >> shift), p_q + (a_q >> shift), p_scale, exponent_max)
    shift = a_scale - p_scale
    return normalize(a_i + (p_i >> shift), a_q + (p_q >> shift), a_scale, exponent_max)


def reciprocal(p):
    """-1/p as a datapath operand, through conj(p) / |p|^2 and one Newton step on a table seed."""
    if p[0] == 0 and p[1] == 0:
        return (0, 0, 0)

    # mantissas to 15 significant bits
    shift = 15 - max(significant(p[0]), significant(p[1]))
    a = p[0] << shift
    b = p[1] << shift
    x = p[2] - shift

    # |p|^2 to [2**31, 2**32), top 16 bits
    square = a * a + b * b
    lead = 32 - square.bit_length()
    f = (square << lead) >> 16

    # seed and Newton step, y1 = 2**31 / f to about 16 bits
    y0 = SEED[(f >> (15 - SEED_BITS)) & ((1 << SEED_BITS) - 1)]
    t = (1 << 25) - f * y0
    y1 = (y0 * t) >> 17

    # -conj(p) * y1 to a 16-bit mantissa
    r_i = -a * y1
    r_q = b * y1
    out = max(significant(r_i), significant(r_q)) - 15
    m_i = clamp(round_shift(r_i, out), -32767, 32767)
    m_q = clamp(round_shift(r_q, out), -32767, 32767)
    exponent = out + lead - x + 47
    if exponent < 0:
        return (0, 0, 0)
    return (m_i, m_q, min(exponent, EXPONENT_MAX))


def below_threshold(pivot, top, threshold):
    """Singular test: |I| + |Q| of the pivot against threshold * 2**(top - 12), in H units.

    top is the bit length of the largest |I| + |Q| of the subcarrier's H.
    """
    shift = pivot[2] - FIXED_EXPONENT + 12 - top
    return magnitude(pivot) << max(shift, 0) < threshold << max(-shift, 0)


def state_word(pivots, singular, top):
    word = top << 9 | int(singular) << 8
    for k, row in enumerate(pivots[:3]):
        word |= row << (2 * k)
    return word


class Inverse:
    """Result of one subcarrier's inverse.

    words[s][r] is W[s][r], the word at 208 + 4u + r of bank s. pivots[k] is the
    physical row chosen at step k. state is the word at 416 + u of bank 0, as
    left by step 2.
    """

    def __init__(self, words, singular, pivots, state):
        self.words = words
        self.singular = singular
        self.pivots = pivots
        self.state = state


def invert(h, threshold):
    """Gauss-Jordan inverse of one subcarrier's H, h[r][s] = (re, im) 16-bit.

    Rows stay in place. At step k the unused row p with the largest |I| + |Q| in
    column k is the pivot (lowest row on a tie), nr = -1/a_pk, and every row i
    gets m_i = nr * a_ik (m_p = nr * -1) into column k and a_ij + m_i * a_pj
    into the other columns (row p: m_p * a_pj). The last step writes element
    (i, j) to W[q_i][p_j], q being the step at which row i was the pivot.
    """
    a = [[unpack_fixed(h[r][c]) for c in range(4)] for r in range(4)]
    top = max(magnitude(a[r][c]) for r in range(4) for c in range(4)).bit_length()
    threshold &= 0xFFFF

    pivots = []
    singular = False
    state = 0
    for k in range(4):
        limit = W_EXPONENT_MAX if k == 3 else EXPONENT_MAX

        # pivot search
        p = None
        for i in range(4):
            if i not in pivots and (p is None or larger(a[i][k], a[p][k])):
                p = i
        singular = singular or below_threshold(a[p][k], top, threshold)
        nr = reciprocal(a[p][k])

        # multipliers into column k
        m = [multiply_add(None, nr, MINUS_ONE if i == p else a[i][k], limit) for i in range(4)]

        # row updates
        result = [[None] * 4 for i in range(4)]
        for i in range(4):
            result[i][k] = m[i]
            for j in range(4):
                if j != k:
                    addend = None if i == p else a[i][j]
                    result[i][j] = multiply_add(addend, unpack_word(m[i]), a[p][j], limit)
        pivots.append(p)
        if k < 3:
            state = state_word(pivots, singular, top)
        a = [[unpack_word(result[i][j]) for j in range(4)] for i in range(4)]

    # rows and columns back to stream and receive order
    step_of = [pivots.index(i) for i in range(4)]
    words = [[0] * 4 for s in range(4)]
    for i in range(4):
        for j in range(4):
            words[step_of[i]][pivots[j]] = SINGULAR_WORD if singular else result[i][j]
    return Inverse(words, singular, pivots, state)


def equalize(inverse, y):
    """x[s] = sum over r of W[s][r] * y[r], Q4.12, for y[r] = (re, im) 16-bit.

    Each product of the 16-bit mantissa and y is shifted right (floor) by
    32 - exponent, the four terms are summed exactly, and the sum is rounded
    half up by three bits and saturated to 16 bits.
    """
    x = []
    for s in range(4):
        acc_i = 0
        acc_q = 0
        for r in range(4):
            word = inverse.words[s][r]
            m_i, m_q, e = unpack_word(word)
            shift = W_EXPONENT_MAX - min(e, W_EXPONENT_MAX)
            acc_i += (m_i * y[r][0] - m_q * y[r][1]) >> shift
            acc_q += (m_i * y[r][1] + m_q * y[r][0]) >> shift
        x.append((clamp((acc_i + 4) >> 3, -32768, 32767), clamp((acc_q + 4) >> 3, -32768, 32767)))
    return x
