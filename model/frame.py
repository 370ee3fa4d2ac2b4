from collections import namedtuple

from model import array, back, chest, fft, phase

USED_BINS = list(range(38, 64)) + list(range(1, 27))
PILOT_BINS = [43, 57, 7, 21]
PILOT_VALUES = [1, 1, 1, -1]
DATA_BINS = [b for b in USED_BINS if b not in PILOT_BINS]
USED_INDEX = {b: u for u, b in enumerate(USED_BINS)}

SYMBOL_BEATS = 320
GUARD_BEATS = 64
TRAINING_SYMBOLS = 4
MODULATIONS = 5

CODE_OK = 0
CODE_EARLY_LAST = 1
CODE_MISSING_LAST = 2
CODE_USER_INSIDE = 3
CODE_BAD_DESCRIPTOR = 4

REC_POINT = 0
REC_PHASE = 1
REC_EVM = 2
REC_STATUS = 3

SUM_LIMIT = 0xFFFFFFFF

Config = namedtuple('Config', 'enable points_enable threshold', defaults=(1, 1, 0x40))


def config_from_registers(ctrl, threshold):
    return Config(ctrl & 1, (ctrl >> 1) & 1, threshold & 0xFFFF)


def signed12(v):
    v &= 0xFFF
    return v - 0x1000 if v & 0x800 else v


def sample(tdata):
    return (signed12(tdata), signed12(tdata >> 16))


def descriptor_fields(tdata):
    symbols = tdata & 0xFF
    skip = (tdata >> 8) & 0xFF
    mods = [(tdata >> (16 + 3 * s)) & 7 for s in range(4)]
    return symbols, skip, mods


class Frame:
    def __init__(self, sequence, tdata):
        self.sequence = sequence
        self.symbols, self.skip, self.mods = descriptor_fields(tdata)
        self.legal = self.symbols != 0 and all(m < MODULATIONS for m in self.mods)
        self.last_position = self.skip + SYMBOL_BEATS * (TRAINING_SYMBOLS + self.symbols)
        self.beats = []
        self.code = None

    def position(self):
        return len(self.beats)

    def complete_symbols(self):
        kept = len(self.beats) - self.skip
        if kept <= 0:
            return 0
        return kept // SYMBOL_BEATS

    def block(self, k):
        start = self.skip + SYMBOL_BEATS * k
        return self.beats[start:start + SYMBOL_BEATS]


def frames(beats, config):
    """Split ingress beats into ended frames, each with its code and accepted beats.

    A frame that is still open when the beats run out has not ended, so it is
    not returned. With enable low no descriptor is accepted, and nothing after
    the first descriptor is taken either.
    """
    ended = []
    current = None
    sequence = 0
    for tuser, tlast, tdata in beats:
        # beat inside an open frame
        if current is not None:
            if tuser:
                current.code = CODE_USER_INSIDE
                ended.append(current)
                current = None
            else:
                current.beats.append(tdata)
                if current.position() == current.last_position:
                    current.code = CODE_OK if tlast else CODE_MISSING_LAST
                    ended.append(current)
                    current = None
                elif tlast:
                    current.code = CODE_EARLY_LAST
                    current.beats.pop()
                    ended.append(current)
                    current = None
                continue

        # no frame open: only a descriptor is taken
        if not tuser:
            continue
        if not config.enable:
            break
        frame = Frame(sequence, tdata)
        sequence = (sequence + 1) & 0xFF
        if not frame.legal:
            frame.code = CODE_BAD_DESCRIPTOR
            ended.append(frame)
        elif tlast:
            frame.code = CODE_EARLY_LAST
            ended.append(frame)
        else:
            current = frame
    return ended


def transform(block):
    """FFT outputs y[r][bin] of one symbol's 320 beats (guard dropped, samples times 2)."""
    y = []
    for r in range(4):
        samples = [sample(block[b]) for b in range(GUARD_BEATS + r, SYMBOL_BEATS, 4)]
        y.append(fft.fft64([(2 * i, 2 * q) for i, q in samples]))
    return y


def saturating_add(total, value):
    return min(total + value, SUM_LIMIT)


def demodulate(frame, config):
    records = []
    singular_count = 0
    demodulated = 0
    complete = frame.complete_symbols() if frame.legal else 0

    if complete >= TRAINING_SYMBOLS:
        # channel estimate and inverse
        train = []
        for t in range(TRAINING_SYMBOLS):
            y = transform(frame.block(t))
            train.append([[y[r][b] for b in USED_BINS] for r in range(4)])
        h = chest.estimate(train)
        inverses = []
        for u in range(52):
            inverses.append(array.invert([[h[r][s][u] for s in range(4)] for r in range(4)], config.threshold))
        singular_count = sum(1 for inverse in inverses if inverse.singular)

        sums = [[0] * 4 for d in range(len(DATA_BINS))]
        totals = [0] * 4
        demodulated = complete - TRAINING_SYMBOLS
        for n in range(demodulated):
            y = transform(frame.block(TRAINING_SYMBOLS + n))
            x = [array.equalize(inverses[u], [y[r][b] for r in range(4)]) for u, b in enumerate(USED_BINS)]

            # common phase
            pilots = [x[USED_INDEX[b]] for b in PILOT_BINS]
            coef, angle = phase.coefficients(pilots)

            # points and squared errors
            for d, b in enumerate(DATA_BINS):
                u = USED_INDEX[b]
                singular = inverses[u].singular
                for s in range(4):
                    z = back.rotate(x[u][s], coef[s])
                    reference, error = back.slice_error(z, frame.mods[s])
                    if config.points_enable:
                        records.append((REC_POINT, 0, back.point_record(z, b, s, n, singular)))
                    if not singular:
                        sums[d][s] = saturating_add(sums[d][s], error)
                        totals[s] = saturating_add(totals[s], error)
            records.append((REC_PHASE, 0, back.phase_record(angle)))

        # evm readout
        if frame.code == CODE_OK:
            for d, b in enumerate(DATA_BINS):
                for s in range(4):
                    records.append((REC_EVM, 0, back.evm_record(sums[d][s], b, s, False)))
            for s in range(4):
                records.append((REC_EVM, 0, back.evm_record(totals[s], 0, s, True)))

    records.append((REC_STATUS, 1, back.status_record(frame.code, demodulated, singular_count, frame.sequence)))
    return records


def run(beats, config=Config()):
    """Egress records (tuser, tlast, tdata) for ingress beats (tuser, tlast, tdata), in order."""
    records = []
    for frame in frames(beats, config):
        records.extend(demodulate(frame, config))
    return records
