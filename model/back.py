from collections import namedtuple

STEP = (2048, 2048, 1024, 512, 256)
OUTER = (1, 1, 3, 7, 15)
BPSK = 0
SUM_LIMIT = 0xFFFFFFFF
COEFFICIENT_SHIFT = 14

REC_POINT = 0
REC_PHASE = 1
REC_EVM = 2
REC_STATUS = 3

POINTS = 0
SYMBOL_END = 1
FRAME_END = 2

USED_BINS = tuple(range(38, 64)) + tuple(range(1, 27))
PILOT_BINS = (43, 57, 7, 21)
DATA_BINS = tuple(b for b in USED_BINS if b not in PILOT_BINS)

Tag = namedtuple('Tag', 'ctx kind index code')
Context = namedtuple('Context', 'mods points_enable sequence')
Bundle = namedtuple('Bundle', 'kind tag d singular x singular_count', defaults=(0, 0, ((0, 0),) * 4, 0))
CoefficientSet = namedtuple('CoefficientSet', 'tag coef angle')
Item = namedtuple('Item', 'kind tag d stream singular total data')


def saturate(value, bits=16):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rotate(x, coef):
    """x (Q4.12) times coef (Q1.14), each part rounded half up and saturated to 16 bits."""
    xr, xi = x
    cr, ci = coef
    half = 1 << (COEFFICIENT_SHIFT - 1)
    re = (xr * cr - xi * ci + half) >> COEFFICIENT_SHIFT
    im = (xr * ci + xi * cr + half) >> COEFFICIENT_SHIFT
    return saturate(re), saturate(im)


def slice_axis(v, step, outer):
    """Nearest odd multiple of step, clamped to the outer level; a tie goes away from zero, and zero to +step."""
    level = min(2 * (abs(v) // (2 * step)) + 1, outer)
    return -level * step if v < 0 else level * step


def slice_error(z, mod):
    """(reference point, squared error) of z for a modulation code."""
    i, q = z
    ref_i = slice_axis(i, STEP[mod], OUTER[mod])
    ref_q = 0 if mod == BPSK else slice_axis(q, STEP[mod], OUTER[mod])
    return (ref_i, ref_q), (i - ref_i) ** 2 + (q - ref_q) ** 2


def accumulate(total, value):
    return min(total + value, SUM_LIMIT)


def point_record(z, bin, stream, symbol, singular):
    return (z[0] & 0xFFFF) | (z[1] & 0xFFFF) << 16 | bin << 32 | stream << 38 | symbol << 40 | int(singular) << 48


def phase_record(angles):
    return sum((a & 0xFFFF) << (16 * s) for s, a in enumerate(angles))


def evm_record(value, bin, stream, total):
    return value | bin << 32 | stream << 38 | int(total) << 40


def status_record(code, symbols, singular, sequence):
    return code | symbols << 8 | singular << 16 | sequence << 24


def pack_point(z):
    return (z[0] & 0xFFFF) | (z[1] & 0xFFFF) << 16


def unpack_point(word):
    return signed16(word), signed16(word >> 16)


def signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def rotator(bundles, sets):
    """Rotator output items of one frame from its bundles and its symbols' coefficient sets, in order.

    A set is taken by the symbol's first points bundle and released by its
    symbol end. A set of the frame that is left over at its frame end (the
    pilots of a symbol that was later discarded) is dropped; the items do not
    depend on when.
    """
    queue = list(sets)
    items = []
    for b in bundles:
        if b.kind == POINTS:
            for s in range(4):
                z = rotate(b.x[s], queue[0].coef[s])
                items.append(Item(POINTS, b.tag, b.d, s, b.singular, False, pack_point(z)))
        elif b.kind == SYMBOL_END:
            items.append(Item(SYMBOL_END, b.tag, 0, 0, False, False, phase_record(queue.pop(0).angle)))
        else:
            while queue and queue[0].tag.ctx == b.tag.ctx:
                queue.pop(0)
            items.append(Item(FRAME_END, b.tag, 0, 0, False, False, b.singular_count))
    return items


def evm(items, context):
    """EVM unit output items of one frame: points and phases passed on, then the sums and totals, then the status."""
    sums = {}
    totals = [0] * 4
    out = []
    for item in items:
        if item.kind == POINTS:
            reference, error = slice_error(unpack_point(item.data), context.mods[item.stream])
            if item.singular:
                error = 0
            key = (item.d, item.stream)
            first = item.tag.index == 0
            sums[key] = error if first else accumulate(sums[key], error)
            totals[item.stream] = error if first and item.d == 0 else accumulate(totals[item.stream], error)
            out.append(item._replace(kind=REC_POINT))
        elif item.kind == SYMBOL_END:
            out.append(item._replace(kind=REC_PHASE))
        else:
            if item.tag.code == 0:
                for d in range(len(DATA_BINS)):
                    for s in range(4):
                        out.append(Item(REC_EVM, item.tag, d, s, False, False, sums[(d, s)]))
                for s in range(4):
                    out.append(Item(REC_EVM, item.tag, 0, s, False, True, totals[s]))
            out.append(item._replace(kind=REC_STATUS))
    return out


def egress(items, context):
    """Egress records (tuser, tlast, tdata) of one frame from the EVM unit's items."""
    records = []
    symbols = 0
    for item in items:
        if item.kind == REC_POINT:
            if context.points_enable:
                records.append((REC_POINT, 0, point_record(unpack_point(item.data), DATA_BINS[item.d], item.stream, item.tag.index, item.singular)))
        elif item.kind == REC_PHASE:
            symbols += 1
            records.append((REC_PHASE, 0, item.data))
        elif item.kind == REC_EVM:
            bin = 0 if item.total else DATA_BINS[item.d]
            records.append((REC_EVM, 0, evm_record(item.data, bin, item.stream, item.total)))
        else:
            records.append((REC_STATUS, 1, status_record(item.tag.code, symbols, item.data, context.sequence)))
    return records
