#!/usr/bin/env python3
# =============================================================================
# gen_cases.py - test cases for the top-level testbench
# =============================================================================
"""Write the test cases of the top-level testbench into tests/cases/.

    python3 model/gen_cases.py [--lanes 1|2] [--out tests/cases] [--only NAME ...]
"""

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import triangulum_model as tm  # noqa: E402

HALF = tm.HALF
ROOT = Path(__file__).resolve().parent.parent

# =============================================================================
# Signals
# =============================================================================


def quantize(value):
    return (tm.sat16(math.floor(value.real + 0.5)), tm.sat16(math.floor(value.imag + 0.5)))


def gaussian(rng, sigma):
    return complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))


def power_db(values, reference_power):
    power = sum(v[0] * v[0] + v[1] * v[1] for v in values) / max(len(values), 1)
    return 10.0 * math.log10(max(power, 1e-3) / reference_power)


def closed_loop(blocks, echoes, donor, amplification, processing_delay, settings, lanes):
    """Repeater loop in which ref is the amplified output and rx holds its echoes."""
    model = tm.Canceller(settings["mu"], settings["nmin"], settings["margin"], settings["alarm_hold"], lanes)
    received = []
    reference = []
    cancelled = []
    for block in range(blocks):
        rx_block = []
        for n in range(HALF * block, HALF * (block + 1)):
            value = donor[n]
            for delay, gain in echoes:
                if n >= delay:
                    value += gain * complex(*reference[n - delay])
            rx_block.append(quantize(value))
        cancelled.extend(model.cancel(block, rx_block))
        ref_block = []
        for n in range(HALF * block, HALF * (block + 1)):
            if n >= processing_delay:
                ref_block.append(quantize(amplification * complex(*cancelled[n - processing_delay])))
            else:
                ref_block.append(tm.ZERO)
        received.extend(rx_block)
        reference.extend(ref_block)
        model.process(block, ref_block)
    return received, reference


def open_loop(reference, echoes, donor):
    received = []
    for n in range(len(reference)):
        value = donor[n]
        for delay, gain in echoes:
            if n - delay >= 0:
                value += gain * complex(*reference[n - delay])
        received.append(quantize(value))
    return received


# =============================================================================
# Cases
# =============================================================================


def case_converge(lanes):
    rng = random.Random(1001)
    blocks = 150
    donor_sigma = 600.0
    donor = [gaussian(rng, donor_sigma) for _ in range(HALF * blocks)]
    echoes = [
        (70, 0.35 * cmath.exp(0.5j)),
        (118, -0.20),
        (165, 0.12j),
    ]
    # One lane updates in every second block only, so its step is doubled.
    # At MU = 4 the one-lane loop falls behind the growing reference and
    # saturates instead of converging.
    settings = {"mu": 3 if lanes == 1 else 4, "nmin": 8, "margin": 0x4000, "alarm_hold": 8}
    received, reference = closed_loop(blocks, echoes, donor, 3.0, 5, settings, lanes)
    return {
        "settings": settings,
        "rx": received,
        "ref": reference,
        "donor": donor,
        "donor_power": 2.0 * donor_sigma * donor_sigma,
    }


def case_two_echo(lanes):
    rng = random.Random(2002)
    blocks = 80
    offset = 21
    gain = 0.45
    reference = [quantize(gaussian(rng, 4000.0)) for _ in range(HALF * blocks)]
    donor = [gaussian(rng, 300.0) for _ in range(HALF * blocks)]
    echoes = [(64 + offset, gain), (128 + offset, -gain)]
    return {
        "settings": {"mu": 4, "nmin": 8, "margin": 0x1400, "alarm_hold": 4},
        "rx": open_loop(reference, echoes, donor),
        "ref": reference,
        "monitor": True,
    }


def full_scale(rng):
    return rng.choice((-32768, 32767, rng.randint(-32768, 32767)))


def case_saturation(lanes):
    rng = random.Random(3003)
    blocks = 64
    flip = 40
    delay = 80
    gain = 0.9
    # Amplitude per reference block, chosen so that every block shift occurs
    levels = {5: 3000, 6: 3000, 7: 6000, 8: 6000, 9: 12000, 10: 12000, 11: 24000}
    reference = []
    for block in range(blocks):
        level = levels.get(block)
        for index in range(HALF):
            if level is not None:
                reference.append((rng.randint(-level, level), rng.randint(-level, level)))
            elif block in (20, 21):
                reference.append((32767, -32768))
            # Near-constant frames of 32767 and 32752 round up to exactly
            # 4096 before the second or third pass, the only way to reach
            # a shift of 3 there.
            elif block in (24, 25, 27) or (block == 28 and index < HALF // 2):
                reference.append((32767, 32767))
            elif block == 28:
                reference.append((32752, 32752))
            else:
                reference.append((full_scale(rng), full_scale(rng)))
    received = []
    for n in range(len(reference)):
        sign = 1.0 if n < HALF * flip else -1.0
        value = complex(rng.randint(-400, 400), rng.randint(-400, 400))
        if n >= delay:
            value += sign * gain * complex(*reference[n - delay])
        received.append(quantize(value))
    return {
        "settings": {"mu": 3, "nmin": 12, "margin": 0x2000, "alarm_hold": 8},
        "rx": received,
        "ref": reference,
        "coverage": True,
    }


def case_short(lanes):
    rng = random.Random(4004)
    blocks = 8
    reference = []
    received = []
    for block in range(blocks):
        level = rng.choice((60, 1000, 8000, 32767))
        for index in range(HALF):
            reference.append((rng.randint(-level, level), rng.randint(-level, level)))
            received.append((rng.randint(-20000, 20000), rng.randint(-20000, 20000)))
    return {
        "settings": {"mu": 2, "nmin": 3, "margin": 0x0100, "alarm_hold": 2},
        "rx": received,
        "ref": reference,
    }


CASES = {
    "converge": case_converge,
    "two_echo": case_two_echo,
    "saturation": case_saturation,
    "short": case_short,
}

# =============================================================================
# Output
# =============================================================================


def write_lines(path, values):
    path.write_text("".join("%08x\n" % value for value in values))


def write_case(folder, case, result):
    folder.mkdir(parents=True, exist_ok=True)
    settings = case["settings"]
    count = len(case["rx"])
    peaks = result["peak"]
    meta = [
        count,
        len(case["ref"]),
        settings["mu"],
        settings["nmin"],
        settings["margin"],
        settings["alarm_hold"],
        len(peaks),
        (settings["nmin"] << 8) | settings["mu"],
    ]
    write_lines(folder / "meta.hex", meta)
    write_lines(folder / "rx.hex", [tm.to_word(v) for v in case["rx"]])
    write_lines(folder / "ref.hex", [tm.to_word(v) for v in case["ref"]])
    write_lines(folder / "can.hex", [tm.to_word(v) for v in result["can"]])
    write_lines(folder / "peak.hex", peaks)
    write_lines(folder / "alarm.hex", result["alarm"])


def report_convergence(case, result):
    can = result["can"]
    donor = case["donor"]
    print("  block  error dB  residual dB  PEAK")
    for block in range(0, len(can) // HALF, 10):
        span = range(HALF * block, HALF * (block + 10))
        residual = [(can[n][0] - donor[n].real, can[n][1] - donor[n].imag) for n in span]
        print("  %3d-%-3d %7.1f %11.1f   %04x" % (
            block, block + 9,
            power_db([can[n] for n in span], case["donor_power"]),
            power_db(residual, case["donor_power"]),
            result["peak"][block + 9]))


def report_monitor(case, result):
    coefficients = result["model"].coefficients
    scale = float(1 << 21)
    bins = tm.bin_response(coefficients)
    bound = tm.response_bound(coefficients)
    path = tm.path_response(coefficients)
    first = next((block for block, alarm in enumerate(result["alarm"]) if alarm), None)
    print("  bin-only response max %.3f, path response max %.3f, S max %.3f (gains)" % (
        max(bins) / scale, max(path) / scale, max(bound) / scale))
    print("  PEAK %04x against MARGIN %04x, alarm from block %s" % (
        result["peak"][-1], case["settings"]["margin"], first))


def report_coverage(result):
    statistics = result["model"].statistics
    for stage, counts in enumerate(statistics.shifts):
        print("  pass %d shifts %s" % (stage, " ".join("%d:%d" % (s, c) for s, c in enumerate(counts))))
    print("  " + ", ".join("%s %d" % item for item in statistics.counts.items()))


def coverage_holes(result):
    shifts = result["model"].statistics.shifts
    holes = [(0, 4)] if not shifts[0][4] else []
    for stage in range(3):
        for shift in range(4):
            if not shifts[stage][shift]:
                holes.append((stage, shift))
    return holes


def main():
    parser = argparse.ArgumentParser(description="Write the top-level test cases.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--only", nargs="*", default=None, choices=list(CASES))
    parser.add_argument("--lanes", type=int, default=tm.BUILD_LANES, choices=(1, 2))
    arguments = parser.parse_args()
    print("model runs LANES = %d" % arguments.lanes)
    total = 0
    failed = False
    for name in arguments.only or list(CASES):
        case = CASES[name](arguments.lanes)
        settings = case["settings"]
        result = tm.run(case["rx"], case["ref"], settings["mu"], settings["nmin"],
                        settings["margin"], settings["alarm_hold"], arguments.lanes)
        folder = Path(arguments.out) / name
        write_case(folder, case, result)
        size = sum(path.stat().st_size for path in folder.glob("*.hex"))
        total += size
        print("%s: %d samples, %d blocks, MU %d, NMIN %d, MARGIN %04x, ALARM_HOLD %d, %d bytes" % (
            name, len(case["rx"]), len(result["peak"]), settings["mu"], settings["nmin"],
            settings["margin"], settings["alarm_hold"], size))
        if "donor" in case:
            report_convergence(case, result)
        if case.get("monitor"):
            report_monitor(case, result)
        report_coverage(result)
        if case.get("coverage"):
            holes = coverage_holes(result)
            if holes or not result["model"].statistics.counts["can_saturated"]:
                print("  missing: shifts %s" % holes)
                failed = True
    print("total %d bytes" % total)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
