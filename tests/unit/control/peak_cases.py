import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import zalau_model as model

SATURATED = 2 * 32768 * 32768
RECORD = 520


def flat_saturated(generator):
    powers = [generator.randint(0, 1000) for _ in range(256)]
    for k in range(10, 21):
        powers[k] = SATURATED
    return powers


def ties(generator):
    powers = [generator.randint(0, 1000) for _ in range(256)]
    for k in (30, 60, 90, 120, 150):
        powers[k] = 500000
    return powers


def wrap_zero(generator):
    powers = [generator.randint(0, 1000) for _ in range(256)]
    powers[255] = 400000
    powers[0] = 900000
    powers[1] = 900000
    return powers


def wrap_last(generator):
    powers = [generator.randint(0, 1000) for _ in range(256)]
    powers[254] = 100000
    powers[255] = 700000
    powers[0] = 700000
    return powers


def flat_across_wrap(generator):
    powers = [generator.randint(0, 1000) for _ in range(256)]
    for k in list(range(250, 256)) + list(range(0, 6)):
        powers[k] = 300000
    return powers


def below_threshold(generator):
    return [generator.randint(0, 0xFFFF) for _ in range(256)]


def constant(generator):
    return [123456] * 256


def at_threshold(generator):
    powers = [0] * 256
    powers[40] = 0x10000
    powers[80] = 0x10001
    return powers


def many_peaks(generator):
    powers = [generator.randint(0, 1000) for _ in range(256)]
    for k in range(5, 250, 9):
        powers[k] = generator.choice([200000, 300000, 300000, 400000, generator.randint(0x10000, 1 << 31)])
    return powers


def random_spectrum(generator):
    return [generator.randint(0, (1 << 32) - 1) >> generator.randint(0, 31) for _ in range(256)]


def cases(generator):
    builders = [flat_saturated, ties, wrap_zero, wrap_last, flat_across_wrap, below_threshold, constant,
                at_threshold, many_peaks]
    chosen = []
    for builder in builders:
        chosen.append((builder(generator), random_spectrum(generator), 0x10000, generator.randint(0, 1 << 20)))
        chosen.append((random_spectrum(generator), builder(generator), generator.randint(0, 1 << 20), 0x10000))
    for _ in range(6):
        chosen.append((random_spectrum(generator), random_spectrum(generator),
                       generator.randint(0, 1 << 30), generator.randint(0, 1 << 30)))
    return chosen


def list_words(peaks):
    words = []
    for place in range(3):
        if place < len(peaks):
            bin_index, value = peaks[place]
            words.append((1 << 40) | (bin_index << 32) | value)
        else:
            words.append(0)
    return words


def write(directory, seed, corrupt):
    os.makedirs(directory, exist_ok=True)
    generator = random.Random(seed)
    chosen = cases(generator)
    with open(os.path.join(directory, "peak_cases.hex"), "w") as handle:
        for number, (up, down, threshold_up, threshold_down) in enumerate(chosen):
            up_words = list_words(model.peak_search(up, threshold_up))
            down_words = list_words(model.peak_search(down, threshold_down))
            if corrupt and number == 3:
                up_words[0] ^= 1 << 32
            lines = [threshold_up, threshold_down] + up + down + up_words + down_words
            assert len(lines) == RECORD
            for value in lines:
                handle.write(f"{value:016x}\n")
    with open(os.path.join(directory, "peak_count.hex"), "w") as handle:
        handle.write(f"{len(chosen):08x}\n")


if __name__ == "__main__":
    corrupt = "--corrupt" in sys.argv
    arguments = [argument for argument in sys.argv[1:] if argument != "--corrupt"]
    write(arguments[0], 5, corrupt)
