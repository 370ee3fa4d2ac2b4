import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.chest import estimate  # noqa: E402
from model.fft import POINTS, bf2i, bf2ii, bitrev6, fft64_bit_reversed, twiddle, twiddle_exponent  # noqa: E402

KIND_TRAIN = 0
KIND_DATA = 1
KIND_END = 2
KIND_DROP = 3


def pack_tag(ctx, kind, index, code):
    return (ctx << 13) | (kind << 11) | (index << 3) | code


def to16(value):
    return value & 0xFFFF


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def block_outputs(samples):
    channels = [[samples[4 * m + c] for m in range(64)] for c in range(4)]
    spectra = [fft64_bit_reversed(channel) for channel in channels]
    outputs = []
    for position in range(256):
        chan = position & 3
        m = position >> 2
        outputs.append((chan, bitrev6(m), spectra[chan][m]))
    return outputs


def saturations(block):
    events = set()

    def butterfly_check(data, half, name):
        for m in range(POINTS):
            if m & half:
                continue
            for part in range(2):
                for value in (data[m][part] + data[m + half][part], data[m][part] - data[m + half][part]):
                    if value > 32767:
                        events.add((name, part, 1))
                    if value < -32768:
                        events.add((name, part, -1))

    def twiddle_check(data, stage):
        for m in range(POINTS):
            c, d = twiddle(twiddle_exponent(stage, m))
            re, im = data[m]
            for part, value in enumerate(((re * c - im * d + 8192) >> 14, (re * d + im * c + 8192) >> 14)):
                if value > 32767:
                    events.add((f"twiddle{stage}", part, 1))
                if value < -32768:
                    events.add((f"twiddle{stage}", part, -1))

    data = list(block)
    butterfly_check(data, 32, "bf1")
    data = bf2ii(bf2i(data, 32), 16)
    twiddle_check(data, 1)
    data = [fft_multiply(data[m], 1, m) for m in range(POINTS)]
    butterfly_check(data, 8, "bf3")
    data = bf2ii(bf2i(data, 8), 4)
    twiddle_check(data, 2)
    data = [fft_multiply(data[m], 2, m) for m in range(POINTS)]
    butterfly_check(data, 2, "bf5")
    return events


def fft_multiply(value, stage, m):
    re, im = value
    c, d = twiddle(twiddle_exponent(stage, m))
    return (max(-32768, min(32767, (re * c - im * d + 8192) >> 14)), max(-32768, min(32767, (re * d + im * c + 8192) >> 14)))


def corner_channels(rng):
    wanted = {(name, part, sign) for name in ("bf1", "bf3", "bf5", "twiddle1", "twiddle2")
              for part in range(2) for sign in (1, -1)}
    chosen = []
    for attempt in range(20000):
        if not wanted:
            break
        block = [(rng.choice([32767, -32768, rng.randint(-32768, 32767)]),
                  rng.choice([32767, -32768, rng.randint(-32768, 32767)])) for _ in range(POINTS)]
        events = saturations(block) & wanted
        if events:
            chosen.append(block)
            wanted -= events
    if wanted:
        raise RuntimeError(f"no stimulus found for {sorted(wanted)}")
    return chosen


def random_sample(rng, scale):
    return (2 * rng.randint(-scale, scale - 1), 2 * rng.randint(-scale, scale - 1))


def fft_case(rng, directory):
    stimulus = []
    expected = []
    blocks = []

    # block list: kind, drop start, gap mode, amplitude
    plan = [
        (KIND_TRAIN, 256, 0, 2048),
        (KIND_DATA, 256, 0, 2048),
        (KIND_DATA, 256, 1, 2048),
        (KIND_DATA, 256, 2, 2048),
        (KIND_TRAIN, 256, 3, 2048),
        (KIND_DATA, 100, 0, 2048),
        (KIND_END, 0, 0, 0),
        (KIND_TRAIN, 253, 1, 2048),
        (KIND_DATA, 256, 2, 64),
        (KIND_DATA, 255, 0, 2048),
        (KIND_DATA, 256, 0, 2048),
        (KIND_END, 0, 2, 0),
    ]
    for trial in range(10):
        plan.append((rng.choice([KIND_TRAIN, KIND_DATA, KIND_DATA]), 256, rng.randint(0, 3), rng.choice([2048, 512, 16])))

    # full-scale blocks that drive every butterfly and multiplier into saturation both ways
    corners = corner_channels(rng)
    while len(corners) % 4:
        corners.append(corners[0])
    corner_blocks = []
    for first in range(0, len(corners), 4):
        corner_blocks.append([corners[first + (n & 3)][n >> 2] for n in range(256)])
        plan.append((KIND_DATA, 256, 0, -len(corner_blocks)))
    plan.append((KIND_END, 0, 0, 0))

    for number, (kind, drop_start, gap_mode, scale) in enumerate(plan):
        if scale < 0:
            samples = corner_blocks[-scale - 1]
        elif scale == 0:
            samples = [(0, 0)] * 256
        else:
            samples = [random_sample(rng, scale) for _ in range(256)]
        samples = [samples[n] if n < drop_start else (0, 0) for n in range(256)]
        tag = pack_tag(number & 1, kind, number & 0xFF, 5 if kind == KIND_END else 0)
        final_kind = KIND_DROP if drop_start < 256 else kind
        final_tag = pack_tag(number & 1, final_kind, number & 0xFF, 5 if kind == KIND_END else 0)
        blocks.append((final_tag, block_outputs(samples)))

        for n in range(256):
            if gap_mode == 0:
                gap = 0
            elif gap_mode == 1:
                gap = 1
            elif gap_mode == 2:
                gap = rng.choice([0, 0, 1, 2, 3])
            else:
                gap = rng.choice([0] * 30 + [1, 7, 40, 300])
            re, im = samples[n]
            drop = 1 if n >= drop_start else 0
            first = 1 if n == 0 else 0
            stimulus.append((gap << 48) | (drop << 47) | (first << 46) | (tag << 32) | (to16(im) << 16) | to16(re))

    # every block but the last is flushed; the last shows only its first output
    for index, (tag, outputs) in enumerate(blocks):
        count = 256 if index < len(blocks) - 1 else 1
        for position in range(count):
            chan, bin_number, (re, im) = outputs[position]
            first = 1 if position == 0 else 0
            last = 1 if position == 255 else 0
            word = (first << 55) | (last << 54) | (tag << 40) | (chan << 38) | (bin_number << 32)
            word |= (to16(im) << 16) | to16(re)
            expected.append(word)

    write_hex(os.path.join(directory, "stimulus.hex"), stimulus, 16)
    write_hex(os.path.join(directory, "expected.hex"), expected, 14)
    return {"samples": len(stimulus), "outputs": len(expected)}


USED_BINS = list(range(38, 64)) + list(range(1, 27))


def fft_order_outputs(values):
    """Outputs of one block in FFT order from values[chan][bin]."""
    return [(position & 3, bitrev6(position >> 2), values[position & 3][bitrev6(position >> 2)]) for position in range(256)]


def chest_case(rng, directory):
    stimulus = []
    checks = []
    grants = []
    banks = [dict() for _ in range(4)]
    completed = 0

    def random_values(extreme):
        if extreme:
            return [[(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(64)] for _ in range(4)]
        return [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64)] for _ in range(4)]

    def emit(values, tag, sync, gap_mode):
        for position, (chan, bin_number, (re, im)) in enumerate(fft_order_outputs(values)):
            gap = 0 if gap_mode == 0 else rng.choice([0, 0, 0, 1, 5])
            word = (sync if position == 0 else 0) << 62
            word |= (gap << 56) | ((1 if position == 0 else 0) << 55) | ((1 if position == 255 else 0) << 54)
            word |= (tag << 40) | (chan << 38) | (bin_number << 32) | (to16(im) << 16) | to16(re)
            stimulus.append(word)

    # frames: ctx, training symbols completed, grant delay, extreme values, data symbols
    frames = [(0, 4, 700, False, 3), (1, 2, 0, False, 0), (0, 4, 0, True, 1), (1, 4, 40, False, 0), (0, 1, 0, False, 0)]
    for ctx, trained, delay, extreme, data_symbols in frames:
        train = []
        for t in range(4):
            if t < trained:
                values = random_values(extreme)
                emit(values, pack_tag(ctx, KIND_TRAIN, t, 0), 1 if t == 0 else 0, t & 1)
                train.append([[values[r][b] for b in USED_BINS] for r in range(4)])
                for r in range(4):
                    for u, b in enumerate(USED_BINS):
                        banks[r][t * 52 + u] = (to16(values[r][b][1]) << 16) | to16(values[r][b][0])
            elif t == trained:
                emit(random_values(False), pack_tag(ctx, KIND_DROP, t, 0), 1 if t == 0 else 0, 0)
        if trained == 4:
            for n in range(data_symbols):
                emit(random_values(False), pack_tag(ctx, KIND_DATA, n, 0), 0, 1)
        emit(random_values(False), pack_tag(ctx, KIND_END, data_symbols, 0), 0, 0)
        if trained == 4:
            h = estimate(train)
            grants.append(delay)
            for r in range(4):
                for u in range(52):
                    for column in range(4):
                        re, im = h[r][column][u]
                        word = (to16(im) << 16) | to16(re)
                        checks.append((completed << 44) | (ctx << 43) | (r << 41) | ((208 + 4 * u + column) << 32) | word)
            completed += 1

    training = []
    for r in range(4):
        for address, word in sorted(banks[r].items()):
            training.append((r << 41) | (address << 32) | word)

    write_hex(os.path.join(directory, "stimulus.hex"), stimulus, 16)
    write_hex(os.path.join(directory, "checks.hex"), checks, 13)
    write_hex(os.path.join(directory, "grants.hex"), grants, 8)
    write_hex(os.path.join(directory, "training.hex"), training, 12)
    return {"outputs": len(stimulus), "checks": len(checks), "frames": completed, "training": len(training)}


def reorder_case(rng, directory):
    stimulus = []
    entries = []
    kinds = [KIND_TRAIN] * 4 + [KIND_DATA] * 5 + [KIND_END]
    kinds += [KIND_TRAIN, KIND_DROP, KIND_END]
    kinds += [KIND_TRAIN] * 4 + [KIND_DATA] + [KIND_END] + [KIND_TRAIN] * 4 + [KIND_DATA] * 2 + [KIND_DROP, KIND_END]
    kinds += [KIND_DATA] * 9 + [KIND_END, KIND_END]
    data_index = 0
    for number, kind in enumerate(kinds):
        index = data_index if kind == KIND_DATA else number & 3
        tag = pack_tag(number & 1, kind, index & 0xFF, 3 if kind == KIND_END else 0)
        if kind == KIND_DATA:
            data_index += 1
        if kind in (KIND_DATA, KIND_END):
            entries.append((kind << 30) | (number << 14) | tag)
        gap_mode = rng.randint(0, 2)
        for position in range(256):
            chan = position & 3
            bin_number = bitrev6(position >> 2)
            gap = 0 if gap_mode == 0 else rng.choice([0, 0, 0, 1, 3])
            word = rng.getrandbits(32)
            line = (gap << 56) | ((1 if position == 0 else 0) << 55) | ((1 if position == 255 else 0) << 54)
            line |= (tag << 40) | (chan << 38) | (bin_number << 32) | word
            stimulus.append(line)
    write_hex(os.path.join(directory, "stimulus.hex"), stimulus, 16)
    write_hex(os.path.join(directory, "entries.hex"), entries, 8)
    return {"outputs": len(stimulus), "entries": len(entries), "blocks": len(kinds)}


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def ingest_reference(beats, points_enable, threshold):
    """Sample stream to the FFT and the context of each frame, from the frame rules."""
    samples = []
    frames = []
    state = {"frame": None, "sequence": 0, "ctx": 0}

    def emit(re, im, first=0, tag=0, drop=0):
        samples.append((re, im, first, tag, drop))

    def end(frame, code, symbol, received):
        if code in (1, 3) and received > 64:
            for _ in range(320 - received):
                emit(0, 0, drop=1)
        trained = code in (0, 2) or symbol >= 4
        data = frame["n"] if code in (0, 2) else max(symbol - 4, 0)
        for n in range(256):
            emit(0, 0, first=1 if n == 0 else 0, tag=pack_tag(frame["ctx"], KIND_END, data, code))
        frames.append((frame["context"], 1 if trained else 0))
        state["frame"] = None

    def descriptor(tlast, tdata):
        n = tdata & 0xFF
        skip = (tdata >> 8) & 0xFF
        mods = [(tdata >> (16 + 3 * k)) & 7 for k in range(4)]
        ctx = state["ctx"]
        context = (n << 37) | (mods[3] << 34) | (mods[2] << 31) | (mods[1] << 28) | (mods[0] << 25)
        context |= (points_enable << 24) | (threshold << 8) | state["sequence"]
        frame = {"n": n, "skip": skip, "ctx": ctx, "context": context, "position": 0}
        state["sequence"] = (state["sequence"] + 1) & 0xFF
        state["ctx"] ^= 1
        if n == 0 or any(m > 4 for m in mods):
            end(frame, 4, 0, 0)
        elif tlast:
            end(frame, 1, 0, 0)
        else:
            state["frame"] = frame

    for tuser, tlast, tdata in beats:
        frame = state["frame"]
        if frame is not None:
            position = frame["position"]
            in_skip = position < frame["skip"]
            k = position - frame["skip"]
            symbol, received = (0, 0) if in_skip else divmod(k, 320)
            if tuser:
                end(frame, 3, symbol, received)
            else:
                frame["position"] += 1
                if in_skip:
                    if tlast:
                        end(frame, 1, 0, 0)
                    continue
                if k == 320 * (4 + frame["n"]) - 1:
                    emit(2 * signed12(tdata), 2 * signed12(tdata >> 16))
                    end(frame, 0 if tlast else 2, symbol, received)
                elif tlast:
                    end(frame, 1, symbol, received)
                elif received >= 64:
                    first = 1 if received == 64 else 0
                    kind = KIND_TRAIN if symbol < 4 else KIND_DATA
                    index = symbol if symbol < 4 else symbol - 4
                    emit(2 * signed12(tdata), 2 * signed12(tdata >> 16), first, pack_tag(frame["ctx"], kind, index, 0))
                continue
        if tuser:
            descriptor(tlast, tdata)
    return samples, frames


class BeatWriter:
    """Ingress beats of frames, each beat with its descriptor flags and gap hint."""

    def __init__(self, rng):
        self.rng = rng
        self.beats = []
        self.flags = []
        self.open = False

    def descriptor_word(self, n, skip, mods):
        word = n | (skip << 8) | (self.rng.getrandbits(4) << 28)
        for k, m in enumerate(mods):
            word |= m << (16 + 3 * k)
        return word

    def add(self, tuser, tlast, tdata, nogap=0):
        candidate = 1 if tuser and not self.open else 0
        inside = 1 if tuser and self.open else 0
        self.beats.append((tuser, tlast, tdata))
        self.flags.append((candidate, inside, nogap))

    def sample_word(self, scale):
        if scale >= 2048:
            return self.rng.getrandbits(32)
        i = self.rng.randint(-scale, scale - 1) & 0xFFF
        q = self.rng.randint(-scale, scale - 1) & 0xFFF
        return (self.rng.getrandbits(4) << 28) | (q << 16) | (self.rng.getrandbits(4) << 12) | i

    def frame(self, n, skip, mods=(4, 3, 2, 1), cut=None, cut_kind="last", missing_last=False, junk=0, nogap=0,
              scale=2048):
        """cut is the beat count after the descriptor at which the frame stops early."""
        legal = n != 0 and all(m <= 4 for m in mods)
        length = skip + 320 * (4 + n)
        total = length if cut is None else cut
        self.add(1, 1 if (legal and cut == 0 and cut_kind == "last") else 0, self.descriptor_word(n, skip, mods), nogap)
        self.open = legal and not (cut == 0 and cut_kind == "last")
        if self.open:
            for position in range(total):
                last = position == length - 1
                if cut is not None and position == cut - 1 and cut_kind == "last":
                    self.add(0, 1, self.sample_word(scale), nogap)
                    self.open = False
                    break
                self.add(0, 1 if (last and not missing_last) else 0, self.sample_word(scale), nogap)
                if last:
                    self.open = False
        for _ in range(junk):
            self.add(0, self.rng.choice([0, 1]), self.rng.getrandbits(32))

    def words(self):
        return [(c << 36) | (i << 35) | (g << 34) | (u << 33) | (l << 32) | d
                for (u, l, d), (c, i, g) in zip(self.beats, self.flags)]


def ingest_case(rng, directory):
    writer = BeatWriter(rng)
    writer.frame(2, 5)
    writer.frame(1, 0)
    writer.frame(3, 0, cut=5 * 320 + 200, junk=3)
    writer.frame(2, 2, cut=2 + 2 * 320 + 150, cut_kind="user")
    writer.frame(1, 0, missing_last=True, junk=4)
    writer.frame(0, 0, junk=5)
    writer.frame(1, 0, mods=(5, 0, 0, 0), cut=0, junk=2)
    writer.frame(2, 0, cut=0)
    writer.frame(1, 9, cut=4)
    writer.frame(2, 0, cut=4 * 320)
    writer.frame(3, 1, cut=1 + 5 * 320, cut_kind="user")
    writer.frame(2, 0, cut=4 * 320 + 65)
    writer.frame(1, 0, junk=320)
    writer.frame(3, 0, nogap=1)
    writer.frame(1, 3, mods=(0, 1, 2, 4))
    beats = writer.beats

    samples, frames = ingest_reference(beats, 1, 0x1234)

    beat_words = writer.words()
    sample_words = [(drop << 47) | (first << 46) | (tag << 32) | (to16(im) << 16) | to16(re) for re, im, first, tag, drop in samples]
    frame_words = [(trained << 45) | context for context, trained in frames]
    write_hex(os.path.join(directory, "beats.hex"), beat_words, 10)
    write_hex(os.path.join(directory, "samples.hex"), sample_words, 12)
    write_hex(os.path.join(directory, "frames.hex"), frame_words, 12)
    return {"beats": len(beats), "samples": len(samples), "frames": len(frames)}


def chain_case(rng, directory):
    from model import frame as frame_model

    # a frame cut by a core reset in its second training symbol, before the checked beats
    prefix = BeatWriter(rng)
    prefix.frame(2, 0, cut=600, cut_kind="user")

    writer = BeatWriter(rng)
    writer.frame(2, 3, scale=2048)
    writer.frame(1, 0, scale=300)
    writer.frame(3, 0, cut=6 * 320 + 100, junk=2)
    writer.frame(2, 0, cut=2 * 320 + 90, cut_kind="user")
    writer.frame(1, 0, missing_last=True, junk=3)
    writer.frame(0, 0, junk=2)
    writer.frame(2, 0, cut=4 * 320)
    writer.frame(4, 1, cut=1 + 6 * 320, cut_kind="user")
    writer.frame(6, 0, nogap=1, scale=1000)
    writer.frame(1, 2)

    entries = []
    words = []
    h_words = []
    for number, frame in enumerate(frame_model.frames(writer.beats, frame_model.Config())):
        ctx = number & 1
        complete = frame.complete_symbols() if frame.legal else 0
        demodulated = 0
        if complete >= 4:
            train = []
            for t in range(4):
                y = frame_model.transform(frame.block(t))
                train.append([[y[r][b] for b in frame_model.USED_BINS] for r in range(4)])
            h = estimate(train)
            for r in range(4):
                for u in range(52):
                    for column in range(4):
                        re, im = h[r][column][u]
                        h_words.append((ctx << 43) | (r << 41) | ((208 + 4 * u + column) << 32) | (to16(im) << 16) | to16(re))
            demodulated = complete - 4
            for n in range(demodulated):
                entries.append(pack_tag(ctx, KIND_DATA, n, 0))
                y = frame_model.transform(frame.block(4 + n))
                for r in range(4):
                    for b in range(64):
                        re, im = y[r][b]
                        words.append((to16(im) << 16) | to16(re))
        entries.append(pack_tag(ctx, KIND_END, demodulated, frame.code))

    write_hex(os.path.join(directory, "beats.hex"), writer.words(), 10)
    write_hex(os.path.join(directory, "prefix.hex"), prefix.words(), 10)
    write_hex(os.path.join(directory, "entries.hex"), entries, 4)
    write_hex(os.path.join(directory, "words.hex"), words, 8)
    write_hex(os.path.join(directory, "h_words.hex"), h_words, 11)
    return {"beats": len(writer.beats), "entries": len(entries), "words": len(words), "h_words": len(h_words),
            "prefix": len(prefix.beats)}


def reset_case(rng, directory):
    return {"none": 0}


CASES = {
    "chain": chain_case,
    "reset": reset_case,
    "fft": fft_case,
    "chest": chest_case,
    "reorder": reorder_case,
    "ingest": ingest_case,
}


def main():
    name = sys.argv[1]
    directory = sys.argv[2]
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    os.makedirs(directory, exist_ok=True)
    counts = CASES[name](random.Random(seed), directory)
    write_hex(os.path.join(directory, "counts.hex"), list(counts.values()), 8)


if __name__ == "__main__":
    main()
