from collections import namedtuple

from tables import cosine_quarter, hann, sincos

HANN = hann()

PIXEL_PERIOD = 1024
PIXEL_TIMEOUT = 1100
BUFFER_DEPTH = 4

# pipeline timing in clk cycles
RESET_SYNC_LATENCY = 2
CAPTURE_LATENCY = 1
WRITE_LATENCY = 4
HISTORY_CLEAR_CYCLES = 129
RESULT_DELAY = 128

COUNTER_MAX = 0xFFFF


def rhu(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rotate(x, phase):
    cos, sin = sincos(phase & 1023)
    real = rhu(x[0] * cos + x[1] * sin, 14)
    imag = rhu(x[1] * cos - x[0] * sin, 14)
    return real, imag


# framer

def window_coefficient(n):
    return HANN[n] if n < 64 else HANN[127 - n]


def framer(x_i, x_q, n, window):
    if window:
        coefficient = window_coefficient(n)
        return rhu(x_i * coefficient, 13), rhu(x_q * coefficient, 13)
    return 2 * x_i, 2 * x_q


def bank_word(y_i, y_q):
    return (to_unsigned(y_q, 16) << 16) | to_unsigned(y_i, 16)


def word_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


# fft

def fft_stage(x):
    size = len(x)
    quarter = size // 4
    outputs = [[], [], [], []]
    for n3 in range(quarter):
        a = x[n3]
        c = x[n3 + quarter]
        b = x[n3 + 2 * quarter]
        d = x[n3 + 3 * quarter]

        t0 = (a[0] + b[0], a[1] + b[1])
        t1 = (a[0] - b[0], a[1] - b[1])
        u0 = (c[0] + d[0], c[1] + d[1])
        u1 = (c[0] - d[0], c[1] - d[1])
        u1j = (u1[1], -u1[0])

        butterflies = {
            (0, 0): (t0[0] + u0[0], t0[1] + u0[1]),
            (0, 1): (t0[0] - u0[0], t0[1] - u0[1]),
            (1, 0): (t1[0] + u1j[0], t1[1] + u1j[1]),
            (1, 1): (t1[0] - u1j[0], t1[1] - u1j[1]),
        }
        for (k1, k2), z in butterflies.items():
            scaled = (rhu(z[0], 1), rhu(z[1], 1))
            if size > 4:
                scaled = rotate(scaled, (1024 // size) * n3 * (k1 + 2 * k2))
            outputs[2 * k1 + k2].append(scaled)
    return outputs


def fft_recursive(x):
    size = len(x)
    outputs = fft_stage(x)
    spectrum = [None] * size
    for k1 in (0, 1):
        for k2 in (0, 1):
            part = outputs[2 * k1 + k2]
            if size > 4:
                part = fft_recursive(part)
            else:
                part = [(saturate(re, 16), saturate(im, 16)) for re, im in part]
            for k, value in enumerate(part):
                spectrum[k1 + 2 * k2 + 4 * k] = value
    return spectrum


def fft256(points):
    assert len(points) == 256
    return fft_recursive(list(points))


def power(spectrum):
    return [re * re + im * im for re, im in spectrum]


def chirp_power(samples):
    return power(fft256(list(samples) + [(0, 0)] * 128))


# peak search

def peak_search(powers, threshold):
    peaks = []
    for k in range(256):
        value = powers[k]
        left = powers[(k - 1) % 256]
        right = powers[(k + 1) % 256]
        if not (value > left and value >= right and value > threshold):
            continue
        place = len(peaks)
        for index, (_, held) in enumerate(peaks):
            if held < value:
                place = index
                break
        peaks.insert(place, (k, value))
        del peaks[3:]
    return peaks


# refinement

def accumulate(samples, frequency):
    a0 = [0, 0]
    a1 = [0, 0]
    a2 = [0, 0]
    for n, sample in enumerate(samples):
        phase = (n * frequency) & 0xFFFF
        index = ((phase + 32) >> 6) & 1023
        v = rotate(sample, index)
        for part in (0, 1):
            a0[part] += v[part]
            a1[part] += n * v[part]
            a2[part] += n * n * v[part]
    return tuple(a0), tuple(a1), tuple(a2)


def newton(a0, a1, a2, frequency, coarse):
    numerator = a0[0] * a1[1] - a0[1] * a1[0]
    denominator = a0[0] * a2[0] + a0[1] * a2[1] - (a1[0] * a1[0] + a1[1] * a1[1])
    if denominator <= 0:
        return coarse * 256, True

    scaled = abs(numerator) * 10430
    if scaled >= 128 * denominator:
        step = 128
    else:
        step = (2 * scaled + denominator) // (2 * denominator)
    if numerator < 0:
        step = -step
    return (frequency + step) & 0xFFFF, False


def refine_schedule(engines):
    items = [(candidate, iteration) for iteration in range(engines) for candidate in range(3)]
    return [items[number * engines:(number + 1) * engines] for number in range(3)]


def refine(samples, candidates, engines):
    frequencies = [coarse * 256 for coarse, _ in candidates]
    flagged = [False] * len(candidates)
    for pass_items in refine_schedule(engines):
        for candidate, _ in pass_items:
            if candidate >= len(candidates) or flagged[candidate]:
                continue
            sums = accumulate(samples, frequencies[candidate])
            coarse = candidates[candidate][0]
            frequencies[candidate], flagged[candidate] = newton(*sums, frequencies[candidate], coarse)
    return [(frequencies[index], flagged[index], candidates[index][1]) for index in range(len(candidates))]


# pairing

Target = namedtuple("Target", "valid hypothesis noconv magnitude velocity range")

NO_TARGET = Target(False, 0, False, 0, 0, 0)

HYPOTHESES = (0, -1, 1)


def compress_magnitude(value):
    if value == 0:
        return 0
    exponent = value.bit_length() - 1
    if exponent >= 8:
        mantissa = (value >> (exponent - 8)) & 0xFF
    else:
        mantissa = (value << (8 - exponent)) & 0xFF
    return (exponent << 8) | mantissa


def pair(up, down, vref, ref_valid, cost_limit):
    if not ref_valid:
        vref = 0
    masked_up = set()
    masked_down = set()
    targets = []
    for _ in range(2):
        best = None
        for i, up_peak in enumerate(up):
            for j, down_peak in enumerate(down):
                if i in masked_up or j in masked_down:
                    continue
                for h in HYPOTHESES:
                    velocity = down_peak[0] - up_peak[0] + h * 65536
                    cost = abs(velocity - vref)
                    if cost <= cost_limit and (best is None or cost < best[0]):
                        best = (cost, i, j, h)
        if best is None:
            targets.append(NO_TARGET)
            continue

        _, i, j, h = best
        masked_up.add(i)
        masked_down.add(j)
        up_frequency, up_noconv, up_power = up[i]
        down_frequency, down_noconv, down_power = down[j]
        targets.append(Target(
            valid=True,
            hypothesis=h,
            noconv=up_noconv or down_noconv,
            magnitude=compress_magnitude(min(up_power, down_power)),
            velocity=down_frequency - up_frequency + h * 65536,
            range=(up_frequency + down_frequency + h * 65536) % 131072,
        ))
    return targets[0], targets[1]


# result word

HYPOTHESIS_CODE = {0: 0b00, 1: 0b01, -1: 0b11}
HYPOTHESIS_VALUE = {code: value for value, code in HYPOTHESIS_CODE.items()}


def pack_target(target):
    if not target.valid:
        return 0
    word = 1 << 51
    word |= HYPOTHESIS_CODE[target.hypothesis] << 49
    word |= int(target.noconv) << 48
    word |= target.magnitude << 35
    word |= to_unsigned(target.velocity, 18) << 17
    word |= target.range
    return word


def pack_result(row, column, dropped, window, down_empty, up_empty, ref_valid, target0, target1):
    word = row << 119
    word |= column << 112
    word |= int(dropped) << 108
    word |= int(window) << 107
    word |= int(down_empty) << 106
    word |= int(up_empty) << 105
    word |= int(ref_valid) << 104
    word |= pack_target(target1) << 52
    word |= pack_target(target0)
    return word


def unpack_target(bits):
    code = (bits >> 49) & 3
    return Target(
        valid=bool(bits >> 51 & 1),
        hypothesis=HYPOTHESIS_VALUE[code] if bits >> 51 & 1 else 0,
        noconv=bool(bits >> 48 & 1),
        magnitude=(bits >> 35) & 0x1FFF,
        velocity=to_signed(bits >> 17, 18),
        range=bits & 0x1FFFF,
    )


def unpack_result(word):
    return {
        "row": (word >> 119) & 0x1FF,
        "column": (word >> 112) & 0x7F,
        "dropped": bool(word >> 108 & 1),
        "window": bool(word >> 107 & 1),
        "down_empty": bool(word >> 106 & 1),
        "up_empty": bool(word >> 105 & 1),
        "ref_valid": bool(word >> 104 & 1),
        "target1": unpack_target(word >> 52),
        "target0": unpack_target(word),
    }


# row history entry: the stored word and the number of the frame that wrote it

HistoryEntry = namedtuple("HistoryEntry", "word frame")

EMPTY_ENTRY = HistoryEntry(0, 0)


def history_entry(target0, frame, row):
    word = int(target0.valid) << 36
    word |= row << 19
    if target0.valid:
        word |= to_unsigned(target0.velocity, 18)
    return HistoryEntry(word, frame)


def history_reference(entry, frame, row):
    valid = bool(entry.word >> 36 & 1)
    entry_row = (entry.word >> 19) & 0x1FF
    if valid and row >= 1 and entry.frame == frame and entry_row == row - 1:
        return to_signed(entry.word, 18), True
    return 0, False


# one pixel through transform, search, refinement and pairing

Config = namedtuple("Config", "enable window threshold_up threshold_down cost_limit")

RESET_CONFIG = Config(enable=False, window=True, threshold_up=0x10000, threshold_down=0x10000, cost_limit=0x7FFFF)

Tag = namedtuple("Tag", "config row column frame")


def pixel_result(words, tag, history, engines):
    samples = [word_sample(word) for word in words]
    up_samples = samples[:128]
    down_samples = samples[128:]

    up_peaks = peak_search(chirp_power(up_samples), tag.config.threshold_up)
    down_peaks = peak_search(chirp_power(down_samples), tag.config.threshold_down)

    up_refined = refine(up_samples, up_peaks, engines)
    down_refined = refine(down_samples, down_peaks, engines)

    vref, ref_valid = history_reference(history[tag.column], tag.frame, tag.row)
    target0, target1 = pair(up_refined, down_refined, vref, ref_valid, tag.config.cost_limit)
    history[tag.column] = history_entry(target0, tag.frame, tag.row)

    return pack_result(tag.row, tag.column, False, tag.config.window, not down_peaks, not up_peaks,
                       ref_valid, target0, target1)


# stream-level slice

Sample = namedtuple("Sample", "cycle i q chirp_start pixel_start frame_start")

IDLE = "idle"
WRITING = "writing"
FULL = "full"


class Pixel:
    def __init__(self, tag, first_cycle):
        self.tag = tag
        self.first_cycle = first_cycle
        self.words = []


class Slice:
    def __init__(self, engines=2):
        assert engines in (1, 2, 3)
        self.engines = engines

    def reset(self, cycle):
        self.reset_end = cycle
        self.config = RESET_CONFIG
        self.config_valid = False
        self.counters = {"marker_errors": 0, "pixels_discarded": 0, "results_dropped": 0, "results_sent": 0}
        self.history = [EMPTY_ENTRY] * 128

        self.frame_active = False
        self.frame_processed = False
        self.frame_number = 0
        self.row = 0
        self.column = 0

        self.framer_pipeline = {}
        self.bank_state = IDLE
        self.writing = None
        self.last_rotation = None
        self.transforming = None
        self.refining = None
        self.pushes = {}

        self.buffer = []
        self.drop_pending = False

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def run(self, samples, configs=(), resets=(), ready=None, end=None):
        samples = sorted(samples, key=lambda sample: sample.cycle)
        by_cycle = {}
        for sample in samples:
            assert sample.cycle not in by_cycle, "one sample per cycle"
            by_cycle[sample.cycle] = sample
        config_at = dict(configs)

        in_reset = set()
        for start, stop in resets:
            in_reset.update(range(start + RESET_SYNC_LATENCY, stop + RESET_SYNC_LATENCY))

        if end is None:
            last = max([0] + [sample.cycle for sample in samples] + [stop for _, stop in resets])
            end = last + 5 * PIXEL_PERIOD

        self.sent = []
        self.sent_cycles = []
        self.reset(0)
        for cycle in range(end):
            if cycle in in_reset:
                self.reset_cycle(cycle, ready)
                continue

            if cycle in config_at:
                self.config = config_at[cycle]
                self.config_valid = True

            captured = by_cycle.get(cycle - CAPTURE_LATENCY)
            if captured is not None and cycle - CAPTURE_LATENCY >= self.reset_end:
                self.capture(cycle, captured)

            self.write_stage(cycle, self.framer_pipeline.pop(cycle, None))
            self.output_stage(cycle, ready)

        return self.sent, dict(self.counters)

    def reset_cycle(self, cycle, ready):
        # the output flops show their old value in the first reset cycle
        if self.buffer and (ready is None or ready(cycle)):
            self.sent.append(self.buffer[0])
            self.sent_cycles.append(cycle)
        self.reset(cycle + 1)

    # stage 1: frames, rows, columns and configuration tags

    def capture(self, cycle, sample):
        ready = self.config_valid and cycle >= self.reset_end + HISTORY_CLEAR_CYCLES
        if sample.pixel_start and sample.frame_start and ready:
            self.frame_active = True
            self.frame_processed = self.config.enable
            self.frame_number += 1
            self.row = 0
            self.column = 0
        elif sample.pixel_start and self.frame_active:
            self.advance_column()

        if not self.frame_active:
            return

        tag = None
        if sample.pixel_start and self.frame_processed:
            tag = Tag(self.config, self.row, self.column, self.frame_number)
        self.framer_pipeline[cycle - CAPTURE_LATENCY + WRITE_LATENCY] = (sample, tag)

    def advance_column(self):
        self.column = (self.column + 1) & 0x7F
        if self.column == 0:
            self.row = (self.row + 1) & 0x1FF

    # write stage: bank state, marker rules, discards and rotations

    def write_stage(self, cycle, entry):
        state = self.bank_state
        since_rotation = PIXEL_PERIOD if self.last_rotation is None else cycle - self.last_rotation
        starts_pixel = entry is not None and entry[1] is not None and state != FULL

        if state == FULL and since_rotation >= PIXEL_PERIOD:
            self.rotate(cycle, self.writing)
        elif state == IDLE and not starts_pixel and since_rotation >= PIXEL_PERIOD:
            if self.transforming is not None or self.refining is not None:
                self.rotate(cycle, None)

        if state == WRITING and cycle - self.writing.first_cycle >= PIXEL_TIMEOUT:
            self.count("pixels_discarded")
            self.end_pixel()
            state = IDLE

        if entry is not None:
            self.take_sample(cycle, state, *entry)

    def take_sample(self, cycle, state, sample, tag):
        if sample.pixel_start:
            if state == WRITING:
                self.count("marker_errors")
                self.end_pixel()
                state = IDLE
            if tag is None:
                return
            if state == FULL:
                self.count("pixels_discarded")
                return
            self.writing = Pixel(tag, cycle)
            self.bank_state = WRITING
            self.write_word(sample)
            return

        if state != WRITING:
            return
        index = len(self.writing.words)
        if sample.frame_start or sample.chirp_start != (index == 128):
            self.count("marker_errors")
            self.end_pixel()
            return
        self.write_word(sample)
        if len(self.writing.words) == 256:
            self.bank_state = FULL

    def write_word(self, sample):
        n = len(self.writing.words) % 128
        y_i, y_q = framer(sample.i, sample.q, n, self.writing.tag.config.window)
        self.writing.words.append(bank_word(y_i, y_q))

    def end_pixel(self):
        self.writing = None
        self.bank_state = IDLE

    def rotate(self, cycle, complete):
        if self.refining is not None:
            self.pushes[cycle + RESULT_DELAY] = self.refining
        self.refining = self.transforming
        self.transforming = complete
        self.last_rotation = cycle
        if complete is not None:
            self.end_pixel()

    # pairing push and result buffer

    def output_stage(self, cycle, ready):
        held = len(self.buffer)
        if held and (ready is None or ready(cycle)):
            self.sent.append(self.buffer.pop(0))
            self.sent_cycles.append(cycle)
            self.count("results_sent")

        pixel = self.pushes.pop(cycle, None)
        if pixel is None:
            return
        word = pixel_result(pixel.words, pixel.tag, self.history, self.engines)
        if held == BUFFER_DEPTH:
            self.count("results_dropped")
            self.drop_pending = True
            return
        if self.drop_pending:
            word |= 1 << 108
            self.drop_pending = False
        self.buffer.append(word)
