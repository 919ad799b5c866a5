#!/usr/bin/env python3
# =============================================================================
# precoder_model.py: bit-exact reference model of the precoder
# =============================================================================

import math
import sys

ANTENNAS = 8
USERS = 16
GROUPS = 137
PAIRS = USERS // 2
TONES = 3276
TONES_PER_GROUP = 24
SQRT137 = 47943
RESET_SHIFT = 15


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def bitlen(value):
    return value.bit_length()


def csat(value, bits=16):
    return (sat(value[0], bits), sat(value[1], bits))


def conj_times(x, c):
    # conj(x) * c for complex x and c
    return (x[0] * c[0] + x[1] * c[1], x[0] * c[1] - x[1] * c[0])


def times(c, s):
    return (c[0] * s[0] - c[1] * s[1], c[0] * s[1] + c[1] * s[0])


# -----------------------------------------------------------------------------
# Reciprocal square root
# -----------------------------------------------------------------------------

def rsqrt_entry(index):
    return min(65535, (math.isqrt((1 << 48) // (256 * index + 128)) + 1) >> 1)


RSQRT_TABLE = {index: rsqrt_entry(index) for index in range(64, 256)}


def rsqrt(y):
    assert y >= 1
    length = bitlen(y)
    if length % 2 == 0:
        exponent = (length - 16) // 2
    else:
        exponent = (length - 15) // 2
    if exponent >= 0:
        z = y >> (2 * exponent)
    else:
        z = y << (-2 * exponent)
    assert (1 << 14) <= z < (1 << 16)
    u0 = RSQRT_TABLE[z >> 8]
    q = z * u0 * u0
    u = usat((u0 * (3 * (1 << 46) - q)) >> 47, 16)
    return u, exponent


# -----------------------------------------------------------------------------
# Symbol scaler and gains
# -----------------------------------------------------------------------------

def scale_symbol(symbol, mantissa):
    return (sat(rnd(symbol[0] * mantissa, 15), 16),
            sat(rnd(symbol[1] * mantissa, 15), 16))


def energy_total(partials):
    return sum(partials)


def nu_of(energy):
    if energy == 0:
        return None
    return rsqrt(energy)


def gain_of(eta, nu, pair_member):
    if pair_member:
        return eta, 0
    if nu is None:
        return 0, 0
    u, exponent = nu
    value = eta * SQRT137 * u
    shift = 24 + exponent
    gain_exponent = min(15, max(0, bitlen(value) - shift - 16))
    mantissa = usat(rnd(value, shift + gain_exponent), 16)
    return mantissa, gain_exponent


def choose_pair(energies):
    ranked = sorted((k for k in range(USERS) if energies[k] > 0),
                    key=lambda k: (-energies[k], k))
    if len(ranked) < 2:
        return (0, 0, False)
    return (ranked[0], ranked[1], True)


# -----------------------------------------------------------------------------
# Partition partials
# -----------------------------------------------------------------------------

def energy_partial(channels_of_user):
    total = sum(h[0] * h[0] + h[1] * h[1] for h in channels_of_user)
    return total >> 8


def gram_partial(h_a, h_b):
    a_field = (h_a[0] * h_a[0] + h_a[1] * h_a[1]) >> 1
    d_field = (h_b[0] * h_b[0] + h_b[1] * h_b[1]) >> 1
    b_real = (h_a[0] * h_b[0] + h_a[1] * h_b[1]) >> 1
    b_imag = (h_a[1] * h_b[0] - h_a[0] * h_b[1]) >> 1
    return a_field, d_field, b_real, b_imag


# -----------------------------------------------------------------------------
# Reduce and invert
# -----------------------------------------------------------------------------

def column(y, x1, x2, norm_shift):
    if y == 0:
        return (0, (0, 0), 0)
    u, exponent = rsqrt(y)
    p1 = x1 * u
    p2 = (x2[0] * u, x2[1] * u)
    base = 23 + exponent - (29 - norm_shift) // 2
    largest = max(abs(p1), abs(p2[0]), abs(p2[1]))
    r0 = max(0, bitlen(largest) - 15)
    t = min(31, max(0, base - r0))
    shift = base - t
    assert shift >= 0
    c1 = sat(rnd(p1, shift), 16)
    c2 = (sat(rnd(p2[0], shift), 16), sat(rnd(p2[1], shift), 16))
    return (c1, c2, t)


def reduce_invert(partials):
    a_sum = sum(p[0] for p in partials)
    d_sum = sum(p[1] for p in partials)
    b_real = sum(p[2] for p in partials)
    b_imag = sum(p[3] for p in partials)
    norm_shift = 1
    while max(a_sum, d_sum) >= (1 << (17 + norm_shift)):
        norm_shift += 2
    a_n = a_sum >> norm_shift
    d_n = d_sum >> norm_shift
    b_n = (b_real >> norm_shift, b_imag >> norm_shift)
    det = a_n * d_n - b_n[0] * b_n[0] - b_n[1] * b_n[1]
    fallback = a_n == 0 or d_n == 0 or 64 * det < a_n * d_n
    if fallback:
        col_a = column(a_n, 1, (0, 0), norm_shift)
        col_b = column(d_n, 1, (0, 0), norm_shift)
    else:
        col_a = column(d_n * det, d_n, (b_n[0], -b_n[1]), norm_shift)
        col_b = column(a_n * det, a_n, b_n, norm_shift)
    return col_a, col_b, fallback


def zf_weight(x, y, col):
    c1, c2, t = col
    first = (x[0] * c1, -x[1] * c1)
    second = conj_times(y, c2)
    value = (first[0] - second[0], first[1] - second[1])
    return (sat(rnd(value[0], t), 16), sat(rnd(value[1], t), 16))


# -----------------------------------------------------------------------------
# Port word packing
# -----------------------------------------------------------------------------

def pack16(value):
    return value & 0xFFFF


def unpack16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def pack_complex(value):
    return pack16(value[0]) | (pack16(value[1]) << 16)


def unpack_complex(word):
    return (unpack16(word), unpack16(word >> 16))


# -----------------------------------------------------------------------------
# Whole precoder
# -----------------------------------------------------------------------------

class Precoder:
    """Transaction-level state of the precoder after reset.

    Each update is taken as complete before the next symbol, as the interface
    guarantees for a gap of 256 cycles. Channels are indexed [m][g][k].
    """

    def __init__(self):
        self.channels = None
        self.zf = [[None] * GROUPS for _ in range(ANTENNAS)]
        self.next_pair = (0, 0, False)
        self.updates = 0
        self.eta = None
        self.update_result = None
        self.pending = None
        self.active = None
        self.control_shift = RESET_SHIFT
        self.active_shift = RESET_SHIFT
        self.reports = []

    def update(self, channels):
        pair = self.next_pair
        self.channels = [[list(group) for group in antenna] for antenna in channels]
        energies = [0] * USERS
        for antenna in range(ANTENNAS):
            for user in range(USERS):
                energies[user] += energy_partial(
                    [channels[antenna][g][user] for g in range(GROUPS)])
        if pair[2]:
            a, b = pair[0], pair[1]
            for g in range(GROUPS):
                partials = [gram_partial(channels[m][g][a], channels[m][g][b])
                            for m in range(ANTENNAS)]
                col_a, col_b, _ = reduce_invert(partials)
                for m in range(ANTENNAS):
                    h_a = channels[m][g][a]
                    h_b = channels[m][g][b]
                    self.zf[m][g] = (zf_weight(h_a, h_b, col_a), zf_weight(h_b, h_a, col_b))
        self.next_pair = choose_pair(energies)
        self.updates += 1
        nus = [nu_of(e) for e in energies]
        self.update_result = (pair, nus)
        self.reports.append(energy_report(self.updates, self.next_pair, energies))
        self.form_set()

    def receive_eta(self, eta):
        self.eta = list(eta)
        self.form_set()

    def form_set(self):
        if self.eta is None or self.update_result is None:
            return
        pair, nus = self.update_result
        gains = []
        for user in range(USERS):
            member = pair[2] and user in (pair[0], pair[1])
            gains.append(gain_of(self.eta[user], nus[user], member))
        self.pending = (gains, pair)

    def write_shift(self, shift):
        self.control_shift = shift & 31

    def symbol_first(self):
        if self.pending is not None:
            self.active = self.pending
            self.pending = None
        self.active_shift = self.control_shift

    def precode_tone(self, tone, symbols):
        """symbols: 16 complex user symbols; returns 8 complex samples."""
        if self.active is None:
            return [(0, 0)] * ANTENNAS
        gains, pair = self.active
        group = tone // TONES_PER_GROUP
        scaled = [scale_symbol(symbols[k], gains[k][0]) for k in range(USERS)]
        samples = []
        for m in range(ANTENNAS):
            total = [0, 0]
            for k in range(USERS):
                h = self.channels[m][group][k]
                if pair[2] and k == pair[0]:
                    product = times(self.zf[m][group][0], scaled[k])
                elif pair[2] and k == pair[1]:
                    product = times(self.zf[m][group][1], scaled[k])
                else:
                    product = conj_times(h, scaled[k])
                total[0] += product[0] << gains[k][1]
                total[1] += product[1] << gains[k][1]
            samples.append(csat((rnd(total[0], self.active_shift),
                                 rnd(total[1], self.active_shift))))
        return samples


def energy_report(count, pair, energies):
    header = (0xE1 << 24) | ((count & 0xFF) << 16)
    header |= (int(pair[2]) << 8) | (pair[1] << 4) | pair[0]
    return [header] + [energy >> 3 for energy in energies]


# -----------------------------------------------------------------------------
# Self-check of the arithmetic
# -----------------------------------------------------------------------------

def selftest():
    import random
    generator = random.Random(1)
    worst = 0.0
    for _ in range(20000):
        y = generator.randrange(1, 1 << generator.randrange(1, 53))
        u, exponent = rsqrt(y)
        exact = 1.0 / math.sqrt(y)
        error = abs(u * 2.0 ** (-23 - exponent) - exact) / exact
        worst = max(worst, error)
    print(f"rsqrt worst relative error {worst:.2e}")
    assert worst < 1e-4

    nulls = []
    norms = []
    for _ in range(300):
        level_a = generator.uniform(0.05, 0.7)
        level_b = generator.uniform(0.05, 0.7)
        h_a = [(int(generator.gauss(0, level_a) * 32767 / 2), int(generator.gauss(0, level_a) * 32767 / 2)) for _ in range(ANTENNAS)]
        h_b = [(int(generator.gauss(0, level_b) * 32767 / 2), int(generator.gauss(0, level_b) * 32767 / 2)) for _ in range(ANTENNAS)]
        h_a = [csat(h) for h in h_a]
        h_b = [csat(h) for h in h_b]
        col_a, col_b, fallback = reduce_invert([gram_partial(h_a[m], h_b[m]) for m in range(ANTENNAS)])
        if fallback:
            continue
        w_a = [zf_weight(h_a[m], h_b[m], col_a) for m in range(ANTENNAS)]
        w_b = [zf_weight(h_b[m], h_a[m], col_b) for m in range(ANTENNAS)]
        norm = sum(w[0] ** 2 + w[1] ** 2 for w in w_a) / 2.0 ** 30
        leak = [sum(times(h_b[m], w_a[m])[i] for m in range(ANTENNAS)) for i in range(2)]
        gain = [sum(times(h_a[m], w_a[m])[i] for m in range(ANTENNAS)) for i in range(2)]
        nulls.append(math.hypot(*leak) / max(1.0, math.hypot(*gain)))
        norms.append(norm)
    print(f"ZF columns: norm {min(norms):.4f} to {max(norms):.4f}, worst leak {max(nulls):.2e}")
    assert all(abs(n - 1.0) < 0.01 for n in norms)
    assert max(nulls) < 3e-3
    print("model selftest PASS")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "selftest":
        selftest()
    else:
        print("usage: precoder_model.py selftest")
        sys.exit(2)
