#!/usr/bin/env python3
# =============================================================================
# make_vectors.py: reduce_invert unit test vectors from the model
# =============================================================================

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import precoder_model as model  # noqa: E402

ANTENNAS = model.ANTENNAS
USERS = model.USERS
GROUPS = model.GROUPS

# Energy pattern of each update. A "single" or "zero" update leaves the next
# one without a pair, so it sends no Gram beats.
UPDATE_PATTERNS = ["random", "ties", "wide", "single", "random", "equal",
                   "random", "sparse", "zero", "random", "wide"]
RESTARTED_UPDATE = 6
ABANDONED_GROUPS = 5

GROUP_CASES = [
    ("random", 30), ("wide", 8), ("tiny", 6), ("full_scale", 4),
    ("zero_b", 3), ("zero_a", 3), ("zero_both", 2), ("collinear", 5),
    ("near_singular", 14), ("equal", 3), ("one_antenna", 3), ("same_antennas", 3),
    ("beyond", 1),
]


# -----------------------------------------------------------------------------
# Channels of the pair for one group
# -----------------------------------------------------------------------------

def complex_sat(value):
    return (model.sat(int(round(value[0])), 16), model.sat(int(round(value[1])), 16))


def gaussian_channels(generator, level):
    return [complex_sat((generator.gauss(0, level), generator.gauss(0, level)))
            for _ in range(ANTENNAS)]


def group_channels(generator, case):
    level_a = 32767 * 10 ** generator.uniform(-2.5, -0.3)
    level_b = 32767 * 10 ** generator.uniform(-2.5, -0.3)
    zero = [(0, 0)] * ANTENNAS
    if case == "random":
        return gaussian_channels(generator, level_a), gaussian_channels(generator, level_b)
    if case == "wide":
        strong = [(generator.choice([-32768, 32767]), generator.randrange(-32768, 32768))
                  for _ in range(ANTENNAS)]
        weak = [(generator.randint(-3, 3), generator.randint(-3, 3)) for _ in range(ANTENNAS)]
        return (strong, weak) if generator.random() < 0.5 else (weak, strong)
    if case == "tiny":
        return ([(generator.randint(-2, 2), generator.randint(-2, 2)) for _ in range(ANTENNAS)],
                [(generator.randint(-2, 2), generator.randint(-2, 2)) for _ in range(ANTENNAS)])
    if case == "full_scale":
        corner = [(generator.choice([-32768, 32767]), generator.choice([-32768, 32767]))
                  for _ in range(ANTENNAS)]
        if generator.random() < 0.5:
            return corner, list(corner)
        return corner, [(generator.choice([-32768, 32767]), generator.choice([-32768, 32767]))
                        for _ in range(ANTENNAS)]
    if case == "zero_b":
        return gaussian_channels(generator, level_a), zero
    if case == "zero_a":
        return zero, gaussian_channels(generator, level_b)
    if case == "zero_both":
        return zero, list(zero)
    if case == "collinear":
        h_a = gaussian_channels(generator, level_a / 2)
        turns = generator.choice([(0, 1), (-1, 0), (1, 1), (2, -1)])
        h_b = [complex_sat(model.times(h, turns)) for h in h_a]
        return h_a, h_b
    if case == "near_singular":
        # Noise from 1e-3 to 0.5 of the signal puts det / (A D) on both
        # sides of 1/64.
        h_a = gaussian_channels(generator, level_a)
        ratio = (generator.uniform(-1, 1), generator.uniform(-1, 1))
        noise = 10 ** generator.uniform(-3, -0.3)
        h_b = [complex_sat((ratio[0] * h[0] - ratio[1] * h[1] + generator.gauss(0, noise * level_a),
                            ratio[0] * h[1] + ratio[1] * h[0] + generator.gauss(0, noise * level_a)))
               for h in h_a]
        return h_a, h_b
    if case == "equal":
        h = complex_sat((generator.gauss(0, level_a), generator.gauss(0, level_a)))
        return [h] * ANTENNAS, [h] * ANTENNAS
    if case == "one_antenna":
        h_a = list(zero)
        h_b = list(zero)
        antenna = generator.randrange(ANTENNAS)
        h_a[antenna] = complex_sat((generator.gauss(0, level_a), generator.gauss(0, level_a)))
        h_b[antenna] = complex_sat((generator.gauss(0, level_b), generator.gauss(0, level_b)))
        return h_a, h_b
    if case == "same_antennas":
        h_a = complex_sat((generator.gauss(0, level_a), generator.gauss(0, level_a)))
        h_b = complex_sat((generator.gauss(0, level_b), generator.gauss(0, level_b)))
        return [h_a] * ANTENNAS, [h_b] * ANTENNAS
    raise ValueError(case)


# Partials with |B| just above max(A, D), which the floors of real partials
# allow by a few units. Bn then leaves 17 bits and the group must fall back.
def beyond_partials(generator):
    scale = generator.choice([0, 2, 14])
    peak = (1 << (18 + scale)) - 1 - generator.randrange(0, 3)
    excess = generator.randrange(1, 8) << scale
    b_real, b_imag = generator.choice([(peak + excess, 0), (-peak - excess, 0),
                                       (0, peak + excess), (0, -peak - excess)])
    partials = [(0, 0, 0, 0)] * ANTENNAS
    share = peak // ANTENNAS
    for antenna in range(ANTENNAS):
        last = antenna == ANTENNAS - 1
        a_field = peak - share * (ANTENNAS - 1) if last else share
        partials[antenna] = (a_field, a_field,
                             b_real - (b_real // ANTENNAS) * (ANTENNAS - 1) if last else b_real // ANTENNAS,
                             b_imag - (b_imag // ANTENNAS) * (ANTENNAS - 1) if last else b_imag // ANTENNAS)
    return partials


# -----------------------------------------------------------------------------
# Energy partials of one update
# -----------------------------------------------------------------------------

def energy_partials(generator, pattern):
    top = (1 << 32) - 1
    partials = [[0] * USERS for _ in range(ANTENNAS)]
    for user in range(USERS):
        scale = generator.randrange(0, 31)
        for antenna in range(ANTENNAS):
            if pattern == "random":
                value = generator.randrange(0, 1 << 31) >> scale
            elif pattern == "wide":
                value = generator.randrange(0, 1 << 32) >> generator.randrange(0, 33)
            elif pattern == "ties":
                value = [1000, 1000, 5 << 20, 5 << 20][user % 4] + antenna
            elif pattern == "single":
                value = generator.randrange(1, 1 << 30) if user == 11 else 0
            elif pattern == "equal":
                value = top
            elif pattern == "sparse":
                value = generator.randrange(0, 1 << 31) if user in (2, 9, 14) else 0
            elif pattern == "zero":
                value = 0
            else:
                raise ValueError(pattern)
            partials[antenna][user] = min(top, value)
    return partials


# -----------------------------------------------------------------------------
# Beat words
# -----------------------------------------------------------------------------

def mask(value, bits):
    return value & ((1 << bits) - 1)


def gram_words(partial):
    a_field, d_field, b_real, b_imag = partial
    first = mask(a_field, 32) | (mask(d_field, 32) << 32)
    second = mask(b_real, 32) | (mask(b_imag, 32) << 32)
    return first, second


def column_word(kind, column):
    c1, c2, t = column
    return ((kind << 62) | (t << 48) | (mask(c2[1], 16) << 32)
            | (mask(c2[0], 16) << 16) | mask(c1, 16))


def pair_bits(pair):
    return (int(pair[2]) << 8) | (pair[1] << 4) | pair[0]


def nu_bits(nu):
    if nu is None:
        return 1 << 21
    u, exponent = nu
    return (mask(exponent, 5) << 16) | u


def hex_line(value, bits):
    return f"{value:0{(bits + 3) // 4}x}"


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected coefficient beat")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    gram_lines = []
    energy_lines = []
    inv_lines = []
    update_lines = []
    result_lines = []
    case_counts = {}
    fallbacks = 0
    groups_total = 0

    next_pair = (0, 0, False)
    names = [name for name, _ in GROUP_CASES]
    weights = [weight for _, weight in GROUP_CASES]

    for update, pattern in enumerate(UPDATE_PATTERNS):
        pair = next_pair
        abandoned = ABANDONED_GROUPS if (update == RESTARTED_UPDATE and pair[2]) else 0
        groups = GROUPS if pair[2] else 0
        for group in range(abandoned + groups):
            case = generator.choices(names, weights)[0]
            case_counts[case] = case_counts.get(case, 0) + 1
            if case == "beyond":
                partials = beyond_partials(generator)
            else:
                h_a, h_b = group_channels(generator, case)
                partials = [model.gram_partial(h_a[m], h_b[m]) for m in range(ANTENNAS)]
            for partial in partials:
                gram_lines.extend(gram_words(partial))
            col_a, col_b, fallback = model.reduce_invert(partials)
            fallbacks += int(fallback)
            groups_total += 1
            inv_lines.append(column_word(1, col_a))
            inv_lines.append(column_word(2, col_b))

        partials = energy_partials(generator, pattern)
        for beat in range(8):
            for antenna in range(ANTENNAS):
                energy_lines.append(mask(partials[antenna][2 * beat], 32)
                                    | (mask(partials[antenna][2 * beat + 1], 32) << 32))
        energies = [sum(partials[m][k] for m in range(ANTENNAS)) for k in range(USERS)]
        next_pair = model.choose_pair(energies)
        nus = [model.nu_of(energy) for energy in energies]
        inv_lines.append(0)
        inv_lines.append((3 << 62) | pair_bits(next_pair))

        update_lines.append((abandoned << 24) | (groups << 16) | (2 * groups + 2 + 2 * abandoned))
        result = 0
        for user in range(USERS):
            result |= energies[user] << (35 * user)
            result |= nu_bits(nus[user]) << (560 + 22 * user)
        result |= pair_bits(next_pair) << 912
        result |= pair_bits(pair) << 921
        result_lines.append(result)

    if arguments.corrupt:
        inv_lines[3] ^= 1 << 20

    table_lines = []
    for index in range(64, 256):
        seed = model.rsqrt_entry(index)
        cube = seed ** 3
        offset = mask(seed * ((1 << 46) - (256 * index + 128) * seed * seed), 48)
        table_lines.append((offset << 64) | (cube << 16) | seed)

    files = {
        "gram.hex": (gram_lines, 64),
        "energy.hex": (energy_lines, 64),
        "inv.hex": (inv_lines, 64),
        "update.hex": (update_lines, 32),
        "result.hex": (result_lines, 1024),
        "table.hex": (table_lines, 112),
        "config.hex": ([len(UPDATE_PATTERNS), len(inv_lines), len(gram_lines)], 32),
    }
    for name, (lines, bits) in files.items():
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write("".join(hex_line(line, bits) + "\n" for line in lines))

    print(f"updates {len(UPDATE_PATTERNS)}, groups {groups_total}, fall-back {fallbacks}, "
          f"coefficient beats {2 * groups_total}, inv beats {len(inv_lines)}")
    print("group cases: " + ", ".join(f"{name} {count}" for name, count in sorted(case_counts.items())))
    if arguments.corrupt:
        print("expected beat 3 corrupted")


if __name__ == "__main__":
    main()
