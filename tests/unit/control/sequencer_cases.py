import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import zalau_model as model
from zalau_model import Config, Sample

CONFIG_CYCLE = 10
ON = Config(enable=True, window=True, threshold_up=0x10000, threshold_down=0x20000, cost_limit=0x1234)


class Recorder(model.Slice):
    """Slice that records its rotations and skips the arithmetic of each result."""

    def __init__(self):
        super().__init__(engines=2)
        self.rotations = []
        self.firsts = []

    def reset(self, cycle):
        super().reset(cycle)
        self.last_paired_frame = None

    # a pixel is the first of its frame at pairing when none of its frame reached pairing since reset
    def rotate(self, cycle, complete):
        self.rotations.append((cycle, complete, self.transforming, self.refining))
        first = False
        if self.refining is not None:
            first = self.refining.tag.frame != self.last_paired_frame
            self.last_paired_frame = self.refining.tag.frame
        self.firsts.append(first)
        super().rotate(cycle, complete)

    def output_stage(self, cycle, ready):
        self.pushes.pop(cycle, None)


def pixel(start, generator, period=4, frame_start=False, length=256, faults=()):
    samples = []
    for n in range(length):
        chirp = n in (0, 128)
        if "chirp_missing" in faults and n == 128:
            chirp = False
        if "chirp_extra" in faults and n == 50:
            chirp = True
        frame = frame_start and n == 0
        if "frame_inside" in faults and n == 77:
            frame = True
        samples.append(Sample(start + period * n, generator.randint(-2048, 2047), generator.randint(-2048, 2047),
                              chirp, n == 0, frame))
    return samples


def steady(generator):
    samples = []
    configs = [(CONFIG_CYCLE, ON)]
    start = 300
    for number in range(10):
        samples += pixel(start, generator, frame_start=number == 0)
        configs.append((start + 500, ON._replace(threshold_up=number * 1000, cost_limit=number, window=number % 3 != 1)))
        start += 1024
    start += 7
    for number in range(3):
        samples += pixel(start, generator, frame_start=number == 0)
        start += 1024
    return samples, configs


def stop_after_100(generator):
    samples = []
    start = 200
    for number in range(3):
        samples += pixel(start, generator, frame_start=number == 0)
        start += 1024
    samples += pixel(start, generator, length=100)
    return samples, [(CONFIG_CYCLE, ON)]


def bank_full(generator):
    samples = []
    start = 200
    for number in range(8):
        samples += pixel(start, generator, period=3, frame_start=number == 0)
        start += 768
    return samples, [(CONFIG_CYCLE, ON)]


def marker_errors(generator):
    samples = []
    configs = [(CONFIG_CYCLE, ON._replace(enable=False))]
    # a frame start before the history is clear is ignored
    samples += pixel(20, generator, length=20, frame_start=True)
    # a frame that is not processed, then one that is
    start = 200
    samples += pixel(start, generator, frame_start=True)
    configs.append((start + 600, ON))
    start += 1024
    samples += pixel(start, generator)
    start += 1024
    samples += pixel(start, generator, frame_start=True)
    start += 1024
    for faults in (("chirp_missing",), ("chirp_extra",), ("frame_inside",), ()):
        samples += pixel(start, generator, faults=faults)
        start += 1024
    # a pixel start before the 256th sample
    samples += pixel(start, generator, length=200)
    start += 800
    samples += pixel(start, generator)
    start += 1024
    # samples outside a pixel
    samples += [Sample(start + 4 * n, 1, 2, False, False, False) for n in range(30)]
    start += 200
    samples += pixel(start, generator)
    return samples, configs


def restart(generator):
    samples = []
    start = 200
    samples += pixel(start, generator, frame_start=True)
    # a pixel reaches the write stage four cycles after its pins, and the flush
    # rotations after a lone pixel come 2049 and 3073 cycles after its start
    for base in (2049, 3073):
        for offset in range(-6, 4):
            start += base - 4 + offset
            samples += pixel(start, generator)
    return samples, [(CONFIG_CYCLE, ON)]


def random_stream(generator):
    samples = []
    configs = [(CONFIG_CYCLE, ON)]
    cycle = 150
    for number in range(40):
        kind = generator.random()
        faults = ()
        length = 256
        if kind < 0.1:
            faults = (generator.choice(["chirp_missing", "chirp_extra", "frame_inside"]),)
        elif kind < 0.2:
            length = generator.randint(1, 255)
        period = generator.choice([4, 4, 4, 4, 3, 5])
        samples += pixel(cycle, generator, period=period, frame_start=number % 13 == 0, length=length, faults=faults)
        cycle += period * length + generator.choice([0, 0, 0, 1, 2, 50, 900, 3000])
        if generator.random() < 0.3:
            configs.append((cycle - 2, ON._replace(enable=generator.random() < 0.8, window=generator.random() < 0.5,
                                                   threshold_up=generator.getrandbits(32),
                                                   threshold_down=generator.getrandbits(32),
                                                   cost_limit=generator.getrandbits(19))))
    return samples, configs


CASES = {
    "steady": steady,
    "stop_after_100": stop_after_100,
    "bank_full": bank_full,
    "marker_errors": marker_errors,
    "restart": restart,
    "random": random_stream,
}


def tag_bits(tag, first):
    word = tag.row << 35
    word |= tag.column << 28
    word |= int(first) << 20
    word |= int(tag.config.window) << 19
    word |= tag.config.cost_limit
    return word


def check_properties(name, recorder, counters):
    complete = [cycle for cycle, pixel, _, _ in recorder.rotations if pixel is not None]
    if name == "steady":
        assert all(b - a == 1024 for a, b in zip(complete[:10], complete[1:10])), "steady rotations"
        assert counters["pixels_discarded"] == 0 and counters["marker_errors"] == 0
        assert len(complete) == 13
    if name == "stop_after_100":
        assert counters["pixels_discarded"] == 1 and len(complete) == 3
        assert recorder.rotations[-1][3] is not None, "last pixel reaches pairing"
    if name == "bank_full":
        assert counters["pixels_discarded"] > 0


def write_case(directory, name, samples, configs, corrupt):
    recorder = Recorder()
    _, counters = recorder.run(samples, configs)
    check_properties(name, recorder, counters)
    end = max(sample.cycle for sample in samples) + 5 * model.PIXEL_PERIOD

    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "stimulus.hex"), "w") as handle:
        for sample in sorted(samples, key=lambda sample: sample.cycle):
            word = sample.cycle << 64
            word |= int(sample.frame_start) << 42
            word |= int(sample.pixel_start) << 41
            word |= int(sample.chirp_start) << 40
            word |= model.to_unsigned(sample.q, 12) << 12
            word |= model.to_unsigned(sample.i, 12)
            handle.write(f"{word:024x}\n")

    with open(os.path.join(directory, "configs.hex"), "w") as handle:
        for cycle, config in configs:
            word = cycle << 96
            word |= int(config.enable) << 84
            word |= int(config.window) << 83
            word |= config.threshold_up << 51
            word |= config.threshold_down << 19
            word |= config.cost_limit
            handle.write(f"{word:032x}\n")

    words = []
    with open(os.path.join(directory, "rotations.hex"), "w") as handle:
        for number, (cycle, complete, transforming, refining) in enumerate(recorder.rotations):
            if corrupt and number == 2:
                cycle += 1
            word = cycle << 128
            word |= int(complete is not None) << 127
            word |= int(transforming is not None) << 126
            word |= int(refining is not None) << 125
            if refining is not None:
                word |= tag_bits(refining.tag, recorder.firsts[number]) << 81
            if complete is not None:
                word |= complete.tag.config.threshold_up << 32
                word |= complete.tag.config.threshold_down
                words += complete.words
            handle.write(f"{word:040x}\n")
    with open(os.path.join(directory, "words.hex"), "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")

    with open(os.path.join(directory, "summary.hex"), "w") as handle:
        for value in (end, len(samples), len(configs), len(recorder.rotations),
                      counters["marker_errors"], counters["pixels_discarded"]):
            handle.write(f"{value:08x}\n")
    return counters, recorder


def write(directory, corrupt):
    names = []
    for number, (name, builder) in enumerate(CASES.items()):
        samples, configs = builder(random.Random(number + 1))
        counters, recorder = write_case(os.path.join(directory, name), name, samples, configs, corrupt)
        complete = sum(1 for _, pixel, _, _ in recorder.rotations if pixel is not None)
        print(f"{name}: {len(recorder.rotations)} rotations, {complete} pixels, "
              f"{counters['marker_errors']} marker errors, {counters['pixels_discarded']} discarded")
        names.append(name)
    with open(os.path.join(directory, "sequencer_names.txt"), "w") as handle:
        handle.write(" ".join(names) + "\n")


if __name__ == "__main__":
    corrupt = "--corrupt" in sys.argv
    arguments = [argument for argument in sys.argv[1:] if argument != "--corrupt"]
    write(arguments[0], corrupt)
