import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import zalau_model as model  # noqa: E402

FLAG_CANCELLED = 1
FLAG_RESET = 2

ENGINE_COUNTS = (1, 2, 3)


def tone_samples(tones, window=True, noise=0, generator=None):
    """Framer output of a sum of complex tones, tones given as (bin, amplitude, phase)."""
    words = []
    for n in range(128):
        value = 0
        for frequency, amplitude, phase in tones:
            value += amplitude * cmath.exp(1j * (2 * math.pi * frequency * n / 256 + phase))
        x_i = int(round(value.real))
        x_q = int(round(value.imag))
        if noise:
            x_i += generator.randint(-noise, noise)
            x_q += generator.randint(-noise, noise)
        x_i = max(-2048, min(2047, x_i))
        x_q = max(-2048, min(2047, x_q))
        words.append(model.bank_word(*model.framer(x_i, x_q, n, window)))
    return words


def samples_of(words):
    return [model.word_sample(word) for word in words]


def search(words, threshold):
    return model.peak_search(model.chirp_power(samples_of(words)), threshold)


def schedule_activity(samples, candidates, engines):
    """Active engines per pass of one chirp, checked against model.refine."""
    frequencies = [coarse * 256 for coarse, _ in candidates]
    flagged = [False] * len(candidates)
    activity = []
    for pass_items in model.refine_schedule(engines):
        active = []
        for candidate, _ in pass_items:
            busy = candidate < len(candidates) and not flagged[candidate]
            active.append(busy)
            if busy:
                sums = model.accumulate(samples, frequencies[candidate])
                frequencies[candidate], flagged[candidate] = model.newton(
                    *sums, frequencies[candidate], candidates[candidate][0])
        activity.append(active)
    refined = model.refine(samples, candidates, engines)
    assert refined == [(frequencies[i], flagged[i], candidates[i][1]) for i in range(len(candidates))]
    return activity, refined


def pack_list(candidates):
    word = 0
    for index, (coarse, power) in enumerate(candidates):
        word |= ((1 << 40) | (coarse << 32) | power) << (41 * index)
    return word


def pack_refined(refined):
    word = 0
    for index, (frequency, noconv, power) in enumerate(refined):
        word |= ((1 << 49) | (frequency << 33) | (int(noconv) << 32) | power) << (50 * index)
    return word


class Case:
    def __init__(self, name, words, up, down, delay=0, hold=40, gap=1024, flags=0):
        assert len(words) == 256
        assert len(up) <= 3 and len(down) <= 3
        self.name = name
        self.words = words
        self.up = up
        self.down = down
        self.delay = delay
        self.hold = hold
        self.gap = gap
        self.flags = flags

    # control word: up list [122:0], down list [245:123], down list delay from start [261:246] (signed, 0 or less
    # means ready at start), cycles the down list stays ready [277:262], cycles to the next start [293:278], flags
    def control_word(self):
        word = pack_list(self.up)
        word |= pack_list(self.down) << 123
        word |= (self.delay & 0xFFFF) << 246
        word |= self.hold << 262
        word |= self.gap << 278
        word |= self.flags << 294
        return word

    # expected word: refined up list [149:0], refined down list [299:150], bank reads [309:300], engines used [312:310]
    def expected_word(self, engines):
        up_activity, up_refined = schedule_activity(samples_of(self.words[:128]), self.up, engines)
        down_activity, down_refined = schedule_activity(samples_of(self.words[128:]), self.down, engines)
        used = 0
        reads = 0
        for up_active, down_active in zip(up_activity, down_activity):
            for active in (up_active, down_active):
                reads += 128 * any(active)
                for engine, busy in enumerate(active):
                    used |= int(busy) << engine
        word = pack_refined(up_refined)
        word |= pack_refined(down_refined) << 150
        word |= reads << 300
        word |= used << 310
        return word, up_refined, down_refined


def build_cases():
    generator = random.Random(20240611)
    cases = []

    def add(name, up_words, down_words, up=None, down=None, threshold=1 << 16, **timing):
        if up is None:
            up = search(up_words, threshold)
        if down is None:
            down = search(down_words, threshold)
        cases.append(Case(name, up_words + down_words, up, down, **timing))

    add("on-bin tones", tone_samples([(20, 1500, 0.3)]), tone_samples([(60, 1200, -1.0)]), delay=37)
    add("off-bin tones", tone_samples([(37.3, 1700, 0.0)]), tone_samples([(101.71, 900, 2.0)]), delay=-3)
    add("three targets each chirp",
        tone_samples([(12.4, 1400, 0.1), (80.8, 700, 1.1), (150.35, 350, 2.2)]),
        tone_samples([(30.6, 600, 0.5), (95.2, 1300, -0.4), (210.9, 500, 3.0)]), delay=0)
    zero = [0] * 128
    add("zero input", zero, zero, up=[(10, 100), (50, 5)], down=[(0, 7)], delay=129)
    add("full-scale tone at bin 40",
        tone_samples([(40, 2047, 0.0)], window=False), tone_samples([(40, 2047, 0.7)], window=False),
        up=[(40, 0xFFFFFFFF), (39, 12345), (41, 54321)], down=[(40, 0x80000000), (41, 1), (38, 2)], delay=1)
    add("clipped full scale",
        tone_samples([(40, 2900, 0.2)], window=False), tone_samples([(200.5, 2900, 0.9)], window=False),
        up=[(40, 1), (41, 2), (42, 3)], down=[(200, 4), (201, 5), (199, 6)], delay=128)
    add("wrap at bin 0", tone_samples([(0.3, 1500, 0.0)]), tone_samples([(255.6, 1500, 1.0)]),
        up=[(255, 900), (0, 800)], down=[(0, 1000), (255, 999), (254, 3)], delay=200)
    add("clamped steps", tone_samples([(30.0, 1500, 0.0)]), tone_samples([(120.45, 1500, 0.0)]),
        up=[(32, 10), (28, 11), (31, 12)], down=[(122, 3), (118, 4)], delay=300)
    late_up = tone_samples([(12.4, 1400, 0.1), (80.8, 700, 1.1), (150.35, 350, 2.2)])
    late_down = tone_samples([(30.6, 600, 0.5), (95.2, 1300, -0.4), (210.9, 500, 3.0)])
    add("down list at cycle 148", late_up, late_down, delay=148)
    add("down list at cycle 287, the last that meets 1,024 cycles", late_up, late_down, delay=287, gap=1100)
    add("empty lists", tone_samples([(50, 1000, 0.0)]), tone_samples([(70, 1000, 0.0)]), up=[], down=[])
    add("one up candidate, empty down", tone_samples([(64.5, 1500, 0.0)]), tone_samples([(9, 800, 0)]),
        up=[(64, 77)], down=[], delay=-10)
    add("empty up, two down", tone_samples([(5, 1500, 0.0)]), tone_samples([(140.2, 1300, 0.4)]),
        up=[], down=[(140, 1), (141, 2)], delay=60)

    # random tones and lists, some of them restarted or reset before they finish
    for number in range(14):
        tones_up = [(generator.uniform(0, 256), generator.randint(200, 1800), generator.uniform(-3, 3))
                    for _ in range(generator.randint(1, 3))]
        tones_down = [(generator.uniform(0, 256), generator.randint(200, 1800), generator.uniform(-3, 3))
                      for _ in range(generator.randint(1, 3))]
        up_words = tone_samples(tones_up, window=generator.random() < 0.8, noise=generator.randint(0, 60),
                                generator=generator)
        down_words = tone_samples(tones_down, window=generator.random() < 0.8, noise=generator.randint(0, 60),
                                  generator=generator)
        if number % 3 == 0:
            up = [(generator.randrange(256), generator.getrandbits(32)) for _ in range(generator.randint(0, 3))]
            down = [(generator.randrange(256), generator.getrandbits(32)) for _ in range(generator.randint(0, 3))]
        else:
            up = None
            down = None
        timing = {"delay": generator.choice([-20, 0, 1, 5, 50, 127, 130, 250]),
                  "hold": generator.randint(1, 60),
                  "gap": generator.choice([1024, 1024, 1024, 1100, 1500])}
        if number == 4:
            timing.update(gap=300, flags=FLAG_CANCELLED)
        if number == 7:
            timing.update(delay=0, gap=150, flags=FLAG_CANCELLED)
        if number == 9:
            timing.update(gap=700, flags=FLAG_RESET)
        if number in (5, 8, 10):
            timing["delay"] = max(timing["delay"], 0)
        add(f"random {number}", up_words, down_words, up=up, down=down, **timing)

    # two close tones and candidates around them, so that D falls to zero or below in a later iteration
    found = 0
    for attempt in range(1000):
        frequency = generator.uniform(0, 256)
        tones = [(frequency, 1500, 0.0),
                 (frequency + generator.uniform(3, 12), generator.randint(300, 1500), generator.uniform(-3, 3))]
        words = tone_samples(tones, noise=generator.choice([0, 100, 400]), generator=generator)
        samples = samples_of(words)
        candidates = [((int(frequency) + generator.randint(-6, 14)) % 256, generator.getrandbits(32))
                      for _ in range(3)]
        flags = [refined[1] for refined in model.refine(samples, candidates, 3)]
        first_pass = [model.newton(*model.accumulate(samples, coarse * 256), coarse * 256, coarse)[1]
                      for coarse, _ in candidates]
        if any(flag and not first for flag, first in zip(flags, first_pass)):
            add(f"late noconv {found}", words, words, up=candidates, down=list(reversed(candidates)),
                delay=generator.choice([0, 20]))
            found += 1
            if found == 3:
                break
    assert found == 3, "no case with a late noconv flag was found"
    # signals whose last Newton step would round the other way if the step scale were one count off
    for (engines, delta), seed in BOUNDARY_SEEDS.items():
        words, coarse = boundary_signal(seed)
        assert last_step_sensitive(words, coarse, engines, delta), f"seed {seed} is no longer at a rounding boundary"
        add(f"rounding boundary, {engines} engines, scale {delta:+d}", words, words, up=[(coarse, 1)],
            down=[(coarse, 2)], delay=3)
    return cases


# found by searching seeds with last_step_sensitive
BOUNDARY_SEEDS = {(1, 1): 237, (1, -1): 159, (2, 1): 1419, (2, -1): 5698, (3, 1): 10945, (3, -1): 671}


def boundary_signal(seed):
    generator = random.Random(seed)
    tones = [(generator.uniform(0, 256), generator.randint(100, 1500), generator.uniform(-3, 3))
             for _ in range(generator.randint(1, 3))]
    words = tone_samples(tones, noise=generator.choice([100, 300, 600]), generator=generator)
    return words, generator.randrange(256)


def rounding_step(a0, a1, a2, double_scale):
    """Step size of a Newton step for a given 2 x 10430 scale; selects test signals only."""
    numerator = a0[0] * a1[1] - a0[1] * a1[0]
    denominator = a0[0] * a2[0] + a0[1] * a2[1] - (a1[0] ** 2 + a1[1] ** 2)
    if denominator <= 0:
        return None
    if abs(numerator) * double_scale >= 256 * denominator:
        return 128
    return (abs(numerator) * double_scale + denominator) // (2 * denominator)


def last_step_sensitive(words, coarse, engines, delta):
    samples = samples_of(words)
    frequency = coarse * 256
    for _ in range(engines - 1):
        frequency, flagged = model.newton(*model.accumulate(samples, frequency), frequency, coarse)
        if flagged:
            return False
    sums = model.accumulate(samples, frequency)
    step = rounding_step(*sums, 20860)
    return step is not None and step != rounding_step(*sums, 20860 + delta)


def step_counts(cases):
    steps = 0
    clamps = 0
    flat = 0
    for case in cases:
        for words, candidates in ((case.words[:128], case.up), (case.words[128:], case.down)):
            for coarse, _ in candidates:
                a0, a1, a2 = model.accumulate(samples_of(words), coarse * 256)
                numerator = a0[0] * a1[1] - a0[1] * a1[0]
                denominator = a0[0] * a2[0] + a0[1] * a2[1] - (a1[0] ** 2 + a1[1] ** 2)
                steps += 1
                flat += denominator <= 0
                clamps += denominator > 0 and abs(numerator) * 10430 >= 128 * denominator
    return steps, clamps, flat


def main():
    directory = sys.argv[1]
    os.makedirs(directory, exist_ok=True)
    cases = build_cases()
    with open(os.path.join(directory, "bank.hex"), "w") as handle:
        for case in cases:
            for word in case.words:
                handle.write(f"{word:08x}\n")
    with open(os.path.join(directory, "cases.hex"), "w") as handle:
        for case in cases:
            handle.write(f"{case.control_word():076x}\n")
    noconv_seen = 0
    for engines in ENGINE_COUNTS:
        with open(os.path.join(directory, f"expected_{engines}.hex"), "w") as handle:
            for case in cases:
                word, up, down = case.expected_word(engines)
                handle.write(f"{word:079x}\n")
                noconv_seen += sum(noconv for _, noconv, _ in up + down)
    with open(os.path.join(directory, "count.txt"), "w") as handle:
        handle.write(f"{len(cases)}\n")
    steps, clamps, flat = step_counts(cases)
    print(f"{len(cases)} cases, {noconv_seen} noconv flags over the three engine counts")
    print(f"{steps} first Newton steps, {clamps} clamped, {flat} with D <= 0")
    for number, case in enumerate(cases):
        print(f"  case {number}: {case.name}")


if __name__ == "__main__":
    main()
