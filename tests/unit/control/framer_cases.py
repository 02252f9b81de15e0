import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import zalau_model as model

OUTSIDE = 256


def extreme_sample(generator):
    return generator.choice([-2048, 2047, -1, 0, 1, generator.randint(-2048, 2047)])


def stimulus(seed):
    generator = random.Random(seed)
    events = []

    # samples before the first pixel start lie outside every pixel
    for _ in range(5):
        events.append(dict(pixel=False, chirp=False, frame=False))

    for pixel in range(12):
        length = generator.choice([256, 256, 256, 40, 300])
        for n in range(length):
            events.append(dict(
                pixel=n == 0,
                chirp=n in (0, 128) if generator.random() > 0.05 else generator.random() < 0.5,
                frame=(n == 0 and pixel % 4 == 0) or generator.random() < 0.01,
            ))

    for event in events:
        event["gap"] = generator.choice([1, 1, 2, 3, 4, 4, 4, 7])
        event["i"] = extreme_sample(generator)
        event["q"] = extreme_sample(generator)
        event["window"] = generator.random() < 0.5
        event["tagged"] = generator.random() < 0.5
    return events


def expected(events):
    outputs = []
    index = OUTSIDE
    window = False
    for event in events:
        if event["pixel"]:
            index = 0
            window = event["window"]
        elif index != OUTSIDE:
            index += 1
        if index != OUTSIDE:
            y_i, y_q = model.framer(event["i"], event["q"], index % 128, window)
            data = model.bank_word(y_i, y_q)
            known = 1
        else:
            data = 0
            known = 0
        outputs.append((index, known, event, data))
    return outputs


def write(directory, seed, corrupt):
    os.makedirs(directory, exist_ok=True)
    events = stimulus(seed)
    with open(os.path.join(directory, "framer_stimulus.hex"), "w") as handle:
        for event in events:
            word = event["gap"] << 48
            word |= int(event["tagged"]) << 44
            word |= int(event["window"]) << 43
            word |= int(event["frame"]) << 42
            word |= int(event["pixel"]) << 41
            word |= int(event["chirp"]) << 40
            word |= model.to_unsigned(event["q"], 12) << 12
            word |= model.to_unsigned(event["i"], 12)
            handle.write(f"{word:016x}\n")

    results = expected(events)
    if corrupt:
        index, known, event, data = results[600]
        results[600] = (index, known, event, data ^ 1)
    with open(os.path.join(directory, "framer_expected.hex"), "w") as handle:
        for index, known, event, data in results:
            word = index << 48
            word |= known << 44
            word |= int(event["tagged"]) << 43
            word |= int(event["frame"]) << 42
            word |= int(event["pixel"]) << 41
            word |= int(event["chirp"]) << 40
            word |= data
            handle.write(f"{word:016x}\n")
    with open(os.path.join(directory, "framer_count.hex"), "w") as handle:
        handle.write(f"{len(events):08x}\n")


if __name__ == "__main__":
    corrupt = "--corrupt" in sys.argv
    arguments = [argument for argument in sys.argv[1:] if argument != "--corrupt"]
    write(arguments[0], 11, corrupt)
