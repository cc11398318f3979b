#!/usr/bin/env python3
# =============================================================================
# test_model.py - checks of the reference model
# =============================================================================
"""Checks of the reference model. Runs under pytest or as a plain script."""

import cmath
import math
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import triangulum_model as tm  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SQRT2 = math.sqrt(2.0)

# =============================================================================
# Support functions
# =============================================================================


def rounding_bound(shifts):
    """Worst-case error of one transform, in units of its output LSB.

    Each pass adds the rounding of its block shift (0.5 per part) and of its
    twiddle products (0.5 per part, plus the twiddle quantization on a value
    of at most 4 x 4096 x sqrt(2)). Later passes grow an error by 4 each and
    later shifts divide it.
    """
    twiddle_error = 0.5 * SQRT2 + (0.5 * SQRT2 / 16384) * (4 * 4096 * SQRT2)
    total = 0.0
    for stage in range(3):
        later = 2 ** sum(shifts[stage + 1:])
        input_error = 0.5 * SQRT2 if shifts[stage] else 0.0
        total += (input_error * 4 ** (3 - stage) + twiddle_error * 4 ** (2 - stage)) / later
    return total


def random_frame(rng, level):
    frame = []
    for _ in range(tm.POINTS):
        if level > 32767:
            frame.append((rng.choice((-32768, 32767, rng.randint(-32768, 32767))),
                          rng.choice((-32768, 32767, rng.randint(-32768, 32767)))))
        else:
            frame.append((rng.randint(-level, level), rng.randint(-level, level)))
    return frame


def as_complex(values):
    return np.array([complex(*value) for value in values])


def taps_to_coefficients(taps):
    coefficients = []
    for p in range(tm.PARTITIONS):
        frame = np.zeros(tm.POINTS, complex)
        frame[:tm.HALF] = taps[tm.HALF * p:tm.HALF * (p + 1)]
        spectrum = np.fft.fft(frame) * 2.0 ** 21
        coefficients.append([(int(round(v.real)), int(round(v.imag))) for v in spectrum])
    return coefficients


# =============================================================================
# Transform
# =============================================================================


def test_fft_against_numpy():
    rng = random.Random(11)
    worst = 0.0
    for trial in range(300):
        level = (60, 3000, 20000, 32768)[trial % 4]
        frame = random_frame(rng, level)
        result = tm.transform(frame)
        scale = 2.0 ** result.exponent
        error = np.max(np.abs(as_complex(result.bins()) * scale - np.fft.fft(as_complex(frame)))) / scale
        bound = rounding_bound(result.shifts)
        assert error <= bound, (trial, error, bound)
        worst = max(worst, error / bound)
    print("fft: worst error %.2f of the rounding bound" % worst)


def test_ifft_against_numpy():
    rng = random.Random(12)
    for trial in range(200):
        frame = random_frame(rng, (100, 32768)[trial % 2])
        result = tm.transform(frame, inverse=True)
        scale = 2.0 ** result.exponent
        times = as_complex(result.data[tm.digitrev4(n)] for n in range(tm.POINTS))
        expected = np.fft.ifft(as_complex(frame)) * tm.POINTS
        error = np.max(np.abs(times * scale - expected)) / scale
        assert error <= rounding_bound(result.shifts), (trial, error)


def test_ifft_of_fft_returns_input():
    rng = random.Random(13)
    for trial in range(100):
        frame = random_frame(rng, (1000, 32768)[trial % 2])
        forward = tm.transform(frame)
        backward = tm.transform(forward.bins(), inverse=True)
        scale = 2.0 ** (forward.exponent + backward.exponent) / tm.POINTS
        times = as_complex(backward.data[tm.digitrev4(n)] for n in range(tm.POINTS)) * scale
        original = as_complex(frame)
        noise = np.mean(np.abs(times - original) ** 2)
        signal = np.mean(np.abs(original) ** 2)
        assert 10 * math.log10(signal / noise) > 50.0, trial


def test_digitrev_order():
    for position in range(tm.POINTS):
        digits = [(position >> shift) & 3 for shift in (0, 2, 4)]
        assert tm.digitrev4(position) == (digits[0] << 4) | (digits[1] << 2) | digits[2]
        assert tm.digitrev4(tm.digitrev4(position)) == position
        assert tm.digitsum4(tm.digitrev4(position)) == tm.digitsum4(position)
    for tone in range(tm.POINTS):
        frame = []
        for n in range(tm.POINTS):
            value = 8000 * cmath.exp(2j * math.pi * tone * n / tm.POINTS)
            frame.append((round(value.real), round(value.imag)))
        result = tm.transform(frame)
        largest = max(range(tm.POINTS), key=lambda position: tm.magnitude(result.data[position]))
        assert largest == tm.digitrev4(tone), tone
    for time in range(tm.POINTS):
        spectrum = []
        for f in range(tm.POINTS):
            value = 4000 * cmath.exp(-2j * math.pi * f * time / tm.POINTS)
            spectrum.append((round(value.real), round(value.imag)))
        result = tm.transform(spectrum, inverse=True)
        largest = max(range(tm.POINTS), key=lambda position: tm.magnitude(result.data[position]))
        assert largest == tm.digitrev4(time), time


def test_block_shift_limits():
    frame = [(32767, 32767)] * tm.POINTS
    assert tm.transform(frame).shifts[:2] == [3, 3]
    frame = [(-32768, 0)] + [(0, 0)] * (tm.POINTS - 1)
    assert tm.transform(frame).shifts[0] == 4
    frame = [(4095, -4095)] * tm.POINTS
    assert tm.transform(frame).shifts[0] == 0


# =============================================================================
# Datapath
# =============================================================================


def test_estimate_is_linear_convolution():
    rng = random.Random(21)
    taps = np.zeros(128, complex)
    taps[10] = 0.4
    taps[47] = -0.25 + 0.1j
    taps[100] = 0.15j
    model = tm.Canceller()
    model.coefficients = taps_to_coefficients(taps)
    reference = [(rng.randint(-8000, 8000), rng.randint(-8000, 8000)) for _ in range(tm.HALF * 8)]
    previous = [tm.ZERO] * tm.HALF
    for block in range(8):
        current = reference[tm.HALF * block:tm.HALF * (block + 1)]
        model.history[block] = tm.fft_bins(previous + current)
        previous = current
    block = 7
    y16, _, _ = model.mac_pass(block, False, 0, None)
    _, estimate = tm.estimate_from(y16)
    samples = as_complex(reference)
    for index in range(tm.HALF):
        n = tm.HALF * (block + 2) + index
        exact = sum(taps[t] * samples[n - 64 - t] for t in range(128))
        assert abs(complex(*estimate[index]) - exact) < 12.0, index


def test_correction_removes_wraparound():
    rng = random.Random(22)
    coefficients = [(rng.randint(-300000, 300000), rng.randint(-300000, 300000)) for _ in range(tm.POINTS)]
    w16 = [(tm.sat16(tm.round_shift(i, 8)), tm.sat16(tm.round_shift(q, 8))) for i, q in coefficients]
    first = tm.transform(w16, inverse=True)
    second = tm.transform(first.data, digitrev_in=True, zero_low=True)
    exponent = first.exponent + second.exponent
    corrected = [(w[0] - tm.sat25(c[0] << (exponent + 2)), w[1] - tm.sat25(c[1] << (exponent + 2)))
                 for w, c in zip(coefficients, second.bins())]
    before = np.fft.ifft(as_complex(coefficients))
    after = np.fft.ifft(as_complex(corrected))
    # Within one W16 step (256 coefficient units) of an exact constraint
    assert np.max(np.abs(after[tm.HALF:])) < 256
    assert np.max(np.abs(after[:tm.HALF] - before[:tm.HALF])) < 256
    assert np.max(np.abs(before[tm.HALF:])) > 10000


def test_two_echo_property():
    offset = 21
    gain = 0.45
    taps = np.zeros(128, complex)
    taps[offset] = gain
    taps[offset + 64] = -gain
    coefficients = taps_to_coefficients(taps)
    scale = 2.0 ** 21
    bins = max(tm.bin_response(coefficients)) / scale
    bound = max(tm.response_bound(coefficients)) / scale
    path = max(tm.path_response(coefficients)) / scale
    margin = 0x1400
    print("two echo: bin-only %.5f, path %.3f, S %.3f, PEAK %04x" % (bins, path, bound, tm.peak_of(coefficients)))
    assert bins < 1e-4
    assert abs(path - 2 * gain) < 0.01
    assert bound >= path
    assert tm.peak_of(coefficients) >= margin


def test_two_echo_case_alarms():
    folder = ROOT / "tests" / "cases" / "two_echo"
    case = tm.read_case(folder)
    count, _, mu, nmin, margin, hold = case["meta"][:6]
    result = tm.run(case["rx"], case["ref"], mu, nmin, margin, hold)
    coefficients = result["model"].coefficients
    assert max(tm.bin_response(coefficients)) < 0.25 * margin * 256
    assert result["alarm"][-1] == 1


def test_lanes_one_updates_every_second_block():
    rng = random.Random(23)
    model = tm.Canceller(mu=2, nmin=3, lanes=1)
    snapshots = []
    for block in range(12):
        received = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(tm.HALF)]
        reference = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(tm.HALF)]
        model.cancel(block, received)
        before = [list(row) for row in model.coefficients]
        model.process(block, reference)
        snapshots.append(before != model.coefficients)
    trace = model.trace
    assert [entry["update"] for entry in trace] == [block % 2 == 0 for block in range(12)]
    assert [entry["constrained"] for entry in trace if entry["update"]] == [0, 1, 2, 3, 0, 1]
    assert [entry["corrected"] for entry in trace if entry["update"]] == [None, 0, 1, 2, 3, 0]
    assert not any(snapshots[1::2])
    assert all(snapshots[4::2])


def test_lanes_one_filter_only_blocks():
    rng = random.Random(25)
    model = tm.Canceller(mu=3, nmin=4, lanes=1)
    cancelled = {}
    for block in range(10):
        received = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(tm.HALF)]
        reference = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(tm.HALF)]
        cancelled[block] = model.cancel(block, received)
        if block % 2 == 0 and block > 0:
            expected = tm.transform([tm.ZERO] * tm.HALF + cancelled[block - 1], zero_low=True)
            assert model.error_bins == expected.bins(), block
            assert model.error_exponent == expected.exponent, block
        power = list(model.power)
        model.process(block, reference)
        entry = model.trace[-1]
        assert model.power != power, block
        if block % 2:
            assert entry["e_exponent"] is not None
            assert entry["peak"] == tm.peak_of(model.coefficients)
        else:
            assert entry["e_exponent"] is None


def test_lanes_two_constrains_block_modulo_four():
    rng = random.Random(24)
    model = tm.Canceller(mu=4, nmin=8, lanes=2)
    for block in range(6):
        model.cancel(block, [(rng.randint(-900, 900), 0) for _ in range(tm.HALF)])
        model.process(block, [(rng.randint(-900, 900), 0) for _ in range(tm.HALF)])
    assert [entry["constrained"] for entry in model.trace] == [0, 1, 2, 3, 0, 1]
    assert [entry["corrected"] for entry in model.trace] == [None, 0, 1, 2, 3, 0]


def test_generated_cases_match_model():
    for name in tm.CASES:
        folder = ROOT / "tests" / "cases" / name
        assert tm.check_case(folder, tm.BUILD_LANES) == [], name


# =============================================================================
# Plain runner
# =============================================================================


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
            print("PASS %s" % name)
        except Exception as error:  # noqa: BLE001
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
