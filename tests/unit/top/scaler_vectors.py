#!/usr/bin/env python3
# =============================================================================
# scaler_vectors.py: gain sets and scaled symbols from the reference model
# =============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import precoder_model as model  # noqa: E402

USERS = model.USERS


def energies(generator, zero_user):
    values = []
    for user in range(USERS):
        if user == zero_user:
            values.append(0)
        else:
            values.append(generator.randrange(1, 1 << generator.randrange(1, 36)))
    # extremes of the exponent range
    values[(zero_user + 1) % USERS] = 1
    values[(zero_user + 2) % USERS] = (1 << 35) - 1
    return values


def nu_word(energy):
    nu = model.nu_of(energy)
    if nu is None:
        return 1 << 21
    u, exponent = nu
    return ((exponent & 0x1F) << 16) | u


def gains(eta, energy, pair):
    result = []
    for user in range(USERS):
        member = pair[2] and user in (pair[0], pair[1])
        result.append(model.gain_of(eta[user], model.nu_of(energy[user]), member))
    return result


def main():
    out_dir = sys.argv[1]
    generator = random.Random(7)

    eta_a = [generator.randrange(0, 1 << 16) for _ in range(USERS)]
    eta_b = [generator.randrange(0, 1 << 16) for _ in range(USERS)]
    eta_a[0] = 0
    eta_a[1] = 0xFFFF
    eta_b[2] = 0xFFFF
    energy_a = energies(generator, 4)
    energy_b = energies(generator, 9)
    pair_a = (5, 12, True)
    pair_b = (0, 0, False)

    sets = {
        "a": (eta_a, energy_a, pair_a),
        "b": (eta_b, energy_b, pair_b),
        "c": (eta_b, energy_a, pair_a),
    }
    gain_sets = {name: gains(*value) for name, value in sets.items()}

    # eta, nu and pair as the scaler's inputs
    with open(os.path.join(out_dir, "scaler_inputs.hex"), "w") as handle:
        for eta, energy in ((eta_a, energy_a), (eta_b, energy_b)):
            for user in range(USERS):
                handle.write(f"{eta[user]:04x}{nu_word(energy[user]):06x}\n")
        for pair in (pair_a, pair_b):
            handle.write(f"{(int(pair[2]) << 8) | (pair[1] << 4) | pair[0]:010x}\n")

    # 16 beats: symbol, then the expected word and exponents for each set
    with open(os.path.join(out_dir, "scaler_beats.hex"), "w") as handle:
        for beat in range(16):
            pair_index = beat % 8
            symbols = []
            for _ in range(2):
                symbols.append((generator.randrange(-32768, 32768), generator.randrange(-32768, 32768)))
            if beat == 3:
                symbols[0] = (-32768, 32767)
                symbols[1] = (32767, -32768)
            word = 0
            for slot, symbol in enumerate(symbols):
                word |= model.pack_complex(symbol) << (32 * slot)
            fields = [f"{word:016x}"]
            for name in ("a", "b", "c"):
                expected = 0
                exponents = 0
                for slot, symbol in enumerate(symbols):
                    mantissa, exponent = gain_sets[name][2 * pair_index + slot]
                    expected |= model.pack_complex(model.scale_symbol(symbol, mantissa)) << (32 * slot)
                    exponents |= exponent << (4 * slot)
                fields.append(f"{exponents:02x}{expected:016x}")
            handle.write("".join(reversed(fields)) + "\n")

    exponents = sorted({gain[1] for value in gain_sets.values() for gain in value})
    saturated = sum(gain[0] == 0xFFFF for value in gain_sets.values() for gain in value)
    print(f"scaler vectors: exponents {exponents}, saturated mantissas {saturated}")


if __name__ == "__main__":
    main()
