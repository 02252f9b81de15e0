import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import zalau_model as model  # noqa: E402

PIXEL = 0
RESET = 1
INTERRUPTED = 2

BIN = 256
MAX_COST = 0x7FFFF


def pack_list(entries):
    word = 0
    for index, entry in enumerate(entries):
        if entry is None:
            continue
        frequency, noconv, power = entry
        field = (1 << 49) | (frequency << 33) | (int(noconv) << 32) | power
        word |= field << (50 * index)
    return word


# one 512-bit word per event: a pixel with its lists, tag and expected result, or a compute reset
def pack_event(kind, gap, row=0, column=0, first=False, window=False, cost_limit=0, up=(), down=(), expected=0,
               interrupt=0):
    word = expected
    word |= pack_list(down) << 128
    word |= pack_list(up) << 278
    word |= row << 428
    word |= column << 437
    word |= int(first) << 444
    word |= int(window) << 452
    word |= cost_limit << 453
    word |= kind << 472
    word |= gap << 480
    word |= interrupt << 488
    return word


# The pairing unit sees a frame only as the first-pixel flag. A change of the frame argument between
# consecutive pixels is a new frame, numbered as the model numbers frames.
class Sequence:
    def __init__(self):
        self.events = []
        self.results = []
        self.frame_number = 0
        self.clear_history()

    def clear_history(self):
        self.history = [model.EMPTY_ENTRY] * 128
        self.last_frame = None

    def reset(self, gap=10):
        self.clear_history()
        self.events.append(pack_event(RESET, gap))

    def interrupted(self, row, column, frame, up, down, interrupt):
        # a compute reset cuts the pixel short, then the history is cleared
        self.clear_history()
        self.events.append(pack_event(INTERRUPTED, 3, row, column, True, False, MAX_COST,
                                      up, down, 0, interrupt))

    def pixel(self, row, column, frame, up, down, cost_limit=MAX_COST, window=True, gap=None):
        if gap is None:
            gap = random.choice([0, 0, 1, 2, 7, 40])
        first = frame != self.last_frame
        if first:
            self.frame_number += 1
            self.last_frame = frame
        valid_up = [entry for entry in up if entry is not None]
        valid_down = [entry for entry in down if entry is not None]
        vref, ref_valid = model.history_reference(self.history[column], self.frame_number, row)
        target0, target1 = model.pair(valid_up, valid_down, vref, ref_valid, cost_limit)
        self.history[column] = model.history_entry(target0, self.frame_number, row)
        expected = model.pack_result(row, column, False, window, not valid_down, not valid_up, ref_valid,
                                     target0, target1)
        self.events.append(pack_event(PIXEL, gap, row, column, first, window, cost_limit, up, down, expected))
        self.results.append((target0, target1, ref_valid))
        return target0, target1, ref_valid


def beat_pair(range_bins, doppler_bins, power=1 << 20):
    # up beat is range minus Doppler, down beat range plus Doppler, both folded into 256 bins
    up = ((range_bins - doppler_bins) * BIN) % 65536
    down = ((range_bins + doppler_bins) * BIN) % 65536
    return [(up, False, power)], [(down, False, power)]


def check_target(target, range_bins, doppler_bins, label):
    expected_range = range_bins * 512
    expected_velocity = doppler_bins * 512
    if not target.valid or target.range != expected_range or target.velocity != expected_velocity:
        raise SystemExit(f"model gives {target} for {label}, expected range {expected_range} "
                         f"velocity {expected_velocity}")


def folded_cases(sequence, frame):
    cases = [
        (10, 20, 1),
        (250, 20, 1),
        (100, -30, 0),
        (10, -20, -1),
        (246, -20, -1),
    ]
    for column, (range_bins, doppler_bins, hypothesis) in enumerate(cases):
        up, down = beat_pair(range_bins, doppler_bins)
        target0, _, _ = sequence.pixel(0, column, frame, up, down)
        check_target(target0, range_bins, doppler_bins, f"range {range_bins} Doppler {doppler_bins} in row 0")
        if target0.hypothesis != hypothesis:
            raise SystemExit(f"hypothesis {target0.hypothesis} for range {range_bins} Doppler {doppler_bins}")
        target0, _, ref_valid = sequence.pixel(1, column, frame, up, down)
        check_target(target0, range_bins, doppler_bins, f"range {range_bins} Doppler {doppler_bins} in row 1")
        if not ref_valid:
            raise SystemExit("row 1 did not use the history")

    # Doppler 70 folds the wrong way alone and is resolved by the pixel above at Doppler 60
    column = 20
    target0, _, _ = sequence.pixel(0, column, frame, *beat_pair(100, 60))
    check_target(target0, 100, 60, "unfolded Doppler 60")
    up, down = beat_pair(10, 70)
    target0, _, ref_valid = sequence.pixel(1, column, frame, up, down)
    check_target(target0, 10, 70, "folded Doppler 70 with its reference")
    alone, _ = model.pair(up, down, 0, False, MAX_COST)
    if alone.velocity == 70 * 512:
        raise SystemExit("Doppler 70 case does not depend on the reference")


def random_entry(bias):
    frequency = random.choice([random.randrange(65536), 0, 65535, bias, (bias + 128) % 65536])
    power = random.choice([random.getrandbits(32), random.randrange(256), 0, 1, 0xFFFFFFFF,
                           1 << random.randrange(32)])
    return frequency, random.random() < 0.2, power


def random_list(bias):
    count = random.choice([0, 1, 2, 3, 3, 3])
    entries = [random_entry(bias) for _ in range(count)] + [None] * (3 - count)
    if count and random.random() < 0.15:
        entries[random.randrange(count)] = entries[0]
    if random.random() < 0.1:
        random.shuffle(entries)
    return entries


def random_pixels(sequence, count, frame):
    row = 0
    column = 0
    for _ in range(count):
        bias = random.randrange(65536)
        up = random_list(bias)
        down = random_list(bias)
        cost_limit = random.choice([MAX_COST, MAX_COST, random.randrange(1 << 19), random.randrange(4096), 0])
        sequence.pixel(row, column, frame, up, down, cost_limit, window=random.random() < 0.7)
        step = random.choice([1, 1, 1, 128, 129, 127, 256])
        column = (column + step) % 128
        if step >= 127 or column == 0:
            row = (row + 1) % 512
        if random.random() < 0.02:
            frame = (frame + 1) % 256
            row = 0


def tag_rule_cases(sequence):
    frame = 7
    up, down = beat_pair(30, 5)
    column = 60

    # row above in the same frame is used, two rows above is not
    sequence.pixel(10, column, frame, up, down)
    _, _, used = sequence.pixel(11, column, frame, up, down)
    assert used
    _, _, used = sequence.pixel(13, column, frame, up, down)
    assert not used

    # another frame with the same row numbers
    sequence.pixel(20, column, frame, up, down)
    _, _, used = sequence.pixel(21, column, frame + 1, up, down)
    assert not used

    # an entry without a target
    sequence.pixel(30, column, frame, [], down)
    _, _, used = sequence.pixel(31, column, frame, up, down)
    assert not used

    # row 0 never uses the history, even after row 511
    sequence.pixel(511, column, frame, up, down)
    _, _, used = sequence.pixel(0, column, frame, up, down)
    assert not used

    # a new frame, whose second pixel uses the first
    sequence.pixel(4, column + 1, 255, up, down)
    _, _, used = sequence.pixel(5, column + 1, 0, up, down)
    assert not used
    _, _, used = sequence.pixel(6, column + 1, 0, up, down)
    assert used

    # an entry of an earlier frame with the same argument, as an 8-bit tag would repeat it
    sequence.pixel(40, column + 2, 3, up, down)
    sequence.pixel(0, column + 3, 4, up, down)
    _, _, used = sequence.pixel(41, column + 2, 3, up, down)
    assert not used


def reset_cases(sequence):
    # entries written before a reset would match the first frame after it without the clear
    up, down = beat_pair(40, 12)
    for column in range(0, 128, 9):
        sequence.pixel(0, column, 1, up, down)
    sequence.reset()
    for column in range(0, 128, 9):
        _, _, used = sequence.pixel(1, column, 1, up, down)
        assert not used

    # a reset in the middle of a pixel, at several points of its run
    for interrupt in (1, 3, 5, 30, 37, 40, 41, 75, 126):
        sequence.interrupted(2, 5, 1, up, down, interrupt)
        _, _, used = sequence.pixel(3, 5, 1, up, down)
        assert not used


def main():
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    random.seed(seed)
    sequence = Sequence()
    sequence.reset()
    folded_cases(sequence, 3)
    tag_rule_cases(sequence)
    reset_cases(sequence)
    random_pixels(sequence, 400, 9)
    sequence.events.append(pack_event(3, 0))
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "pairing.hex"), "w") as handle:
        for event in sequence.events:
            handle.write(f"{event:0128x}\n")
    print(f"pairing: {len(sequence.events)} events")


if __name__ == "__main__":
    main()
