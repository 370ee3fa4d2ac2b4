import argparse
import pathlib
import random
import sys

import numpy

from model import frame, transmit
from model.frame import SYMBOL_BEATS, TRAINING_SYMBOLS

TRAINING_BEATS = SYMBOL_BEATS * TRAINING_SYMBOLS

BPSK, QPSK, QAM16, QAM64, QAM256 = range(5)
CTRL_ENABLE = 0x1
CTRL_POINTS = 0x2
THRESHOLD = 0x40
FULL_SCALE = 2047.0
OVERDRIVE = 10.0

# outputs 5 and 7 of the FFT's third butterfly, a sum and a difference, are the ones that full-scale
# samples take furthest (to 46,328), past both ends of 16 bits in both parts
BUTTERFLY_TARGETS = [(position, part, sign) for position in (5, 7) for part in (0, 1) for sign in (1, -1)]

# rough cycles per frame beyond its beats (flush, inverse and the stall
# behind it) and once per case to drain the last frame, from the first RTL
# runs of the workload and single cases
FRAME_CYCLES = 2000
DRAIN_CYCLES = 800


class Case:
    def __init__(self, name, summary, ctrl=CTRL_ENABLE | CTRL_POINTS, threshold=THRESHOLD):
        self.name = name
        self.summary = summary
        self.ctrl = ctrl
        self.threshold = threshold
        self.beats = []
        self.frames = 0
        self.clipped = 0
        self.peak = 0.0

    def add(self, transmission):
        self.beats.extend(transmission.beats)
        self.frames += 1
        self.clipped += transmission.clipped
        self.peak = max(self.peak, transmission.peak)

    def add_beats(self, beats, frames=1):
        self.beats.extend(beats)
        self.frames += frames

    def cycles(self):
        return len(self.beats) + FRAME_CYCLES * self.frames + DRAIN_CYCLES


def source(seed):
    return random.Random(seed), numpy.random.default_rng(seed)


def workload():
    case = Case('workload', 'four back-to-back 256-QAM frames of N = 16 over random channels, for symbol_cycles and frame_overhead_cycles')
    rng, generator = source(11)
    for k in range(4):
        response = transmit.channel('random', generator)
        case.add(transmit.frame(rng, response, [QAM256] * 4, 16, drift=(0.02, -0.03, 0.05, -0.01), upper='sign'))
    return case


def single():
    case = Case('single', 'one frame of N = 3 with nothing after it, so the flush alone brings out its last symbol and EVM records')
    rng, generator = source(12)
    response = transmit.channel('random', generator)
    case.add(transmit.frame(rng, response, [QAM256, QAM64, QAM16, QPSK], 3, drift=(0.1, 0.05, -0.07, 0.2)))
    return case


def back_to_back():
    case = Case('back_to_back', 'frames of N = 1, 2, 1 back to back: mixed modulations over the notch class, then 256-QAM, then BPSK')
    rng, generator = source(13)
    for kind, symbols, mods in [('notch', 1, [BPSK, QPSK, QAM16, QAM64]), ('random', 2, [QAM256] * 4), ('random', 1, [BPSK] * 4)]:
        response = transmit.channel(kind, generator)
        case.add(transmit.frame(rng, response, mods, symbols, drift=(0.04, -0.02, 0.03, 0.01)))
    return case


def channels():
    case = Case('channels', 'one frame of N = 1 per channel class: permutation, zero column, h00 40 dB down, random with skip 5')
    rng, generator = source(14)
    for kind in ['permutation', 'zero_column', 'h00_down', 'random']:
        response = transmit.channel(kind, generator)
        skip = 5 if kind == 'random' else 0
        case.add(transmit.frame(rng, response, [QAM16, QAM64, QAM256, QPSK], 1, skip=skip, drift=(0.05, 0.05, -0.05, 0.1)))
    return case


def early_last(beats, position):
    """Beats up to position, ending with tlast on the beat at position."""
    tuser, tlast, tdata = beats[position]
    return beats[:position] + [(tuser, 1, tdata)]


def malformed():
    case = Case('malformed', 'early tlast in training, missing tlast then a late one, tuser inside a data symbol, '
                'early tlast on the first data beat, N = 0, modulation code 5; each followed by a good frame, all over the notch class')
    rng, generator = source(15)
    response = transmit.channel('notch', generator)

    def good():
        return transmit.frame(rng, response, [QAM64, QAM16, QAM256, QPSK], 1)

    # beats before any descriptor are dropped
    case.add_beats([(0, 0, rng.getrandbits(32)) for k in range(3)] + [(0, 1, rng.getrandbits(32))], frames=0)

    # early tlast in training symbol 2
    bad = transmit.frame(rng, response, [QAM16] * 4, 2)
    case.add_beats(early_last(bad.beats, 1 + 2 * SYMBOL_BEATS + 100))
    case.add(good())

    # missing tlast; the late one after it is dropped with the beats up to the next descriptor
    bad = transmit.frame(rng, response, [QAM64] * 4, 1)
    beats = bad.beats[:-1] + [(0, 0, bad.beats[-1][2])]
    beats += [(0, 0, rng.getrandbits(32)) for k in range(4)] + [(0, 1, rng.getrandbits(32))]
    case.add_beats(beats)
    case.add(good())

    # tuser inside data symbol 1: the offending beat is the next descriptor
    bad = transmit.frame(rng, response, [QAM256] * 4, 3)
    case.add_beats(bad.beats[:1 + 5 * SYMBOL_BEATS + 10])
    case.add(good())

    # early tlast on the first beat of data symbol 0: training complete, no data symbol
    bad = transmit.frame(rng, response, [QAM64] * 4, 2)
    case.add_beats(early_last(bad.beats, 1 + 4 * SYMBOL_BEATS))
    case.add(good())

    # N = 0, then dropped beats
    case.add_beats([(1, 0, transmit.descriptor(0, 0, [QAM16] * 4))] + [(0, 0, rng.getrandbits(32)) for k in range(6)])
    case.add(good())

    # modulation code 5 on stream 2
    case.add_beats([(1, 0, transmit.descriptor(1, 0, [QAM16, QAM16, 5, QAM16]))] + [(0, 0, rng.getrandbits(32)) for k in range(6)])
    case.add(good())
    return case


def fullscale():
    case = Case('fullscale', '256-QAM frame of N = 2 whose largest sample is at full scale, ignored sample bits random; '
                'then a frame of N = 3 whose corner points are sent at 10 times the training amplitude, so that '
                'points, rotations and EVM sums saturate; then a frame of N = 2 whose data symbols are full-scale '
                'patterns that saturate the FFT')
    rng, generator = source(16)
    response = transmit.channel('random', generator)
    points = [[transmit.random_points(rng, QAM256, len(frame.DATA_BINS)) for s in range(4)] for n in range(2)]
    probe = transmit.frame(random.Random(0), response, [QAM256] * 4, 2, points=points)
    level = transmit.LEVEL * FULL_SCALE / probe.peak
    case.add(transmit.frame(rng, response, [QAM256] * 4, 2, level=level, points=points, upper='random'))

    corners = [[[(rng.choice([-15, 15]) * 256, rng.choice([-15, 15]) * 256) for d in frame.DATA_BINS] for s in range(4)] for n in range(3)]
    probe = transmit.frame(random.Random(0), response, [QAM256] * 4, 3, points=corners, gain=OVERDRIVE)
    level = transmit.LEVEL * FULL_SCALE / probe.peak
    case.add(transmit.frame(rng, response, [QAM256] * 4, 3, level=level, points=corners, gain=OVERDRIVE, drift=(0.0, 0.01, 0.0, -0.01)))

    # data symbols that saturate the FFT, after a normal training
    symbols = len(BUTTERFLY_TARGETS) // 4
    transmission = transmit.frame(rng, response, [QAM256, QAM64, QAM16, QPSK], symbols)
    start = 1 + TRAINING_BEATS
    transmission.beats[start:] = transmit.overdrive_symbols(BUTTERFLY_TARGETS, rng)
    tuser, tlast, tdata = transmission.beats[-1]
    transmission.beats[-1] = (tuser, 1, tdata)
    case.add(transmission)
    return case


def skip():
    case = Case('skip', 'frame of N = 1 with skip 255, ignored descriptor bits set, points_enable 0, three streams turned past a quarter turn',
                ctrl=CTRL_ENABLE)
    rng, generator = source(17)
    response = transmit.channel('random', generator)
    transmission = transmit.frame(rng, response, [QAM256, QAM16, QAM64, BPSK], 1, skip=255, drift=(2.2, -2.6, 0.6, -3.0))
    tuser, tlast, tdata = transmission.beats[0]
    transmission.beats[0] = (tuser, tlast, tdata | 0xA << 28)
    case.add(transmission)
    return case


# beat 100 of training symbol 3 (64 guard beats and 36 samples) counted from the descriptor
TRAINING_CUT = 1 + 3 * SYMBOL_BEATS + 100


def training_user():
    case = Case('training_user', 'tuser on beat 100 of training symbol 3, where that beat is the descriptor of a good '
                'frame, then one more good frame')
    rng, generator = source(18)
    cut = transmit.frame(rng, transmit.channel('random', generator), [QAM16] * 4, 2)
    case.add_beats(cut.beats[:TRAINING_CUT])
    case.add(transmit.frame(rng, transmit.channel('random', generator), [QPSK, QAM16, QAM64, QAM256], 1, drift=(0.05, -0.1, 0.02, 0.08)))
    case.add(transmit.frame(rng, transmit.channel('random', generator), [QAM64, QAM256, BPSK, QAM16], 1, drift=(-0.06, 0.03, 0.1, -0.02)))
    return case


def training_last():
    case = Case('training_last', 'tlast with tuser low on beat 100 of training symbol 3, then two good frames')
    rng, generator = source(19)
    cut = transmit.frame(rng, transmit.channel('random', generator), [QAM16] * 4, 2)
    case.add_beats(early_last(cut.beats, TRAINING_CUT))
    case.add(transmit.frame(rng, transmit.channel('random', generator), [QAM256, QPSK, QAM16, QAM64], 1, drift=(0.05, -0.1, 0.02, 0.08)))
    case.add(transmit.frame(rng, transmit.channel('random', generator), [BPSK, QAM64, QAM256, QPSK], 1, drift=(-0.06, 0.03, 0.1, -0.02)))
    return case


def training_cuts():
    case = Case('training_cuts', 'frames that end in their skip beats, early, in the middle and late in a training symbol, '
                'and on the first sample beat of one, by tuser and by tlast, then a good frame')
    rng, generator = source(22)

    def cut_frame(skip=0):
        return transmit.frame(rng, transmit.channel('random', generator), [QAM16] * 4, 2, skip=skip).beats

    # Each cut is at least a training symbol after the previous one, so that the previous status record has
    # left and the testbench can check the END wait exactly.
    case.add_beats(early_last(cut_frame(skip=255), 100))
    case.add_beats(cut_frame()[:1 + SYMBOL_BEATS + 66])
    case.add_beats(early_last(cut_frame(), 1 + 2 * SYMBOL_BEATS + 192))
    case.add_beats(cut_frame()[:1 + 3 * SYMBOL_BEATS + 319])
    case.add_beats(early_last(cut_frame(), 1 + SYMBOL_BEATS + 64))
    case.add(transmit.frame(rng, transmit.channel('random', generator), [QAM64, QPSK, QAM256, QAM16], 1, drift=(0.03, -0.04, 0.06, -0.05)))
    return case


def contexts():
    case = Case('contexts', 'three frames of N = 1 over different channels, QPSK, 16-QAM and 64-QAM, for a long egress '
                'stall while two frames hold the context entries')
    rng, generator = source(20)
    for mod in [QPSK, QAM16, QAM64]:
        case.add(transmit.frame(rng, transmit.channel('random', generator), [mod] * 4, 1, drift=(0.03, -0.05, 0.07, -0.02)))
    return case


def restart():
    case = Case('restart', 'capture stopped at beat 200 of data symbol 1 of a frame of N = 3, where the next frame\'s '
                'descriptor arrives, then that frame')
    rng, generator = source(21)
    cut = transmit.frame(rng, transmit.channel('random', generator), [QAM64, QAM16, QPSK, QAM256], 3, drift=(0.04, 0.02, -0.03, 0.05))
    case.add_beats(cut.beats[:1 + 5 * SYMBOL_BEATS + 200])
    case.add(transmit.frame(rng, transmit.channel('random', generator), [QAM256, QAM64, QAM16, BPSK], 1, drift=(-0.02, 0.06, 0.01, -0.04)))
    return case


def real_axis():
    case = Case('real_axis', 'two frames of N = 1 over a flat real channel, then over the same channel turned a quarter '
                'turn, so that most pivots of the inverse are real and then imaginary')
    rng, generator = source(23)
    response = transmit.channel('real', generator, condition_limit=10)
    # this draw peaks above full scale at the usual level
    level = 0.8 * transmit.LEVEL
    case.add(transmit.frame(rng, response, [QPSK, QAM16, QAM64, QAM256], 1, level=level))
    case.add(transmit.frame(rng, 1j * response, [QAM256, QAM64, QAM16, QPSK], 1, level=level))
    return case


CASES = [workload, single, back_to_back, channels, malformed, fullscale, skip, training_user, training_last, training_cuts, contexts,
         restart, real_axis]


def files(case):
    config = frame.config_from_registers(case.ctrl, case.threshold)
    records = frame.run(case.beats, config)
    ingress = ''.join(f'{1 << 39 | tuser << 33 | tlast << 32 | tdata:010x}\n' for tuser, tlast, tdata in case.beats)
    egress = ''.join(f'{1 << 67 | tlast << 66 | tuser << 64 | tdata:017x}\n' for tuser, tlast, tdata in records)
    settings = f'{case.ctrl:08x}\n{case.threshold:08x}\n'
    return {case.name + '.in.hex': ingress, case.name + '.out.hex': egress, case.name + '.cfg.hex': settings}, records


def main():
    parser = argparse.ArgumentParser(description='generate the testbench vector files')
    parser.add_argument('--out', default='tests/cases', help='folder of the vector files')
    parser.add_argument('--check', action='store_true', help='compare with the files in the folder instead of writing them')
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)

    differ = []
    total = 0
    print(f'{"case":<14} {"frames":>6} {"beats":>6} {"records":>7} {"cycles":>7} {"clipped":>7} {"peak":>5}')
    for make in CASES:
        case = make()
        contents, records = files(case)
        for name, text in contents.items():
            path = folder / name
            if arguments.check:
                if not path.is_file() or path.read_text() != text:
                    differ.append(name)
            else:
                path.write_text(text)
        total += case.cycles()
        print(f'{case.name:<14} {case.frames:6d} {len(case.beats):6d} {len(records):7d} {case.cycles():7d} {case.clipped:7d} {case.peak:5.0f}')
    print(f'{"all":<14} {"":>6} {"":>6} {"":>7} {total:7d}')
    if differ:
        print('differ from the generator: ' + ' '.join(differ))
        sys.exit(1)


if __name__ == '__main__':
    main()
