#!/usr/bin/env python3
# =============================================================================
# make_vectors.py: partition unit test vectors from the reference model
# =============================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import precoder_model as model  # noqa: E402

ANTENNA = 3
SEED = 7
LIVE_OFF_TONES = 40

# Users 2 and 7 form the strong pair, users 8 and 9 are 70 and 50 dB down
# and user 13 has no channel, so the gains cover large exponents and a zero nu.
USER_LEVELS = [0.30, 0.25, 0.70, 0.20, 0.15, 0.10, 0.35, 0.60,
               0.0002, 0.003, 0.40, 0.12, 0.08, 0.0, 0.22, 0.18]
COLLINEAR_GROUPS = (5, 40, 77)
SILENT_B_GROUP = 100


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def make_channels(generator):
    channels = []
    for _ in range(model.ANTENNAS):
        antenna = []
        for _ in range(model.GROUPS):
            group = []
            for level in USER_LEVELS:
                spread = level * 32767 / 1.414
                value = (round(generator.gauss(0, spread)), round(generator.gauss(0, spread)))
                group.append(model.csat(value))
            antenna.append(group)
        channels.append(antenna)

    for antenna in channels:
        for group in COLLINEAR_GROUPS:
            antenna[group][7] = antenna[group][2]
        antenna[SILENT_B_GROUP][7] = (0, 0)
    channels[ANTENNA][9][2] = (-32768, -32768)
    return channels


def make_symbols(generator, pair_only_every):
    symbols = []
    for tone in range(model.TONES):
        row = []
        for user in range(model.USERS):
            value = (generator.randint(-16384, 16383), generator.randint(-16384, 16383))
            if pair_only_every and tone % pair_only_every == 0 and user not in (2, 7):
                value = (0, 0)
            row.append(value)
        symbols.append(row)
    return symbols


# -----------------------------------------------------------------------------
# Word packing
# -----------------------------------------------------------------------------

def mask(value, bits):
    return value & ((1 << bits) - 1)


def coefficient_word(kind, column):
    c1, c2, shift = column
    word = mask(c1, 16) | (mask(c2[0], 16) << 16) | (mask(c2[1], 16) << 32)
    return word | (shift << 48) | (kind << 62)


def gram_words(partial):
    a_field, d_field, b_real, b_imag = partial
    return [mask(a_field, 32) | (mask(d_field, 32) << 32),
            mask(b_real, 32) | (mask(b_imag, 32) << 32)]


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


# -----------------------------------------------------------------------------
# Symbol beats and expected samples
# -----------------------------------------------------------------------------

def symbol_beats(precoder, symbols):
    gains, _ = precoder.active
    beats = []
    for row in symbols:
        scaled = [model.scale_symbol(row[user], gains[user][0]) for user in range(model.USERS)]
        for pair in range(model.PAIRS):
            even = 2 * pair
            odd = even + 1
            data = model.pack_complex(scaled[even]) | (model.pack_complex(scaled[odd]) << 32)
            exponent = gains[even][1] | (gains[odd][1] << 4)
            beats.append((exponent << 64) | data)
    return beats


def expected_samples(precoder, symbols):
    return [model.pack_complex(precoder.precode_tone(tone, symbols[tone])[ANTENNA])
            for tone in range(model.TONES)]


def setting_word(live, shift, pair):
    return (int(live) << 14) | (shift << 9) | (int(pair[2]) << 8) | (pair[1] << 4) | pair[0]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--corrupt", choices=["sample", "coefficient"])
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    generator = random.Random(SEED)
    channels = make_channels(generator)
    eta = [generator.randint(3000, 9000) for _ in range(model.USERS)]

    precoder = model.Precoder()
    precoder.update(channels)
    pair = precoder.next_pair
    assert pair == (2, 7, True), pair

    precoder.receive_eta(eta)
    precoder.update(channels)
    assert precoder.next_pair == pair

    coefficients = []
    grams = []
    fallbacks = 0
    for group in range(model.GROUPS):
        partials = [model.gram_partial(channels[m][group][pair[0]], channels[m][group][pair[1]])
                    for m in range(model.ANTENNAS)]
        column_a, column_b, fallback = model.reduce_invert(partials)
        fallbacks += int(fallback)
        coefficients += [coefficient_word(1, column_a), coefficient_word(2, column_b)]
        grams += gram_words(partials[ANTENNA])
    assert fallbacks >= len(COLLINEAR_GROUPS) + 1

    own = channels[ANTENNA]
    energies = [model.energy_partial([own[g][k] for g in range(model.GROUPS)])
                for k in range(model.USERS)]
    energy_words = [energies[2 * i] | (energies[2 * i + 1] << 32) for i in range(model.PAIRS)]
    pair_word = (3 << 62) | (int(pair[2]) << 8) | (pair[1] << 4) | pair[0]
    channel_words = [model.pack_complex(own[g][2 * j]) | (model.pack_complex(own[g][2 * j + 1]) << 32)
                     for g in range(model.GROUPS) for j in range(model.PAIRS)]

    precoder.symbol_first()
    first_symbols = make_symbols(generator, 0)
    first_beats = symbol_beats(precoder, first_symbols)
    first_samples = expected_samples(precoder, first_symbols)

    precoder.write_shift(12)
    precoder.symbol_first()
    second_symbols = make_symbols(generator, 5)
    second_beats = symbol_beats(precoder, second_symbols)
    second_samples = expected_samples(precoder, second_symbols)

    settings = [setting_word(False, 15, pair), setting_word(True, 15, pair),
                setting_word(True, 12, pair)]
    live_off = [0] * LIVE_OFF_TONES

    if arguments.corrupt == "sample":
        first_samples[1000] ^= 1 << 3
    if arguments.corrupt == "coefficient":
        coefficients[2 * 60] ^= 1 << 4

    output = arguments.output
    write_hex(os.path.join(output, "channel.hex"), channel_words, 16)
    write_hex(os.path.join(output, "coefficient.hex"), coefficients, 16)
    write_hex(os.path.join(output, "gram.hex"), grams, 16)
    write_hex(os.path.join(output, "energy.hex"), energy_words + [pair_word], 16)
    write_hex(os.path.join(output, "setting.hex"), settings, 4)
    write_hex(os.path.join(output, "symbol_1.hex"), first_beats, 18)
    write_hex(os.path.join(output, "symbol_2.hex"), second_beats, 18)
    write_hex(os.path.join(output, "sample_0.hex"), live_off, 8)
    write_hex(os.path.join(output, "sample_1.hex"), first_samples, 8)
    write_hex(os.path.join(output, "sample_2.hex"), second_samples, 8)

    saturated = sum(1 for word in first_samples + second_samples
                    if (word & 0xFFFF) in (0x7FFF, 0x8000) or (word >> 16) in (0x7FFF, 0x8000))
    exponents = sorted({gain[1] for gain in precoder.active[0]})
    print(f"pair {pair}, fallback groups {fallbacks}, gain exponents {exponents}, "
          f"saturated samples {saturated}")


if __name__ == "__main__":
    main()
