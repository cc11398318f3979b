#!/usr/bin/env python3
# =============================================================================
# triangulum_model.py - bit-accurate block model of the canceller
# =============================================================================
"""Bit-accurate model of the Triangulum-ICS datapath and sample path.

Run as a script it checks generated test cases against the model:

    python3 model/triangulum_model.py [--lanes 1|2] [tests/cases/short ...]
"""

import argparse
import math
import os
import sys
from pathlib import Path

POINTS = 64
HALF = 32
PARTITIONS = 4
SLOTS = 8
BUILD_LANES = 1

ZERO = (0, 0)

# =============================================================================
# Integer functions
# =============================================================================


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sat16(value):
    return saturate(value, 16)


def sat24(value):
    return saturate(value, 24)


def sat25(value):
    return saturate(value, 25)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def shift_left(value, shift):
    # Negative shifts are floor divisions, as in pt of the normalizer
    if shift >= 0:
        return value << shift
    return value >> -shift


def digitrev4(position):
    return ((position & 3) << 4) | (position & 12) | (position >> 4)


def digitsum4(position):
    return ((position & 3) + ((position >> 2) & 3) + (position >> 4)) & 3


def magnitude(value):
    return max(abs(value[0]), abs(value[1]))


def mag(value):
    high = max(abs(value[0]), abs(value[1]))
    low = min(abs(value[0]), abs(value[1]))
    return high + (low >> 1)


def swap(value):
    return (value[1], value[0])


def to_word(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def from_word(word):
    real = (word >> 16) & 0xFFFF
    imag = word & 0xFFFF
    if real >= 0x8000:
        real -= 0x10000
    if imag >= 0x8000:
        imag -= 0x10000
    return (real, imag)


# =============================================================================
# Transform engine
# =============================================================================

TWIDDLES = [
    (round(16384 * math.cos(2 * math.pi * index / POINTS)),
     round(-16384 * math.sin(2 * math.pi * index / POINTS)))
    for index in range(POINTS)
]

BUTTERFLY_LIMIT = 23170


class Statistics:
    """Counters of rare arithmetic events, for test coverage."""

    def __init__(self):
        self.shifts = [[0] * 5 for _ in range(3)]
        self.counts = {
            "can_saturated": 0,
            "estimate_saturated": 0,
            "y16_saturated": 0,
            "w16_saturated": 0,
            "coefficient_saturated": 0,
            "correction_saturated": 0,
            "power_clamped": 0,
            "peak_saturated": 0,
            "update_shift_left": 0,
            "update_shift_right": 0,
        }

    def add(self, name, amount=1):
        self.counts[name] += amount


def twiddle_product(value, index):
    cosine, sine = TWIDDLES[index]
    real = value[0] * cosine - value[1] * sine
    imag = value[0] * sine + value[1] * cosine
    return ((real + 8192) >> 14, (imag + 8192) >> 14)


def block_shift(values):
    largest = max(magnitude(value) for value in values)
    return max(0, largest.bit_length() - 12), largest


def radix4_pass(data, group):
    quarter = group // 4
    step = POINTS // group
    for base in range(0, POINTS, group):
        for j in range(quarter):
            a = data[base + j]
            b = data[base + j + quarter]
            c = data[base + j + 2 * quarter]
            d = data[base + j + 3 * quarter]
            t0 = (a[0] + c[0], a[1] + c[1])
            t1 = (a[0] - c[0], a[1] - c[1])
            t2 = (b[0] + d[0], b[1] + d[1])
            t3 = (b[0] - d[0], b[1] - d[1])
            out_a = (t0[0] + t2[0], t0[1] + t2[1])
            out_c = (t0[0] - t2[0], t0[1] - t2[1])
            # B = t1 - i*t3, D = t1 + i*t3
            out_b = (t1[0] + t3[1], t1[1] - t3[0])
            out_d = (t1[0] - t3[1], t1[1] + t3[0])
            data[base + j] = out_a
            data[base + j + quarter] = twiddle_product(out_b, j * step)
            data[base + j + 2 * quarter] = twiddle_product(out_c, 2 * j * step)
            data[base + j + 3 * quarter] = twiddle_product(out_d, 3 * j * step)


class Transform:
    """Result of one engine transform, in stored (digit-reversed) order."""

    def __init__(self, data, exponent, shifts, input_max):
        self.data = data
        self.exponent = exponent
        self.shifts = shifts
        self.input_max = input_max
        self.out_max_all = max(magnitude(value) for value in data)
        self.out_max_high = max(
            magnitude(data[position])
            for position in range(POINTS)
            if digitrev4(position) >= HALF
        )

    def bins(self):
        return [self.data[digitrev4(index)] for index in range(POINTS)]


def transform(frame, inverse=False, zero_low=False, digitrev_in=False, statistics=None):
    """Run the engine on a 64-entry frame of (I, Q) mantissas.

    The frame is given by stored position. The result holds the outputs by
    stored position: bin (or time sample) n lies at digitrev4(n).
    """
    data = []
    for logical in range(POINTS):
        stored = digitrev4(logical) if digitrev_in else logical
        value = frame[stored]
        if zero_low and logical < HALF:
            value = ZERO
        if inverse:
            value = swap(value)
        data.append(value)

    exponent = 0
    shifts = []
    input_max = None
    for stage in range(3):
        shift, largest = block_shift(data)
        if input_max is None:
            input_max = largest
        data = [(round_shift(value[0], shift), round_shift(value[1], shift)) for value in data]
        exponent += shift
        shifts.append(shift)
        if statistics is not None:
            statistics.shifts[stage][shift] += 1
        radix4_pass(data, POINTS >> (2 * stage))
        for value in data:
            if magnitude(value) > BUTTERFLY_LIMIT:
                raise ArithmeticError("butterfly output beyond the headroom")

    if inverse:
        data = [swap(value) for value in data]
    return Transform(data, exponent, shifts, input_max)


def fft_bins(samples, statistics=None):
    """Bins and exponent of the FFT of a natural-order frame."""
    result = transform(samples, statistics=statistics)
    return result.bins(), result.exponent


def estimate_from(y16, statistics=None):
    """IFFT of Y16 and the 32 estimate samples taken from its second half."""
    result = transform(y16, inverse=True, statistics=statistics)
    estimate = []
    for index in range(HALF):
        value = result.data[digitrev4(HALF + index)]
        parts = []
        for part in value:
            full = ((part << result.exponent) + 1) >> 1
            if statistics is not None and sat16(full) != full:
                statistics.add("estimate_saturated")
            parts.append(sat16(full))
        estimate.append(tuple(parts))
    return result, estimate


# =============================================================================
# Canceller
# =============================================================================


class Canceller:
    """Block-level state of the core from one init onwards."""

    def __init__(self, mu=4, nmin=8, margin=0x4000, alarm_hold=8, lanes=BUILD_LANES):
        if lanes not in (1, 2, 3):
            raise ValueError("LANES must be 1, 2 or 3")
        self.lanes = 1 if lanes == 1 else 2
        self.mu = mu
        self.nmin = nmin
        self.margin = margin
        self.alarm_hold = alarm_hold
        self.statistics = Statistics()

        self.history = {}
        self.coefficients = [[ZERO] * POINTS for _ in range(PARTITIONS)]
        self.power = [0] * POINTS
        self.error_bins = [ZERO] * POINTS
        self.error_exponent = 0
        self.correction = None
        self.constrained_ifft = None
        self.estimates = {}
        self.errors = {}
        self.reference_previous = [ZERO] * HALF
        self.update_count = 0
        self.blocks = 0

        self.peaks = []
        self.trace = []

    # -------------------------------------------------------------------------
    # Sample path
    # -------------------------------------------------------------------------

    def estimate(self, block):
        return self.estimates.get(block, [ZERO] * HALF)

    def cancel(self, block, received):
        estimate = self.estimate(block)
        cancelled = []
        for sample, guess in zip(received, estimate):
            value = (sat16(sample[0] - guess[0]), sat16(sample[1] - guess[1]))
            if value != (sample[0] - guess[0], sample[1] - guess[1]):
                self.statistics.add("can_saturated")
            cancelled.append(value)
        if len(cancelled) == HALF:
            self.errors[block] = cancelled
        return cancelled

    # -------------------------------------------------------------------------
    # History
    # -------------------------------------------------------------------------

    def spectrum(self, block):
        if block < 0 or block not in self.history:
            return [ZERO] * POINTS, 0
        return self.history[block]

    # -------------------------------------------------------------------------
    # Block processing
    # -------------------------------------------------------------------------

    def process(self, block, reference):
        """Process reference block `block` after its error block is complete."""
        if block != self.blocks:
            raise ValueError("reference blocks must be processed in order")
        if block not in self.errors:
            raise ValueError("received block %d must be cancelled first" % block)
        statistics = self.statistics

        # FFT of x(k), last pass to the history slot
        frame = self.reference_previous + list(reference)
        self.history[block] = fft_bins(frame, statistics)
        self.history.pop(block - SLOTS, None)
        self.reference_previous = list(reference)

        # Correction FFT of the previous constrained frame
        if self.constrained_ifft is not None:
            partition, wc_result = self.constrained_ifft
            corrected = transform(wc_result.data, digitrev_in=True, zero_low=True, statistics=statistics)
            self.correction = (partition, corrected.bins(), wc_result.exponent + corrected.exponent)
            self.constrained_ifft = None

        # Pass
        if self.lanes == 2:
            update_enable = True
            constrained = block % 4
        else:
            update_enable = block % 2 == 0
            constrained = self.update_count % 4
        correction = self.correction if update_enable else None
        y16, w16, peak = self.mac_pass(block, update_enable, constrained, correction)
        if update_enable:
            self.correction = None
            self.update_count += 1
        self.peaks.append(peak)

        # IFFT of Y(k), estimate of received block k+2
        y_result, estimate = estimate_from(y16, statistics)
        self.estimates[block + 2] = estimate
        self.estimates.pop(block - 1, None)

        # IFFT of W16(c), kept for the next update block
        if update_enable:
            self.constrained_ifft = (constrained, transform(w16, inverse=True, statistics=statistics))

        # FFT of the error frame e(k)
        # With one lane only filter-only blocks run it, since an update block
        # takes E(k-1) of the filter-only block before it.
        error_frame = [ZERO] * HALF + self.errors.pop(block)
        error_exponent = None
        if self.lanes == 2 or not update_enable:
            error_result = transform(error_frame, zero_low=True, statistics=statistics)
            self.error_bins = error_result.bins()
            self.error_exponent = error_result.exponent
            error_exponent = error_result.exponent

        self.trace.append({
            "block": block,
            "update": update_enable,
            "constrained": constrained if update_enable else None,
            "corrected": correction[0] if correction is not None else None,
            "x_exponent": self.history[block][1],
            "y_exponent": y_result.exponent,
            "e_exponent": error_exponent,
            "y16": y16,
            "peak": peak,
        })
        self.blocks += 1
        return peak

    def mac_pass(self, block, update_enable, constrained, correction):
        statistics = self.statistics
        filter_inputs = [self.spectrum(block - p) for p in range(PARTITIONS)]
        gradient_inputs = [self.spectrum(block - 3 - p) for p in range(PARTITIONS)]
        current, current_exponent = self.spectrum(block)

        y16 = []
        w16 = []
        peak = 0
        for f in range(POINTS):
            read = [self.coefficients[p][f] for p in range(PARTITIONS)]

            # Filter
            total_i = 0
            total_q = 0
            for p in range(PARTITIONS):
                x, exponent = filter_inputs[p][0][f], filter_inputs[p][1]
                w = read[p]
                product_i = x[0] * w[0] - x[1] * w[1]
                product_q = x[0] * w[1] + x[1] * w[0]
                total_i += product_i >> (22 - exponent)
                total_q += product_q >> (22 - exponent)
            y_value = (sat16((total_i + 8) >> 4), sat16((total_q + 8) >> 4))
            if y_value != ((total_i + 8) >> 4, (total_q + 8) >> 4):
                statistics.add("y16_saturated")
            y16.append(y_value)

            # Step normalizer
            x = current[f]
            power_bin = x[0] * x[0] + x[1] * x[1]
            power_term = shift_left(power_bin, 2 * current_exponent - 16)
            if power_term > 0xFFFFFFFF:
                statistics.add("power_clamped")
            power_term = min(0xFFFFFFFF, power_term)
            previous = self.power[f]
            step = max(max(previous, 1).bit_length() - 1, self.nmin)
            smoothed = previous - (previous >> 3) + (power_term >> 3)
            if smoothed > 0xFFFFFFFF:
                statistics.add("power_clamped")
            self.power[f] = min(0xFFFFFFFF, smoothed)

            # Update
            written = list(read)
            if update_enable:
                error = self.error_bins[f]
                for p in range(PARTITIONS):
                    xg, exponent = gradient_inputs[p][0][f], gradient_inputs[p][1]
                    gradient_i = xg[0] * error[0] + xg[1] * error[1]
                    gradient_q = xg[0] * error[1] - xg[1] * error[0]
                    shift = exponent + self.error_exponent + 5 - self.mu - step
                    if shift < 0:
                        delta_i = round_shift(gradient_i, min(-shift, 34))
                        delta_q = round_shift(gradient_q, min(-shift, 34))
                        statistics.add("update_shift_right")
                    else:
                        delta_i = gradient_i << min(shift, 8)
                        delta_q = gradient_q << min(shift, 8)
                        statistics.add("update_shift_left")
                    if correction is not None and correction[0] == p:
                        bins, exponent_c = correction[1], correction[2]
                        corr_i = sat25(bins[f][0] << (exponent_c + 2))
                        corr_q = sat25(bins[f][1] << (exponent_c + 2))
                        if (corr_i, corr_q) != (bins[f][0] << (exponent_c + 2), bins[f][1] << (exponent_c + 2)):
                            statistics.add("correction_saturated")
                    else:
                        corr_i = 0
                        corr_q = 0
                    full = (read[p][0] + delta_i - corr_i, read[p][1] + delta_q - corr_q)
                    written[p] = (sat24(full[0]), sat24(full[1]))
                    if written[p] != full:
                        statistics.add("coefficient_saturated")
                    self.coefficients[p][f] = written[p]

                # Constrained partition to 16 bits
                rounded = (round_shift(written[constrained][0], 8), round_shift(written[constrained][1], 8))
                w_value = (sat16(rounded[0]), sat16(rounded[1]))
                if w_value != rounded:
                    statistics.add("w16_saturated")
                w16.append(w_value)

            # Stability monitor
            bound = sum(mag(written[p]) for p in range(PARTITIONS))
            peak = max(peak, bound >> 8)

        if peak > 0xFFFF:
            statistics.add("peak_saturated")
        return y16, w16, min(peak, 0xFFFF)

    # -------------------------------------------------------------------------
    # Monitor views
    # -------------------------------------------------------------------------

    def response_bound(self):
        return response_bound(self.coefficients)

    def bin_response(self):
        return bin_response(self.coefficients)


# =============================================================================
# Monitor functions
# =============================================================================


def response_bound(coefficients):
    """S(f) of a set of coefficients, per bin."""
    return [sum(mag(coefficients[p][f]) for p in range(PARTITIONS)) for f in range(POINTS)]


def peak_of(coefficients):
    return min(0xFFFF, max(bound >> 8 for bound in response_bound(coefficients)))


def bin_response(coefficients):
    """Magnitude of the whole estimated path at the 64 bins.

    Partition p is delayed by 32p samples, a factor of (-1)^(f p) at bin f.
    """
    response = []
    for f in range(POINTS):
        real = 0
        imag = 0
        for p in range(PARTITIONS):
            sign = -1 if (f * p) % 2 else 1
            real += sign * coefficients[p][f][0]
            imag += sign * coefficients[p][f][1]
        response.append(math.hypot(real, imag))
    return response


def path_response(coefficients, points=1024):
    """Magnitude of the estimated path on a fine frequency grid.

    The taps of partition p are the first half of the inverse DFT of W(p),
    delayed by 32p samples. The result is in units of 2^-21.
    """
    taps = []
    for p in range(PARTITIONS):
        for n in range(HALF):
            real = 0.0
            imag = 0.0
            for f in range(POINTS):
                angle = 2 * math.pi * f * n / POINTS
                value = coefficients[p][f]
                real += value[0] * math.cos(angle) - value[1] * math.sin(angle)
                imag += value[0] * math.sin(angle) + value[1] * math.cos(angle)
            taps.append(complex(real, imag) / POINTS)
    response = []
    for index in range(points):
        omega = 2 * math.pi * index / points
        total = sum(tap * complex(math.cos(omega * n), -math.sin(omega * n)) for n, tap in enumerate(taps))
        response.append(abs(total))
    return response


# =============================================================================
# Whole sequence
# =============================================================================


def gain_alarm_after_pass(block, peak, margin, alarm_hold):
    """Level of gain_alarm at the end of the pass of reference block `block`.

    At that point received blocks 0 to `block` are complete, and those from
    block 2 on had valid estimates.
    """
    valid_blocks = max(0, block - 1)
    return int(valid_blocks < alarm_hold or peak >= margin)


def run(received, reference, mu=4, nmin=8, margin=0x4000, alarm_hold=8, lanes=BUILD_LANES):
    """Model a whole sample sequence after pairing.

    Returns the cancelled samples, PEAK after every pass, the alarm condition
    PEAK >= MARGIN per block and the gain_alarm level after every pass.
    """
    if len(received) != len(reference):
        raise ValueError("the two streams must be of equal length")
    model = Canceller(mu, nmin, margin, alarm_hold, lanes)
    cancelled = []
    block_count = (len(received) + HALF - 1) // HALF
    for block in range(block_count):
        rx_block = received[HALF * block:HALF * (block + 1)]
        ref_block = reference[HALF * block:HALF * (block + 1)]
        cancelled.extend(model.cancel(block, rx_block))
        if len(ref_block) == HALF:
            model.process(block, ref_block)
    alarms = [int(peak >= margin) for peak in model.peaks]
    gain = [gain_alarm_after_pass(block, peak, margin, alarm_hold) for block, peak in enumerate(model.peaks)]
    return {
        "can": cancelled,
        "peak": list(model.peaks),
        "alarm": alarms,
        "gain_alarm": gain,
        "model": model,
    }


# =============================================================================
# Test case files
# =============================================================================


CASES = ("converge", "two_echo", "saturation", "short")
CASE_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_case(folder):
    folder = Path(folder)
    meta = read_hex(folder / "meta.hex")
    return {
        "meta": meta,
        "rx": [from_word(word) for word in read_hex(folder / "rx.hex")],
        "ref": [from_word(word) for word in read_hex(folder / "ref.hex")],
        "can": [from_word(word) for word in read_hex(folder / "can.hex")],
        "peak": read_hex(folder / "peak.hex"),
        "alarm": read_hex(folder / "alarm.hex"),
    }


def check_case(folder, lanes=BUILD_LANES):
    case = read_case(folder)
    count, ref_count, mu, nmin, margin, alarm_hold, block_count, step_word = case["meta"][:8]
    errors = []
    if step_word != (nmin << 8) | mu:
        errors.append("STEP word does not match MU and NMIN")
    if len(case["rx"]) != count or len(case["ref"]) != ref_count:
        errors.append("sample counts do not match meta.hex")
    result = run(case["rx"], case["ref"], mu, nmin, margin, alarm_hold, lanes)
    mismatches = sum(1 for a, b in zip(result["can"], case["can"]) if a != b)
    if mismatches or len(case["can"]) != count:
        errors.append("%d cancelled samples differ" % mismatches)
    if result["peak"][:block_count] != case["peak"]:
        errors.append("PEAK differs")
    if result["alarm"][:block_count] != case["alarm"]:
        errors.append("alarm differs")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check test cases against the model.")
    parser.add_argument("cases", nargs="*", default=[str(CASE_FOLDER / name) for name in CASES],
                        help="case folders (default: the four cases of tests/cases)")
    parser.add_argument("--lanes", type=int, default=BUILD_LANES, choices=(1, 2, 3))
    arguments = parser.parse_args()
    failed = 0
    for folder in arguments.cases:
        errors = check_case(folder, arguments.lanes)
        status = "ok" if not errors else "FAIL " + "; ".join(errors)
        print("%-30s LANES = %d  %s" % (os.path.relpath(folder), 1 if arguments.lanes == 1 else 2, status))
        failed += bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
