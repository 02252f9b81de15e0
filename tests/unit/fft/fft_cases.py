import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import zalau_model as model

LIMIT = 4094


def impulse(position, value):
    samples = [(0, 0)] * 128
    samples[position] = value
    return samples


def tone(frequency_bins, amplitude, phase=0.0):
    samples = []
    for n in range(128):
        value = amplitude * cmath.exp(1j * (2 * math.pi * frequency_bins * n / 256 + phase))
        samples.append((round(value.real), round(value.imag)))
    return samples


def square_tone(frequency_bins):
    samples = []
    for n in range(128):
        angle = 2 * math.pi * frequency_bins * n / 256
        samples.append((LIMIT if math.cos(angle) >= 0 else -LIMIT, LIMIT if math.sin(angle) >= 0 else -LIMIT))
    return samples


def framed_tone(frequency_bins, window):
    samples = []
    for n in range(128):
        angle = 2 * math.pi * frequency_bins * n / 256
        x_i = max(-2048, min(2047, round(2047 * math.cos(angle))))
        x_q = max(-2048, min(2047, round(2047 * math.sin(angle))))
        samples.append(model.framer(x_i, x_q, n, window))
    return samples


def clipped_tone(step, amplitude, phase):
    samples = []
    for n in range(128):
        cosine, sine = model.sincos((phase + n * step) & 1023)
        x_i = (amplitude * cosine + 8192) >> 14
        x_q = (amplitude * sine + 8192) >> 14
        samples.append((max(-LIMIT, min(LIMIT, x_i)), max(-LIMIT, min(LIMIT, x_q))))
    return samples


def uniform(generator):
    return [(generator.randint(-LIMIT, LIMIT), generator.randint(-LIMIT, LIMIT)) for _ in range(128)]


def extremes(generator):
    return [(generator.choice((-LIMIT, LIMIT)), generator.choice((-LIMIT, LIMIT))) for _ in range(128)]


def cases():
    generator = random.Random(2718)
    runs = []

    # impulses, one in each chirp, so that every delay loop length shows in the pairing
    positions = [(0, 127), (1, 64), (2, 63), (3, 32), (4, 31), (7, 16), (8, 15), (100, 5)]
    values = [(LIMIT, 0), (-LIMIT, LIMIT), (1, 0), (0, -1), (-3, 2), (LIMIT, LIMIT), (-LIMIT, -LIMIT), (1234, -567)]
    for number, (up, down) in enumerate(positions):
        value = values[number]
        runs.append((f"impulse {up} {down}", impulse(up, value), impulse(down, (value[1], value[0]))))

    # tones
    runs.append(("tone 40 full scale", tone(40, LIMIT), tone(40, LIMIT, 1.0)))
    runs.append(("square tone 40, saturating", square_tone(40), square_tone(-40)))
    runs.append(("tones 17.5 and -90", tone(17.5, 3000), tone(-90, 2000, 0.3)))
    # these two land one step past each saturation limit before clipping (32768 up, -32769 down)
    runs.append(("tones at the saturation limits", clipped_tone(82, 5718, 941), clipped_tone(55, 5320, 647)))
    runs.append(("direct current", [(LIMIT, LIMIT)] * 128, [(-LIMIT, -LIMIT)] * 128))
    runs.append(("framed tone 40.3", framed_tone(40.3, True), framed_tone(-77.8, False)))

    # random
    for number in range(6):
        runs.append((f"uniform {number}", uniform(generator), uniform(generator)))
    for number in range(2):
        runs.append((f"extremes {number}", extremes(generator), extremes(generator)))
    return runs


def main(directory):
    os.makedirs(directory, exist_ok=True)
    runs = cases()
    bank_lines = []
    expected_lines = []
    saturated = 0
    for name, up, down in runs:
        for sample in up + down:
            assert max(abs(sample[0]), abs(sample[1])) <= LIMIT, name
            bank_lines.append(f"{model.bank_word(*sample):08x}")
        for chirp in (up, down):
            spectrum = model.fft256(chirp + [(0, 0)] * 128)
            saturated += sum(1 for re, im in spectrum if 32767 in (abs(re), abs(im)) or -32768 in (re, im))
            expected_lines += [f"{value:08x}" for value in model.power(spectrum)]

    with open(os.path.join(directory, "bank.hex"), "w") as handle:
        handle.write("\n".join(bank_lines) + "\n")
    with open(os.path.join(directory, "expected.hex"), "w") as handle:
        handle.write("\n".join(expected_lines) + "\n")
    with open(os.path.join(directory, "runs.hex"), "w") as handle:
        handle.write(f"{len(runs):08x}\n")
    print(f"{len(runs)} runs, {saturated} saturated bins, written to {directory}")


if __name__ == "__main__":
    main(sys.argv[1])
