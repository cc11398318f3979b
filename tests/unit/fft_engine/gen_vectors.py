#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py - transform engine reference vectors
# ============================================================================
"""Expected results of the transform engine, bit for bit."""

import argparse
import math
import os
import random
import sys

POINTS        = 64
BANK_WORDS    = 256
HISTORY_WORDS = 256
JOB_WORDS     = 16
STEPS         = 2


# ----------------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------------

def digitrev4(position):
    return ((position & 3) << 4) | (position & 12) | (position >> 4)


def digitsum4(position):
    return ((position & 3) + ((position >> 2) & 3) + (position >> 4)) & 3


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def block_shift(maximum):
    shift = 0
    while maximum >= (1 << (12 + shift)):
        shift += 1
    return shift


def magnitude(value):
    return max(abs(value[0]), abs(value[1]))


def twiddle(index):
    angle = 2.0 * math.pi * index / POINTS
    return (math.floor(16384.0 * math.cos(angle) + 0.5),
            math.floor(-16384.0 * math.sin(angle) + 0.5))


def twiddle_product(value, factor):
    real = value[0] * factor[0] - value[1] * factor[1]
    imag = value[0] * factor[1] + value[1] * factor[0]
    return ((real + 8192) >> 14, (imag + 8192) >> 14)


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


# ----------------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------------

def transform(frame, input_max, inverse):
    """Run the three passes on a frame of logical positions.

    The frame is given after zeroing and the first-pass I/Q exchange. The
    result lists the frame after each pass, the last one after its I/Q
    exchange.
    """
    frame = list(frame)
    passes = []
    exponent = 0
    for stage in range(3):
        group = POINTS >> (2 * stage)
        quarter = group // 4
        if stage == 0:
            maximum = input_max
        else:
            maximum = max(magnitude(value) for value in frame)
        shift = block_shift(maximum)
        exponent += shift
        scaled = [(round_shift(v[0], shift), round_shift(v[1], shift)) for v in frame]
        result = [None] * POINTS
        for base in range(0, POINTS, group):
            for j in range(quarter):
                positions = [base + j + k * quarter for k in range(4)]
                a, b, c, d = (scaled[p] for p in positions)
                t0 = (a[0] + c[0], a[1] + c[1])
                t1 = (a[0] - c[0], a[1] - c[1])
                t2 = (b[0] + d[0], b[1] + d[1])
                t3 = (b[0] - d[0], b[1] - d[1])
                outputs = [
                    (t0[0] + t2[0], t0[1] + t2[1]),
                    (t1[0] + t3[1], t1[1] - t3[0]),
                    (t0[0] - t2[0], t0[1] - t2[1]),
                    (t1[0] - t3[1], t1[1] + t3[0]),
                ]
                for k in range(4):
                    index = (k * j * POINTS // group) % POINTS
                    value = twiddle_product(outputs[k], twiddle(index))
                    assert -32768 <= value[0] <= 32767 and -32768 <= value[1] <= 32767
                    result[positions[k]] = value
        frame = result
        passes.append(list(frame))
    if inverse:
        passes[-1] = [swap(v) for v in passes[-1]]
    return passes, exponent


def check_transform():
    """Compare the fixed-point transform with a floating-point DFT."""
    rng = random.Random(7)
    for inverse in (False, True):
        frame = [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(POINTS)]
        data = [swap(v) for v in frame] if inverse else frame
        passes, exponent = transform(data, max(magnitude(v) for v in data), inverse)
        for f in range(POINTS):
            sign = 1.0 if inverse else -1.0
            real = 0.0
            imag = 0.0
            for n in range(POINTS):
                angle = sign * 2.0 * math.pi * f * n / POINTS
                real += frame[n][0] * math.cos(angle) - frame[n][1] * math.sin(angle)
                imag += frame[n][0] * math.sin(angle) + frame[n][1] * math.cos(angle)
            got = passes[-1][digitrev4(f)]
            scale = float(1 << exponent)
            error = max(abs(got[0] * scale - real), abs(got[1] * scale - imag))
            if error > 64.0 * scale:
                raise SystemExit("reference transform disagrees with the DFT at bin %d" % f)


# ----------------------------------------------------------------------------
# Memory layout
# ----------------------------------------------------------------------------

def source_location(job, position):
    stored = digitrev4(position) if job["digitrev_in"] else position
    base = job["src_base_lo"] if stored < 32 else job["src_base_hi"]
    bank = (digitsum4(stored) + job["src_rot"]) & 3
    return bank, (base + (stored % 32) // 4) & 0xFF


def destination_location(job, position):
    bank = (digitsum4(position) + job["dst_rot"]) & 3
    return bank, (job["dst_base"] + position // 4) & 0xFF


def history_location(slot, position):
    unit = (slot + position) & 3
    return unit // 2, (slot << 5) | ((position >> 2) << 1) | (unit & 1)


def source_words(job):
    return {source_location(job, n) for n in range(POINTS)}


def destination_words(job):
    return {destination_location(job, n) for n in range(POINTS)}


def run_job(job, banks, history):
    """Apply one transform to the memories and return its results."""
    frame = []
    for n in range(POINTS):
        bank, word = source_location(job, n)
        value = from_word(banks[bank][word])
        if job["inverse"]:
            value = swap(value)
        if job["zero_low"] and n < 32:
            value = (0, 0)
        frame.append(value)
    input_max = max(magnitude(v) for v in frame)
    passes, exponent = transform(frame, input_max, job["inverse"])
    for stage, result in enumerate(passes):
        for n in range(POINTS):
            if stage == 2 and job["to_history"]:
                macro, word = history_location(job["history_slot"], n)
                history[macro][word] = to_word(result[n])
            else:
                bank, word = destination_location(job, n)
                banks[bank][word] = to_word(result[n])
    final = passes[-1]
    max_all = max(magnitude(v) for v in final)
    max_high = max(magnitude(final[q]) for q in range(POINTS) if digitrev4(q) >= 32)
    return input_max, exponent, max_all, max_high


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def random_value(rng, style):
    if style == "full":
        return rng.choice([-32768, 32767, rng.randint(-32768, 32767)])
    if style == "negative":
        return -32768
    if style == "small":
        return rng.randint(-4095, 4095)
    if style == "zero":
        return 0
    if style == "tiny":
        return rng.randint(-3, 3)
    if style == "edge":
        return rng.choice([4095, 4096, -4096, -4097, 8191, 8192, -8192, 16383, 16384, -16385])
    return rng.randint(-32768, 32767)


def fill_source(rng, job, banks, style):
    for n in range(POINTS):
        bank, word = source_location(job, n)
        if style == "impulse":
            value = (32767, -32768) if n == 5 else (0, 0)
        else:
            value = (random_value(rng, style), random_value(rng, style))
        banks[bank][word] = to_word(value)


def make_job(rng, kind, area=None):
    job = {
        "inverse": 0, "digitrev_in": 0, "zero_low": 0,
        "src_base_lo": 0, "src_base_hi": 8, "src_rot": 0,
        "dst_base": 0, "dst_rot": 0, "to_history": 0, "history_slot": 0,
    }
    if kind == "reference":
        block = rng.randint(0, 2)
        job["src_base_lo"] = 128 + 8 * ((block + 2) % 3)
        job["src_base_hi"] = 128 + 8 * block
        job["src_rot"] = 2 * rng.randint(0, 1)
        job["dst_base"] = 0
        job["to_history"] = 1
        job["history_slot"] = rng.randint(0, 7)
    elif kind == "correction":
        job["digitrev_in"] = 1
        job["zero_low"] = 1
        if area is None:
            area = rng.choice([96, 112])
        job["src_base_lo"] = area
        job["src_base_hi"] = area + 8
        job["src_rot"] = 1
        job["dst_base"] = 16
        job["dst_rot"] = 1
    elif kind == "estimate":
        area = rng.choice([64, 80])
        job["inverse"] = 1
        job["src_base_lo"] = area
        job["src_base_hi"] = area + 8
        job["dst_base"] = area
    elif kind == "constraint":
        area = rng.choice([96, 112])
        job["inverse"] = 1
        job["src_base_lo"] = area
        job["src_base_hi"] = area + 8
        job["src_rot"] = 1
        job["dst_base"] = area
        job["dst_rot"] = 1
    elif kind == "error":
        job["zero_low"] = 1
        job["src_base_lo"] = rng.randint(0, 255)
        job["src_base_hi"] = 152 + 8 * rng.randint(0, 1)
        job["dst_base"] = 32
    elif kind == "random":
        job["inverse"] = rng.randint(0, 1)
        job["digitrev_in"] = rng.randint(0, 1)
        job["zero_low"] = rng.randint(0, 1)
        job["src_base_lo"] = rng.randint(0, 255)
        job["src_base_hi"] = rng.randint(0, 255)
        job["src_rot"] = rng.randint(0, 3)
        job["dst_base"] = rng.randint(0, 255)
        job["dst_rot"] = rng.randint(0, 3)
        job["to_history"] = rng.randint(0, 1)
        job["history_slot"] = rng.randint(0, 7)
    else:
        raise ValueError(kind)
    return job


def jobs_fit(jobs):
    """Reject layouts whose result would depend on the order of accesses."""
    reads = [source_words(job) for job in jobs]
    writes = [destination_words(job) for job in jobs]
    for t, job in enumerate(jobs):
        if len(reads[t]) != POINTS:
            return False
        in_place = (not job["digitrev_in"] and job["src_rot"] == job["dst_rot"]
                    and job["src_base_lo"] == job["dst_base"]
                    and job["src_base_hi"] == ((job["dst_base"] + 8) & 0xFF))
        if reads[t] & writes[t] and not in_place:
            return False
        if len({w for _, w in writes[t]}) != 16:
            return False
    if len(jobs) == 2:
        if writes[0] & writes[1] or writes[0] & reads[1] or writes[1] & reads[0]:
            return False
        if jobs[0]["to_history"] and jobs[1]["to_history"]:
            if jobs[0]["history_slot"] == jobs[1]["history_slot"]:
                return False
    return True


def build_cases(rng, count):
    """Each case is a list of steps run back to back, each of one or two
    transforms. A correction that follows a constraint reads its output."""
    plans = [
        ([["reference"]], "full"),
        ([["estimate"]], "full"),
        ([["error"]], "full"),
        ([["constraint"]], "negative"),
        ([["reference", "correction"]], "full"),
        ([["estimate", "constraint"]], "full"),
        ([["correction"]], "full"),
        ([["estimate"]], "zero"),
        ([["reference"]], "impulse"),
        ([["constraint"]], "small"),
        ([["reference", "correction"]], "tiny"),
        ([["estimate", "constraint"]], "edge"),
        ([["error"]], "small"),
        ([["random", "random"]], "full"),
        ([["random"]], "edge"),
        ([["constraint"], ["correction"]], "full"),
        ([["estimate", "constraint"], ["reference", "correction"]], "full"),
        ([["estimate", "constraint"], ["error"]], "edge"),
        ([["random"], ["random", "random"]], "random"),
        ([["random", "random"], ["random"]], "full"),
    ]
    while len(plans) < count:
        steps = [["random"] * rng.randint(1, 2) for _ in range(rng.randint(1, 2))]
        plans.append((steps, rng.choice(["full", "random", "small", "edge", "tiny"])))
    return plans[:count]


def make_steps(rng, steps):
    """Draw descriptors until the accesses of every step are independent."""
    while True:
        jobs = []
        linked = []
        for number, kinds in enumerate(steps):
            area = None
            if number > 0:
                for job in jobs[-1]:
                    if job["inverse"] and job["src_rot"] == 1 and job["dst_base"] in (96, 112):
                        area = job["dst_base"]
            step = [make_job(rng, kind, area) for kind in kinds]
            jobs.append(step)
            linked.append([kind == "correction" and area is not None for kind in kinds])
        if not all(jobs_fit(step) for step in jobs):
            continue
        if len(jobs) == 2:
            earlier = set()
            for job in jobs[0]:
                earlier |= destination_words(job)
                earlier |= source_words(job)
            later = set()
            for job, link in zip(jobs[1], linked[1]):
                later |= destination_words(job)
                if not link:
                    later |= source_words(job)
            if earlier & later:
                continue
            if any(job["to_history"] for job in jobs[0]) and any(job["to_history"] for job in jobs[1]):
                continue
        return jobs, linked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--cases", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    check_transform()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    plans = build_cases(rng, args.cases)

    descriptors = [len(plans)]
    bank_init = []
    bank_expect = []
    history_init = []
    history_expect = []
    summary = []

    for number, (steps, style) in enumerate(plans):
        jobs, linked = make_steps(rng, steps)
        banks = [[rng.getrandbits(32) for _ in range(BANK_WORDS)] for _ in range(4)]
        history = [[rng.getrandbits(32) for _ in range(HISTORY_WORDS)] for _ in range(2)]
        for step, links in zip(jobs, linked):
            for job, link in zip(step, links):
                if not link:
                    fill_source(rng, job, banks, style)
        bank_init.extend(word for bank in banks for word in bank)
        history_init.extend(word for macro in history for word in macro)

        words = []
        notes = []
        previous = None
        for step, links in zip(jobs, linked):
            results = [run_job(job, banks, history) for job in step]
            for result, link in zip(results, links):
                if link:
                    # The correction's first-pass maximum is the high half of the constraint's output
                    assert any(result[0] == r[3] for r in previous), "out_max_high disagrees"

            def field(name, width):
                return sum(job[name] << (width * t) for t, job in enumerate(step))

            words.extend([
                (1 << len(step)) - 1,
                field("inverse", 1),
                field("digitrev_in", 1),
                field("zero_low", 1),
                field("src_base_lo", 8),
                field("src_base_hi", 8),
                field("src_rot", 2),
                field("dst_base", 8),
                field("dst_rot", 2),
                field("to_history", 1),
                field("history_slot", 3),
                sum(r[0] << (16 * t) for t, r in enumerate(results)),
                sum(r[1] << (4 * t) for t, r in enumerate(results)),
                sum(r[2] << (16 * t) for t, r in enumerate(results)),
                sum(r[3] << (16 * t) for t, r in enumerate(results)),
                110 if len(step) == 2 else 75,
            ])
            notes.append("+".join(kind for kind in steps[len(notes)]) + " (" + ",".join(str(r[1]) for r in results) + ")")
            previous = results
        words.extend([0] * (JOB_WORDS * STEPS - len(words)))
        descriptors.extend(words)
        bank_expect.extend(word for bank in banks for word in bank)
        history_expect.extend(word for macro in history for word in macro)
        summary.append("case %2d  %-8s %s" % (number, style, ", then ".join(notes)))

    def write(name, words):
        with open(os.path.join(args.out, name), "w") as handle:
            for word in words:
                handle.write("%08x\n" % word)

    write("descriptors.hex", descriptors)
    write("bank_init.hex", bank_init)
    write("bank_expect.hex", bank_expect)
    write("history_init.hex", history_init)
    write("history_expect.hex", history_expect)
    with open(os.path.join(args.out, "cases.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("%d cases written to %s" % (len(plans), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
