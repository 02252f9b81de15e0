import cmath
import math
import os
import random
import sys

import zalau_model as model
from tables import cosine_quarter, hann, sincos
from zalau_model import Config, Sample, Slice

try:
    import numpy
except ImportError:
    numpy = None

ON = Config(enable=True, window=True, threshold_up=1 << 20, threshold_down=1 << 20, cost_limit=0x7FFFF)
OFF = ON._replace(enable=False)
START = 200
RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl")


def tone(frequency, amplitude=2047, phase=0.0):
    samples = []
    for n in range(128):
        angle = 2 * math.pi * frequency * n / 256 + phase
        i = max(-2048, min(2047, round(amplitude * math.cos(angle))))
        q = max(-2048, min(2047, round(amplitude * math.sin(angle))))
        samples.append((i, q))
    return samples


def windowed(samples, window):
    return [model.framer(i, q, n, window) for n, (i, q) in enumerate(samples)]


def chirp_result(frequency, window, engines, phase=0.0):
    samples = windowed(tone(frequency, phase=phase), window)
    peaks = model.peak_search(model.chirp_power(samples), 0x10000)
    return model.refine(samples, peaks[:1], engines)[0]


def pixel_samples(start, up, down, frame_start=False, period=4):
    samples = []
    for n, (i, q) in enumerate(up + down):
        samples.append(Sample(
            cycle=start + period * n,
            i=i,
            q=q,
            chirp_start=n in (0, 128),
            pixel_start=n == 0,
            frame_start=frame_start and n == 0,
        ))
    return samples


def pixel_stream(count, start=START, frame_every=None, first_frame=True, tones=None):
    samples = []
    for number in range(count):
        up, down = tones(number) if tones else (tone(30 + number % 50), tone(50 + number % 50))
        frame_start = (number == 0 and first_frame) or (frame_every is not None and number % frame_every == 0)
        samples += pixel_samples(start + 1024 * number, up, down, frame_start)
    return samples


def words_of(up, down, window):
    return [model.bank_word(*pair) for pair in windowed(up, window) + windowed(down, window)]


# tables

def test_cosine_table():
    quarter = cosine_quarter()
    assert len(quarter) == 257
    assert quarter[0] == 16384 and quarter[256] == 0 and quarter[128] == 11585
    for phase in range(1024):
        cos, sin = sincos(phase)
        assert abs(cos - 16384 * math.cos(2 * math.pi * phase / 1024)) <= 0.5 + 1e-9
        assert abs(sin - 16384 * math.sin(2 * math.pi * phase / 1024)) <= 0.5 + 1e-9


def test_hann_table():
    table = hann()
    assert len(table) == 64
    assert table[0] == 0 and table[1] == 10 and table[63] == 16381
    assert all(0 <= value <= 16383 for value in table)
    coefficients = [model.window_coefficient(n) for n in range(128)]
    assert coefficients == coefficients[::-1]


def test_generated_tables_match():
    for file_name, values in (("zalau_cosine_table.sv", cosine_quarter()), ("zalau_hann_table.sv", hann())):
        with open(os.path.join(RTL, file_name)) as handle:
            lines = [line for line in handle if ": value = " in line and "default" not in line]
        found = [int(line.split("'d")[-1].rstrip(";\n")) for line in lines]
        assert found == values, file_name


# framer

def test_framer_range():
    for n in range(128):
        assert model.framer(2047, -2047, n, True)[0] <= 4094
        assert model.framer(-2048, -2048, n, True)[0] >= -4095
    assert model.framer(2047, -2048, 0, False) == (4094, -4096)
    assert model.framer(1000, -1000, 63, True) == (2000, -2000)
    assert model.word_sample(model.bank_word(-5, 7)) == (-5, 7)


# fft

def dft(points):
    return [sum(complex(*x) * cmath.exp(-2j * math.pi * k * n / 256) for n, x in enumerate(points)) / 16
            for k in range(256)]


def test_fft_against_float_dft():
    generator = random.Random(5)
    for trial in range(4):
        points = [(generator.randint(-4094, 4094), generator.randint(-4094, 4094)) for _ in range(128)]
        points += [(0, 0)] * 128
        spectrum = model.fft256(points)
        reference = numpy.fft.fft([complex(*x) for x in points]) / 16 if numpy is not None else dft(points)
        errors = [abs(complex(*spectrum[k]) - reference[k]) for k in range(256)]
        assert max(errors) < 8, max(errors)
        assert math.sqrt(sum(e * e for e in errors) / 256) < 3


def test_fft_impulses():
    for position in (0, 1, 17, 64, 100, 127, 128, 200, 255):
        points = [(0, 0)] * 256
        points[position] = (4000, -3000)
        spectrum = model.fft256(points)
        reference = dft(points)
        assert max(abs(complex(*spectrum[k]) - reference[k]) for k in range(256)) < 3, position


def test_fft_saturates():
    spectrum = model.fft256([(4094, -4094)] * 256)
    assert spectrum[0] == (32767, -32768)
    powers = model.power(spectrum)
    assert max(powers) < 2 ** 32


# peak search

def test_flat_run_gives_one_peak():
    powers = [100] * 256
    for k in range(60, 70):
        powers[k] = 2 ** 31
    assert model.peak_search(powers, 0) == [(60, 2 ** 31)]
    assert model.peak_search([5000] * 256, 0) == []


def test_peak_order_and_wrap():
    powers = [10] * 256
    powers[0] = 900
    powers[255] = 500
    powers[40] = 900
    powers[80] = 700
    powers[120] = 900
    assert model.peak_search(powers, 0) == [(0, 900), (40, 900), (120, 900)]
    powers[0] = 400
    assert model.peak_search(powers, 0) == [(40, 900), (120, 900), (80, 700)]
    assert model.peak_search(powers, 700) == [(40, 900), (120, 900)]


# refinement

def test_full_scale_tone_bin_40():
    for window in (True, False):
        for engines in (1, 2, 3):
            frequency, noconv, _ = chirp_result(40, window, engines)
            assert not noconv
            assert abs(frequency - 40 * 256) <= 1, (window, engines, frequency)


def test_newton_converges_off_bin():
    generator = random.Random(11)
    for window in (True, False):
        for trial in range(12):
            target = generator.uniform(3, 252)
            phase = generator.uniform(0, 2 * math.pi)
            errors = [abs(chirp_result(target, window, engines, phase)[0] - target * 256) for engines in (1, 2, 3)]
            assert errors[0] <= 32, (target, errors)
            assert errors[1] <= 1 and errors[2] <= 1, (target, errors)


def test_newton_without_maximum_keeps_coarse():
    assert model.newton((0, 0), (100, 0), (0, 0), 1234, 5) == (5 * 256, True)
    assert model.newton((10 ** 6, 0), (0, 10 ** 7), (2 * 10 ** 8, 0), 1000, 4) == (1128, False)
    assert model.newton((10 ** 6, 0), (0, -10 ** 7), (2 * 10 ** 8, 0), 60, 0) == ((60 - 128) & 0xFFFF, False)
    assert model.newton((1, 0), (0, 1), (4173, 0), 1000, 3) == (1003, False)
    assert model.newton((1, 0), (0, -1), (4173, 0), 1000, 3) == (997, False)
    assert model.newton((1, 0), (0, 1), (4174, 0), 1000, 3) == (1002, False)


def test_refine_schedule():
    assert model.refine_schedule(1) == [[(0, 0)], [(1, 0)], [(2, 0)]]
    assert model.refine_schedule(2) == [[(0, 0), (1, 0)], [(2, 0), (0, 1)], [(1, 1), (2, 1)]]
    assert model.refine_schedule(3) == [[(0, 0), (1, 0), (2, 0)], [(0, 1), (1, 1), (2, 1)], [(0, 2), (1, 2), (2, 2)]]
    assert model.refine([(0, 0)] * 128, [], 2) == []


# pairing

def pair_tones(distance, doppler, window=True, vref=0, ref_valid=False, engines=2):
    up = windowed(tone((distance - doppler) % 256), window)
    down = windowed(tone((distance + doppler) % 256), window)
    up_list = model.refine(up, model.peak_search(model.chirp_power(up), 0x10000)[:1], engines)
    down_list = model.refine(down, model.peak_search(model.chirp_power(down), 0x10000)[:1], engines)
    return model.pair(up_list, down_list, vref, ref_valid, 0x7FFFF)


def test_folded_velocities():
    cases = [(10, 20, 1), (10, -20, -1), (250, 20, 1), (250, -20, -1), (100, 30, 0), (100, -30, 0)]
    for distance, doppler, hypothesis in cases:
        for ref_valid in (False, True):
            target, second = pair_tones(distance, doppler, vref=doppler * 512, ref_valid=ref_valid)
            assert target.valid and not second.valid
            assert target.hypothesis == hypothesis, (distance, doppler, target)
            assert abs(target.range - distance * 512) <= 2, (distance, doppler, target)
            assert abs(target.velocity - doppler * 512) <= 2, (distance, doppler, target)


def test_pairing_rounds_and_limit():
    up = [(1000, False, 900), (5000, True, 800)]
    down = [(1100, False, 700), (5300, False, 600)]
    first, second = model.pair(up, down, 0, False, 0x7FFFF)
    assert (first.velocity, first.range, first.hypothesis) == (100, 2100, 0)
    assert first.magnitude == model.compress_magnitude(700)
    assert (second.velocity, second.range, second.noconv) == (300, 10300, True)
    first, second = model.pair(up, down, 0, False, 99)
    assert not first.valid and not second.valid
    first, _ = model.pair(up, down, 4300, True, 0x7FFFF)
    assert (first.velocity, first.range) == (4300, 6300)


def test_magnitude_compression():
    assert model.compress_magnitude(0) == 0
    assert model.compress_magnitude(1) == 0
    assert model.compress_magnitude(0b101) == (2 << 8) | 0b01000000
    assert model.compress_magnitude(0x1FF) == (8 << 8) | 0xFF
    assert model.compress_magnitude(0xFFFFFFFF) == (31 << 8) | 0xFF


def test_result_packing():
    target = model.Target(True, -1, True, 0x1ABC, -5, 0x1F00F)
    word = model.pack_result(384, 127, True, True, False, True, True, target, model.NO_TARGET)
    assert word >> 119 == 384 and (word >> 112) & 0x7F == 127
    assert (word >> 104) & 0x1F == 0b11011
    assert word & ((1 << 52) - 1) == (1 << 51) | (3 << 49) | (1 << 48) | (0x1ABC << 35) | (0x3FFFB << 17) | 0x1F00F
    fields = model.unpack_result(word)
    assert fields["target0"] == target and fields["target1"] == model.NO_TARGET


# stream-level slice

def test_stream_back_to_back():
    for engines in (1, 2, 3):
        samples = pixel_stream(6)
        results, counters = Slice(engines).run(samples, configs=[(0, ON)])
        assert len(results) == 6 and counters["results_sent"] == 6
        assert counters["marker_errors"] == counters["pixels_discarded"] == counters["results_dropped"] == 0
        history = [model.EMPTY_ENTRY] * 128
        for number, word in enumerate(results):
            up, down = tone(30 + number), tone(50 + number)
            tag = model.Tag(ON, 0, number, 1)
            assert word == model.pixel_result(words_of(up, down, True), tag, history, engines)


def test_rotation_and_result_timing():
    simulation = Slice(2)
    pushed = []
    original = simulation.rotate

    def rotate(cycle, complete):
        pushed.append((cycle, complete is not None))
        original(cycle, complete)

    simulation.rotate = rotate
    simulation.run(pixel_stream(3), configs=[(0, ON)])
    last_write = START + 1020 + model.WRITE_LATENCY
    expected = [(last_write + 1 + 1024 * number, number < 3) for number in range(5)]
    assert pushed == expected, pushed


def pixel_numbers(results):
    return [round(model.unpack_result(word)["target0"].range / 512) - 40 for word in results]


def test_enable_at_frame_start():
    samples = pixel_stream(8, frame_every=4)
    middle = START + 1024 * 2
    results, _ = Slice(2).run(samples, configs=[(0, OFF), (middle, ON)])
    assert pixel_numbers(results) == [4, 5, 6, 7], pixel_numbers(results)
    assert [model.unpack_result(word)["column"] for word in results] == [0, 1, 2, 3]
    results, _ = Slice(2).run(samples, configs=[(0, ON), (middle, OFF)])
    assert pixel_numbers(results) == [0, 1, 2, 3], pixel_numbers(results)


def test_marker_errors():
    samples = pixel_stream(5)
    broken = {START + 1024 + 4 * 128: dict(chirp_start=False),
              START + 2048 + 4 * 7: dict(chirp_start=True),
              START + 3072 + 4 * 200: dict(frame_start=True)}
    samples = [sample._replace(**broken.get(sample.cycle, {})) for sample in samples]
    samples = [sample for sample in samples if not START + 4096 + 4 * 250 <= sample.cycle < START + 5120]
    samples += pixel_samples(START + 5120, tone(20), tone(20))
    results, counters = Slice(2).run(samples, configs=[(0, ON)])
    columns = [model.unpack_result(word)["column"] for word in results]
    assert columns == [0, 5], columns
    assert counters["marker_errors"] == 4 and counters["pixels_discarded"] == 0


def test_stopped_stream_discards_and_flushes():
    samples = pixel_stream(3)
    samples += pixel_samples(START + 3072, tone(20), tone(20))[:100]
    results, counters = Slice(2).run(samples, configs=[(0, ON)])
    assert len(results) == 3 and counters["pixels_discarded"] == 1


def test_full_bank_discard():
    samples = []
    for number in range(6):
        samples += pixel_samples(START + 512 * number, tone(40), tone(60), number == 0, period=2)
    results, counters = Slice(2).run(samples, configs=[(0, ON)])
    columns = [model.unpack_result(word)["column"] for word in results]
    assert columns == [0, 1, 3, 5], columns
    assert counters["pixels_discarded"] == 2 and counters["marker_errors"] == 0


def test_buffer_drop_flag():
    samples = pixel_stream(8)
    hold = START + 10 * 1024
    results, counters = Slice(2).run(samples, configs=[(0, ON)], ready=lambda cycle: cycle >= hold)
    columns = [model.unpack_result(word)["column"] for word in results]
    dropped = [model.unpack_result(word)["dropped"] for word in results]
    assert counters["results_dropped"] == 3 and counters["results_sent"] == 5
    assert columns == [0, 1, 2, 3, 7] and dropped == [False] * 4 + [True]


def test_row_history_reference():
    def tones(number):
        return tone(40), tone(60)

    samples = pixel_stream(131, tones=tones)
    results, _ = Slice(1).run(samples, configs=[(0, ON)])
    fields = [model.unpack_result(word) for word in results]
    assert len(fields) == 131
    assert [field["ref_valid"] for field in fields] == [False] * 128 + [True] * 3
    assert fields[128]["row"] == 1 and fields[128]["column"] == 0
    assert abs(fields[130]["target0"].velocity - 10 * 512) <= 2



def test_row_history_rule():
    target = model.Target(True, 0, False, 0, -1234, 0)
    entry = model.history_entry(target, 254, 6)
    assert model.history_reference(entry, 254, 7) == (-1234, True)
    for frames_between in (1, 2, 255, 256, 512):
        assert model.history_reference(model.history_entry(target, 254, 6), 254 + frames_between, 7) == (0, False)
    assert model.history_reference(entry, 254, 8) == (0, False)
    assert model.history_reference(entry, 254, 6) == (0, False)
    assert model.history_reference(model.history_entry(model.NO_TARGET, 254, 6), 254, 7) == (0, False)
    assert model.history_reference(model.history_entry(target, 254, 511), 254, 0) == (0, False)

def test_compute_reset():
    reset_start = START + 4600
    resets = [(reset_start, reset_start + 45)]
    configs = [(0, ON), (reset_start + 60, ON)]
    samples = pixel_stream(4) + pixel_stream(3, start=START + 8000)
    results, counters = Slice(2).run(samples, configs=configs, resets=resets)
    assert [model.unpack_result(word)["column"] for word in results] == [0, 1, 0, 1, 2]
    assert counters["results_sent"] == 3


def test_frame_start_after_reset():
    reset_start = START + 4600
    resets = [(reset_start, reset_start + 45)]
    configs = [(0, ON), (reset_start + 60, ON)]
    ready = reset_start + 45 + model.RESET_SYNC_LATENCY + model.HISTORY_CLEAR_CYCLES - model.CAPTURE_LATENCY
    for offset, accepted in ((-1, False), (0, True)):
        samples = pixel_stream(2) + pixel_stream(2, start=ready + offset)
        results, _ = Slice(2).run(samples, configs=configs, resets=resets)
        assert len(results) == (4 if accepted else 2), (offset, len(results))
    results, _ = Slice(2).run(pixel_stream(2, start=ready), configs=[(0, ON)], resets=resets)
    assert len(results) == 0


TESTS = [value for name, value in list(globals().items()) if name.startswith("test_")]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
            passed += 1
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__} {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
