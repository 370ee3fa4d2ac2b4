import math

PILOT_VALUES = (1, 1, 1, -1)
STREAMS = 4

ITERATIONS = 12
GUARD_BITS = 2
ANGLE_BITS = 18
UNITY = 1 << 14

ATAN = tuple(round(math.atan(2.0 ** -i) * 2 ** (ANGLE_BITS - 1) / math.pi) for i in range(ITERATIONS))
GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(ITERATIONS))
INVERSE_GAIN = round(2 ** 16 / GAIN)


def pilot_sum(pilots, s):
    """p[s] from pilots[j][s], 18-bit signed in each of I and Q."""
    re = sum(v * pilots[j][s][0] for j, v in enumerate(PILOT_VALUES))
    im = sum(v * pilots[j][s][1] for j, v in enumerate(PILOT_VALUES))
    return re, im


def vector(re, im):
    """CORDIC vectoring: (gain times |p| with GUARD_BITS fraction bits, angle of p in ANGLE_BITS binary angle)."""
    x = re << GUARD_BITS
    y = im << GUARD_BITS
    z = 0
    if re < 0:
        x = -x
        y = -y
        z = 1 << (ANGLE_BITS - 1)
    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return x, z & ((1 << ANGLE_BITS) - 1)


def divisor(magnitude):
    """|p| with GUARD_BITS fraction bits: the CORDIC magnitude times 1/GAIN, rounded."""
    return (magnitude * INVERSE_GAIN + (1 << 15)) >> 16


def divide(part, denominator):
    """abs(part) / |p| in Q1.14, rounded half up and limited to 1.0."""
    quotient = (abs(part) << (GUARD_BITS + 15)) // denominator
    return min((quotient + 1) >> 1, UNITY)


def coefficient(re, im):
    """(conj(p) / |p| in Q1.14, angle of p as a 16-bit binary angle); p = 0 gives (1.0, 0) and 0."""
    if re == 0 and im == 0:
        return (UNITY, 0), 0
    magnitude, angle = vector(re, im)
    denominator = divisor(magnitude)
    c_re = divide(re, denominator)
    c_im = divide(im, denominator)
    if re < 0:
        c_re = -c_re
    if im > 0:
        c_im = -c_im
    rounded = ((angle + (1 << (ANGLE_BITS - 17))) >> (ANGLE_BITS - 16)) & 0xFFFF
    return (c_re, c_im), rounded


def coefficients(pilots):
    """(coef[s] Q1.14 (re, im), angle[s] 16-bit) from the equalized pilots[j][s]."""
    coef = []
    angle = []
    for s in range(STREAMS):
        c, a = coefficient(*pilot_sum(pilots, s))
        coef.append(c)
        angle.append(a)
    return coef, angle
