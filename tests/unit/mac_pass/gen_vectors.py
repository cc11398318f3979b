#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py - reference vectors for the MAC pass
# ============================================================================
import argparse
import os
import random

POINTS = 64
PARTITIONS = 4
SLOTS = 8
BANKS = 4
BANK_WORDS = 256

AREA_E = 2
AREA_C = 1
AREA_P = 3
AREA_Y = (4, 5)
AREA_WC = (6, 7)
ROT_E = 0
ROT_C = 1
ROT_P = 2
ROT_Y = 0
ROT_WC = 1

MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------
def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -(1 << 15), (1 << 15) - 1)


def sat24(value):
    return clamp(value, -(1 << 23), (1 << 23) - 1)


def sat25(value):
    return clamp(value, -(1 << 24), (1 << 24) - 1)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def pack_pair(real, imag, width):
    mask = (1 << width) - 1
    return ((real & mask) << width) | (imag & mask)


def unpack_pair(word, width):
    return signed(word >> width, width), signed(word, width)


# ----------------------------------------------------------------------------
# Memory mapping
# ----------------------------------------------------------------------------
def digitrev4(position):
    return ((position & 3) << 4) | (position & 12) | (position >> 4)


def digitsum4(position):
    return ((position & 3) + ((position >> 2) & 3) + (position >> 4)) & 3


def wb_location(area, position, rotation):
    bank = (digitsum4(position) + rotation) % 4
    word = 16 * area + position // 4
    return bank, word


def hb_location(slot, position):
    unit = (slot + position) % 4
    word = 32 * slot + 2 * (position // 4) + unit % 2
    return unit, word


# ----------------------------------------------------------------------------
# Arithmetic of one pass
# ----------------------------------------------------------------------------
def magnitude(real, imag):
    high = max(abs(real), abs(imag))
    low = min(abs(real), abs(imag))
    return high + (low >> 1)


def floor_log2(value):
    return max(value, 1).bit_length() - 1


def run_pass(history, coefficients, power, error, correction, setting):
    """history[slot][bin], coefficients[p][bin], power[bin], error[bin] and
    correction[bin] hold values by bin. Returns the pass results and the new
    coefficients and power."""
    slot_k = setting["slot_k"]
    exponents = setting["slot_exponent"]
    new_coefficients = [list(row) for row in coefficients]
    new_power = list(power)
    y16 = []
    w16 = []
    peak = 0
    tally = {"y saturated": 0, "w saturated": 0, "w changed": 0, "left shifts": 0,
             "right shifts": 0, "shifts past 34": 0, "peak saturated": 0}
    for f in range(POINTS):
        # Filter
        sum_r = 0
        sum_q = 0
        for p in range(PARTITIONS):
            slot = (slot_k - p) % SLOTS
            x_r, x_q = history[slot][f]
            w_r, w_q = coefficients[p][f]
            product_r = x_r * w_r - x_q * w_q
            product_q = x_r * w_q + x_q * w_r
            shift = 22 - exponents[slot]
            sum_r += product_r >> shift
            sum_q += product_q >> shift
        y16.append((sat16((sum_r + 8) >> 4), sat16((sum_q + 8) >> 4)))
        if y16[-1] != ((sum_r + 8) >> 4, (sum_q + 8) >> 4):
            tally["y saturated"] += 1

        # Step normalizer
        x_r, x_q = history[slot_k][f]
        power_now = x_r * x_r + x_q * x_q
        scale = 2 * exponents[slot_k] - 16
        if scale >= 0:
            target = power_now << scale
        else:
            target = power_now >> -scale
        target = min(MASK32, target)
        old = power[f]
        new_power[f] = min(MASK32, old - (old >> 3) + (target >> 3))
        step = max(floor_log2(old), setting["nmin"])

        # Update
        e_r, e_q = error[f]
        c_r, c_q = correction[f]
        total = 0
        for p in range(PARTITIONS):
            w_r, w_q = coefficients[p][f]
            if setting["update_enable"]:
                slot = (slot_k - 3 - p) % SLOTS
                g_r_in, g_q_in = history[slot][f]
                grad_r = g_r_in * e_r + g_q_in * e_q
                grad_q = g_r_in * e_q - g_q_in * e_r
                shift = (exponents[slot] + setting["error_exponent"] + 5
                         - setting["mu"] - step)
                if shift < -34:
                    tally["shifts past 34"] += 1
                elif shift < 0:
                    tally["right shifts"] += 1
                else:
                    tally["left shifts"] += 1
                if shift < 0:
                    delta_r = round_shift(grad_r, min(-shift, 34))
                    delta_q = round_shift(grad_q, min(-shift, 34))
                else:
                    delta_r = grad_r << min(shift, 8)
                    delta_q = grad_q << min(shift, 8)
                corr_r = 0
                corr_q = 0
                if setting["correction_valid"] and p == setting["correction_partition"]:
                    lift = setting["correction_exponent"] + 2
                    corr_r = sat25(c_r << lift)
                    corr_q = sat25(c_q << lift)
                sum_w = (w_r + delta_r - corr_r, w_q + delta_q - corr_q)
                w_r = sat24(sum_w[0])
                w_q = sat24(sum_w[1])
                if (w_r, w_q) != sum_w:
                    tally["w saturated"] += 1
                if (w_r, w_q) != coefficients[p][f]:
                    tally["w changed"] += 1
            new_coefficients[p][f] = (w_r, w_q)
            total += magnitude(w_r, w_q)
        peak = max(peak, min(MASK16, total >> 8))
        if total >> 8 > MASK16:
            tally["peak saturated"] += 1
        w_c = new_coefficients[setting["constrain_partition"]][f]
        w16.append((sat16(round_shift(w_c[0], 8)), sat16(round_shift(w_c[1], 8))))

    y_max = max(max(abs(r), abs(q)) for r, q in y16)
    wc_max = 0
    if setting["update_enable"]:
        wc_max = max(max(abs(r), abs(q)) for r, q in w16)
    result = {"y16": y16, "w16": w16, "y_max": y_max, "wc_max": wc_max, "peak": peak,
              "tally": tally}
    return result, new_coefficients, new_power


# ----------------------------------------------------------------------------
# Random stimulus
# ----------------------------------------------------------------------------
def random_signed(rng, width):
    top = (1 << (width - 1)) - 1
    pick = rng.random()
    if pick < 0.15:
        return rng.choice([-top - 1, top, -top, 0, -1, 1])
    if pick < 0.6:
        return rng.randint(-top - 1, top)
    span = 1 << rng.randint(0, width - 2)
    return rng.randint(-span, span - 1)


def random_coefficients(rng, gentle):
    """Fresh coefficients: small ones without extremes for gentle passes,
    else one of three scales with a few at full scale."""
    scale = rng.randint(10, 17) if gentle else rng.choice([23, 20, 16])
    extremes = 0.0 if gentle else 0.05
    rows = []
    for _ in range(PARTITIONS):
        row = []
        for _ in range(POINTS):
            pair = []
            for _ in range(2):
                if rng.random() < extremes:
                    pair.append(rng.choice([-(1 << 23), (1 << 23) - 1]))
                else:
                    pair.append(rng.randint(-(1 << scale), (1 << scale) - 1))
            row.append(tuple(pair))
        rows.append(row)
    return rows


def random_power(rng):
    pick = rng.random()
    if pick < 0.1:
        return 0
    if pick < 0.2:
        return MASK32
    if pick < 0.6:
        return rng.randint(0, MASK32)
    return rng.randint(0, (1 << rng.randint(1, 32)) - 1)


def random_pairs(rng, count, width):
    return [(random_signed(rng, width), random_signed(rng, width)) for _ in range(count)]


def random_setting(rng, lanes, index):
    gentle = index % 3 == 1
    setting = {
        "slot_k": rng.randint(0, 7),
        "slot_exponent": [rng.randint(0, 15) for _ in range(SLOTS)],
        "error_exponent": rng.randint(0, 15),
        "constrain_partition": rng.randint(0, 3),
        "correction_valid": rng.randint(0, 1),
        "correction_partition": rng.randint(0, 3),
        "correction_exponent": rng.randint(0, 31),
        "area_select": rng.randint(0, 1),
        "update_enable": 1,
        "mu": rng.randint(0, 15),
        "nmin": rng.randint(0, 31),
    }
    if gentle:
        setting["slot_exponent"] = [rng.randint(0, 6) for _ in range(SLOTS)]
        setting["error_exponent"] = rng.randint(0, 4)
        setting["mu"] = rng.randint(10, 15)
        setting["nmin"] = rng.randint(22, 31)
        setting["correction_exponent"] = rng.randint(0, 4)
    if lanes == 1:
        # two filter-only passes, then two update passes
        setting["update_enable"] = (index // 2) % 2
    elif index % 5 == 4:
        setting["update_enable"] = 0
    return setting


def pack_setting(setting):
    exponents = 0
    for slot in range(SLOTS):
        exponents |= setting["slot_exponent"][slot] << (4 * slot)
    fields = [
        (setting["slot_k"], 3),
        (exponents, 32),
        (setting["error_exponent"], 4),
        (setting["constrain_partition"], 2),
        (setting["correction_valid"], 1),
        (setting["correction_partition"], 2),
        (setting["correction_exponent"], 5),
        (setting["area_select"], 1),
        (setting["update_enable"], 1),
        (setting["mu"], 4),
        (setting["nmin"], 5),
    ]
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


# ----------------------------------------------------------------------------
# Images
# ----------------------------------------------------------------------------
def history_writes(history):
    """Writes of the history in the order of the transform's last pass, four
    consecutive positions of one slot a cycle. history[slot][bin]."""
    lines = []
    for slot in range(SLOTS):
        for group in range(POINTS // 4):
            words = 0
            data = 0
            for offset in range(4):
                position = 4 * group + offset
                unit, word = hb_location(slot, position)
                value = history[slot][digitrev4(position)]
                words |= word << (8 * unit)
                data |= pack_pair(value[0], value[1], 16) << (32 * unit)
            lines.append((words << 128) | data)
    return lines


def place_frames(image, rng, error, correction, power):
    for bank in range(BANKS):
        for word in range(BANK_WORDS):
            image[bank][word] = rng.randint(0, MASK32)
    for f in range(POINTS):
        bank, word = wb_location(AREA_E, digitrev4(f), ROT_E)
        image[bank][word] = pack_pair(error[f][0], error[f][1], 16)
        bank, word = wb_location(AREA_C, digitrev4(f), ROT_C)
        image[bank][word] = pack_pair(correction[f][0], correction[f][1], 16)
        bank, word = wb_location(AREA_P, f, ROT_P)
        image[bank][word] = power[f]


def place_results(image, mask, result, power, setting):
    for f in range(POINTS):
        bank, word = wb_location(AREA_Y[setting["area_select"]], f, ROT_Y)
        image[bank][word] = pack_pair(result["y16"][f][0], result["y16"][f][1], 16)
        mask[bank][word] = 1
        if setting["update_enable"]:
            bank, word = wb_location(AREA_WC[setting["area_select"]], f, ROT_WC)
            image[bank][word] = pack_pair(result["w16"][f][0], result["w16"][f][1], 16)
            mask[bank][word] = 1
        bank, word = wb_location(AREA_P, f, ROT_P)
        image[bank][word] = power[f]
        mask[bank][word] = 1


def coefficient_words(coefficients):
    return [pack_pair(coefficients[p][f][0], coefficients[p][f][1], 24)
            for p in range(PARTITIONS) for f in range(POINTS)]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="MAC pass reference vectors")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--passes", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    coefficients = random_coefficients(rng, False)
    power = [random_power(rng) for _ in range(POINTS)]

    settings = []
    coefficients_before = []
    history_lines = []
    before = []
    after = []
    masks = []
    coefficients_after = []
    results = []
    for index in range(args.passes):
        setting = random_setting(rng, args.lanes, index)
        if index % 3 != 0:
            coefficients = random_coefficients(rng, index % 3 == 1)
        coefficients_before.extend(coefficient_words(coefficients))
        history = [random_pairs(rng, POINTS, 16) for _ in range(SLOTS)]
        error = random_pairs(rng, POINTS, 16)
        correction = random_pairs(rng, POINTS, 16)

        image = [[0] * BANK_WORDS for _ in range(BANKS)]
        place_frames(image, rng, error, correction, power)
        result, coefficients, power = run_pass(history, coefficients, power,
                                               error, correction, setting)
        expected = [list(row) for row in image]
        mask = [[0] * BANK_WORDS for _ in range(BANKS)]
        place_results(expected, mask, result, power, setting)

        settings.append(pack_setting(setting))
        history_lines.extend(history_writes(history))
        before.extend(value for row in image for value in row)
        after.extend(value for row in expected for value in row)
        masks.extend(value for row in mask for value in row)
        coefficients_after.extend(coefficient_words(coefficients))
        results.append((result["y_max"] << 32) | (result["wc_max"] << 16) | result["peak"])
        counts = ", ".join(f"{name} {value}" for name, value in result["tally"].items())
        print(f"vectors pass {index}: peak {result['peak']}, y_max {result['y_max']}, {counts}")

    write_hex(os.path.join(args.out, "settings.hex"), settings, 16)
    write_hex(os.path.join(args.out, "history.hex"), history_lines, 40)
    write_hex(os.path.join(args.out, "coef_before.hex"), coefficients_before, 16)
    write_hex(os.path.join(args.out, "coef_after.hex"), coefficients_after, 16)
    write_hex(os.path.join(args.out, "banks_before.hex"), before, 8)
    write_hex(os.path.join(args.out, "banks_after.hex"), after, 8)
    write_hex(os.path.join(args.out, "banks_mask.hex"), masks, 1)
    write_hex(os.path.join(args.out, "results.hex"), results, 12)


if __name__ == "__main__":
    main()
