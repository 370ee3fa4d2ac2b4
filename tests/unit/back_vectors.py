"""Vectors of the back-end unit testbenches, from the reference model.

Every file is read with $readmemh: one word per line, fields packed as the
testbench unpacks them. Run from the repository root:
python3 tests/unit/back_vectors.py OUTPUT_DIRECTORY
"""
import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import back, phase  # noqa: E402
from model.back import FRAME_END, POINTS, SYMBOL_END, Bundle, CoefficientSet, Context, Tag  # noqa: E402

KIND_DATA = 1
KIND_END = 2
STREAMS = 4
DATA_COUNT = 48


def pack_tag(tag):
    return tag.ctx << 13 | tag.kind << 11 | tag.index << 3 | tag.code


def pack_context(context):
    mods = 0
    for s, m in enumerate(context.mods):
        mods |= m << (3 * s)
    return mods << 25 | context.points_enable << 24 | 0x40 << 8 | context.sequence


def pack_x(x):
    return sum(back.pack_point(v) << (32 * s) for s, v in enumerate(x))


def pack_coef(coef):
    return sum(back.pack_point(c) << (32 * s) for s, c in enumerate(coef))


def pack_angle(angle):
    return sum(a << (16 * s) for s, a in enumerate(angle))


def write(directory, name, words, width):
    digits = (width + 3) // 4
    with open(directory / name, 'w') as f:
        for w in words:
            if w < 0 or w >> width:
                raise ValueError(f'{name}: word {w:x} does not fit {width} bits')
            f.write(f'{w:0{digits}x}\n')


# pilots

def noisy_pilots(rng, amplitude, noise):
    pilots = []
    angles = [rng.uniform(-math.pi, math.pi) for s in range(STREAMS)]
    for j, value in enumerate(phase.PILOT_VALUES):
        row = []
        for s in range(STREAMS):
            re = value * amplitude * math.cos(angles[s]) + rng.gauss(0, noise)
            im = value * amplitude * math.sin(angles[s]) + rng.gauss(0, noise)
            row.append((back.saturate(round(re)), back.saturate(round(im))))
        pilots.append(row)
    return pilots


def uniform_pilots(rng, limit):
    return [[(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit)) for s in range(STREAMS)] for j in range(4)]


def special_pilots():
    low = -32768
    high = 32767
    sets = []
    sets.append([[(0, 0)] * STREAMS for j in range(4)])
    sets.append([[(1, 0), (0, 1), (-1, 0), (0, -1)]] + [[(0, 0)] * STREAMS for j in range(3)])
    sets.append([[(low, low), (high, high), (low, high), (high, low)]] * 3 + [[(high, high), (low, low), (high, low), (low, high)]])
    sets.append([[(low, 0), (0, low), (high, 0), (0, high)]] * 3 + [[(high, 0), (0, high), (low, 0), (0, low)]])
    sets.append([[(4096, 0), (0, 4096), (-4096, 0), (0, -4096)]] * 3 + [[(-4096, 0), (0, -4096), (4096, 0), (0, 4096)]])
    sets.append([[(3, -2), (-5, 7), (1, 1), (-1, -1)]] * 4)
    return sets


def pilot_sets(rng, count):
    sets = special_pilots()
    while len(sets) < count:
        kind = rng.randrange(4)
        if kind == 0:
            sets.append(noisy_pilots(rng, 4096, 0))
        elif kind == 1:
            sets.append(noisy_pilots(rng, rng.choice([300, 1500, 4096, 8000]), rng.choice([10, 100, 400])))
        elif kind == 2:
            sets.append(uniform_pilots(rng, 32767))
        else:
            sets.append(uniform_pilots(rng, rng.choice([3, 40, 700])))
    return sets


def random_tag(rng, kind=KIND_DATA):
    return Tag(rng.randrange(2), kind, rng.randrange(256), 0)


def phase_vectors(directory, rng):
    sets = pilot_sets(rng, 320)
    pilots_words = []
    meta_words = []
    expected = []
    for k, pilots in enumerate(sets):
        tag = random_tag(rng)
        coef, angle = phase.coefficients(pilots)
        for j in range(4):
            pilots_words.append(pack_x(pilots[j]))
        # gap before the set and spacing of its four transfers
        gap = rng.choice([0, 1, 5, 20, 40, 61, 62, 80, 200])
        spread = rng.choice([0, 0, 1, 3])
        meta_words.append(gap << 20 | spread << 14 | pack_tag(tag))
        expected.append(pack_tag(tag) << 192 | pack_angle(angle) << 128 | pack_coef(coef))
    write(directory, 'phase_pilots.hex', pilots_words, 128)
    write(directory, 'phase_meta.hex', meta_words, 32)
    write(directory, 'phase_expected.hex', expected, 208)
    write(directory, 'phase_count.hex', [len(sets)], 32)


# frames through the back end

class FrameCase:
    def __init__(self, ctx, context, code, symbols, singular_subcarriers, orphan, far=False):
        self.ctx = ctx
        self.context = context
        self.code = code
        self.symbols = symbols
        self.singular = singular_subcarriers
        self.orphan = orphan
        self.far = far


def point_value(rng, mod):
    step = back.STEP[mod]
    outer = back.OUTER[mod]
    kind = rng.randrange(10)
    if kind == 0:
        return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    if kind == 1:
        return (rng.choice([-32768, 32767, 0, 2 * step, -2 * step, step * 2 * outer]), rng.choice([-32768, 32767, 0, -2 * step]))
    levels = list(range(-outer, outer + 1, 2))
    noise = rng.choice([0, 3, 40, step // 2])
    return (back.saturate(rng.choice(levels) * step + rng.randint(-noise, noise)),
            back.saturate(rng.choice(levels) * step + rng.randint(-noise, noise)))


def rotated_input(rng, mod, coef):
    """A point before rotation whose product with coef lands near the constellation."""
    z = point_value(rng, mod)
    c = complex(*coef) / 16384
    if abs(c) < 0.5 or rng.randrange(8) == 0:
        return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    x = complex(*z) / c
    return (back.saturate(round(x.real)), back.saturate(round(x.imag)))


def frame_traffic(rng, case):
    """Pilot sets, bundles and the expected items and records of one frame."""
    tag_end = Tag(case.ctx, KIND_END, 0, case.code)
    singular_bins = set(rng.sample(range(DATA_COUNT), case.singular))
    pilots = []
    sets = []
    bundles = []
    for n in range(case.symbols + int(case.orphan)):
        tag = Tag(case.ctx, KIND_DATA, n, 0)
        if case.far:
            p = [[(4096, 0)] * STREAMS] * 3 + [[(-4096, 0)] * STREAMS]
        elif rng.randrange(4) == 0:
            p = uniform_pilots(rng, 32767)
        else:
            p = noisy_pilots(rng, 4096, rng.choice([0, 20]))
        coef, angle = phase.coefficients(p)
        pilots.append((tag, p))
        sets.append(CoefficientSet(tag, coef, angle))
        if n == case.symbols:
            break
        for d in range(DATA_COUNT):
            if case.far:
                x = [(-32768, -32768)] * STREAMS
            else:
                x = [rotated_input(rng, case.context.mods[s], coef[s]) for s in range(STREAMS)]
            bundles.append(Bundle(POINTS, tag, d, d in singular_bins, x))
        bundles.append(Bundle(SYMBOL_END, tag))
    bundles.append(Bundle(FRAME_END, tag_end, singular_count=case.singular + rng.randrange(5)))
    rotated = back.rotator(bundles, sets)
    measured = back.evm(rotated, case.context)
    records = back.egress(measured, case.context)
    return pilots, sets, bundles, rotated, measured, records


def frame_cases(rng, count):
    """Random frames, then a frame whose sums saturate and two ends without data symbols in a row."""
    cases = []
    sequence = 0
    for f in range(count - 3):
        mods = [rng.randrange(5) for s in range(STREAMS)]
        if f == 0:
            mods = [4, 4, 4, 4]
        if f == 1:
            mods = [0, 1, 2, 3]
        points_enable = 0 if f % 4 == 3 else 1
        code = 0 if f % 3 != 2 else rng.choice([1, 2, 3])
        symbols = rng.choice([1, 2, 3]) if f > 1 else 2
        if code and rng.randrange(3) == 0:
            symbols = 0
        singular = rng.choice([0, 0, 1, 5])
        orphan = code != 0 and rng.randrange(2) == 0
        cases.append(FrameCase(f % 2, Context(mods, points_enable, sequence), code, symbols, singular, orphan))
        sequence = (sequence + 1) & 0xFF
    far = FrameCase(len(cases) % 2, Context([0, 4, 2, 1], 1, sequence), 0, 3, 2, False, far=True)
    cases.append(far)
    for k in range(2):
        cases.append(FrameCase(len(cases) % 2, Context([0] * STREAMS, 1, sequence + 1 + k), 4, 0, 0, False))
    return cases


def pack_bundle(b):
    return (b.kind << 155 | pack_tag(b.tag) << 141 | b.d << 135 | int(b.singular) << 134 |
            b.singular_count << 128 | pack_x(b.x))


def pack_set(s):
    return pack_tag(s.tag) << 192 | pack_angle(s.angle) << 128 | pack_coef(s.coef)


def pack_item(item):
    return (item.kind << 88 | pack_tag(item.tag) << 74 | item.d << 68 | item.stream << 66 |
            int(item.singular) << 65 | int(item.total) << 64 | item.data)


def pack_record(record):
    tuser, tlast, tdata = record
    return tuser << 65 | tlast << 64 | tdata


def frame_vectors(directory, rng, count):
    files = {name: [] for name in ['frames', 'bundles', 'sets', 'pilots', 'pilot_tags', 'rotated', 'measured', 'records']}
    for case in frame_cases(rng, count):
        pilots, sets, bundles, rotated, measured, records = frame_traffic(rng, case)
        files['frames'].append(len(bundles) << 112 | len(sets) << 96 | len(rotated) << 80 | len(measured) << 64 |
                               len(records) << 48 | case.ctx << 45 | pack_context(case.context))
        files['bundles'].extend(pack_bundle(b) for b in bundles)
        files['sets'].extend(pack_set(s) for s in sets)
        for tag, p in pilots:
            files['pilot_tags'].append(pack_tag(tag))
            files['pilots'].extend(pack_x(p[j]) for j in range(4))
        files['rotated'].extend(pack_item(i) for i in rotated)
        files['measured'].extend(pack_item(i) for i in measured)
        files['records'].extend(pack_record(r) for r in records)
    widths = {'frames': 128, 'bundles': 157, 'sets': 206, 'pilots': 128, 'pilot_tags': 14, 'rotated': 90, 'measured': 90, 'records': 67}
    for name, words in files.items():
        write(directory, f'frame_{name}.hex', words, widths[name])
    write(directory, 'frame_count.hex', [count], 32)


def main():
    parser = argparse.ArgumentParser(description='write the back-end testbench vectors')
    parser.add_argument('directory', type=pathlib.Path)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)
    phase_vectors(arguments.directory, rng)
    frame_vectors(arguments.directory, rng, 19)


if __name__ == '__main__':
    main()
