import math

POINTS = 64


def saturate16(value):
    return max(-32768, min(32767, value))


def bitrev6(index):
    result = 0
    for bit in range(6):
        if index & (1 << bit):
            result |= 1 << (5 - bit)
    return result


def twiddle(exponent):
    angle = 2.0 * math.pi * exponent / POINTS
    return (round(16384 * math.cos(angle)), round(-16384 * math.sin(angle)))


def multiply(value, coefficient):
    re, im = value
    c, d = coefficient
    product_re = (re * c - im * d + 8192) >> 14
    product_im = (re * d + im * c + 8192) >> 14
    return (saturate16(product_re), saturate16(product_im))


def bf2i(data, half):
    result = list(data)
    for m in range(POINTS):
        if m & half:
            continue
        a_re, a_im = data[m]
        b_re, b_im = data[m + half]
        result[m] = (saturate16(a_re + b_re), saturate16(a_im + b_im))
        result[m + half] = (saturate16(a_re - b_re), saturate16(a_im - b_im))
    return result


def bf2ii(data, half):
    result = list(data)
    for m in range(POINTS):
        if m & half:
            continue
        u_re, u_im = data[m]
        v_re, v_im = data[m + half]

        # trivial multiplication by -j, exact in 17 bits
        if m & (2 * half):
            v_re, v_im = v_im, -v_re

        result[m] = (saturate16((u_re + v_re) >> 1), saturate16((u_im + v_im) >> 1))
        result[m + half] = (saturate16((u_re - v_re) >> 1), saturate16((u_im - v_im) >> 1))
    return result


def twiddle_exponent(stage, m):
    if stage == 1:
        return (m & 15) * (((m >> 5) & 1) + 2 * ((m >> 4) & 1))
    return 4 * (m & 3) * (((m >> 3) & 1) + 2 * ((m >> 2) & 1))


def rotate(data, stage):
    return [multiply(data[m], twiddle(twiddle_exponent(stage, m))) for m in range(POINTS)]


def fft64_bit_reversed(block):
    if len(block) != POINTS:
        raise ValueError("a block holds 64 samples")
    data = [(int(re), int(im)) for re, im in block]
    data = bf2i(data, 32)
    data = bf2ii(data, 16)
    data = rotate(data, 1)
    data = bf2i(data, 8)
    data = bf2ii(data, 4)
    data = rotate(data, 2)
    data = bf2i(data, 2)
    data = bf2ii(data, 1)
    return data


def fft64(block):
    ordered = fft64_bit_reversed(block)
    result = [None] * POINTS
    for position in range(POINTS):
        result[bitrev6(position)] = ordered[position]
    return result
