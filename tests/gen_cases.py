#!/usr/bin/env python3
# =============================================================================
# gen_cases.py: testbench case files from the reference model
# =============================================================================

import copy
import itertools
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

from precoder_model import (ANTENNAS, GROUPS, PAIRS, TONES, TONES_PER_GROUP,  # noqa: E402
                            USERS, pack_complex)
from cases import BEATS_PER_GROUP, UPDATE_BEATS, CasePrecoder  # noqa: E402

CASE_DIR = os.path.join(HERE, "cases")
MAGIC = 0x50524331
FULL_SCALE = 32768.0

# Symbol descriptor flags
SINGLE_USER = 1 << 0
ZERO = 1 << 1
POWER = 1 << 2
MINUS_ONE = 1 << 3

# Q1.15 -1.0 in I and Q, whose conjugate needs 17 bits
NEGATIVE_ONE = (-32768, -32768)


# -----------------------------------------------------------------------------
# Stimulus generators, as in the testbench
# -----------------------------------------------------------------------------

class Xorshift:
    def __init__(self, seed):
        assert seed & 0xFFFFFFFF
        self.state = seed & 0xFFFFFFFF

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def draw_complex(word, shift):
    return (signed16(word) >> shift, signed16(word >> 16) >> shift)


def rotate_in(check, word):
    check = ((check << 1) | (check >> 31)) & 0xFFFFFFFF
    return check ^ (word & 0xFFFFFFFF)


class Profile:
    """Per-user channel level: attenuation in bits, silent users, a copy,
    and users held at -1.0 in every fourth group (g % 4 == 1)."""

    def __init__(self, shifts, silent=(), copy=None, original=None, period=3, negative=()):
        assert len(shifts) == USERS
        self.shifts = list(shifts)
        self.silent = set(silent)
        self.negative = set(negative)
        self.copy = copy
        self.original = original
        self.period = period

    def words(self):
        low = sum(self.shifts[k] << (4 * k) for k in range(8))
        high = sum(self.shifts[8 + k] << (4 * k) for k in range(8))
        mask = sum(1 << k for k in self.silent) | sum(1 << (16 + k) for k in self.negative)
        if self.copy is None:
            follow = 0xFF
        else:
            follow = self.copy | (self.original << 8) | (self.period << 16)
        return [low, high, mask, follow]


def channel_set(seed, profile):
    """Channels [m][g][k] and the checksum of the update's beats."""
    generator = Xorshift(seed)
    channels = [[None] * GROUPS for _ in range(ANTENNAS)]
    check = 0
    for group in range(GROUPS):
        for antenna in range(ANTENNAS):
            words = [generator.next() for _ in range(USERS)]
            users = [draw_complex(words[k], profile.shifts[k]) for k in range(USERS)]
            if profile.copy is not None and group % profile.period == 0:
                source = users[profile.original]
                noise = words[profile.copy]
                users[profile.copy] = ((source[0] >> 1) + (noise & 7) - 4,
                                       (source[1] >> 1) + ((noise >> 16) & 7) - 4)
            if group % 4 == 1:
                for k in profile.negative:
                    users[k] = NEGATIVE_ONE
            for k in profile.silent:
                users[k] = (0, 0)
            channels[antenna][group] = users
            for pair in range(PAIRS):
                check = rotate_in(check, pack_complex(users[2 * pair]))
                check = rotate_in(check, pack_complex(users[2 * pair + 1]))
    return channels, check


def symbol_set(seed, shift, flags):
    """User symbols [t][k] of one OFDM symbol and the checksum of its beats."""
    generator = Xorshift(seed)
    tones = []
    check = 0
    for tone in range(TONES):
        users = [draw_complex(generator.next(), shift) for _ in range(USERS)]
        if flags & SINGLE_USER:
            users = [users[k] if k == tone % USERS else (0, 0) for k in range(USERS)]
        if flags & MINUS_ONE and tone % 4 == 1:
            users[(tone // 4) % USERS] = NEGATIVE_ONE
        tones.append(users)
        for pair in range(PAIRS):
            check = rotate_in(check, pack_complex(users[2 * pair]))
            check = rotate_in(check, pack_complex(users[2 * pair + 1]))
    return tones, check


# -----------------------------------------------------------------------------
# Case file
# -----------------------------------------------------------------------------

class Case:
    """Descriptors and expected results of one run, in the bench's order."""

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.model = CasePrecoder()
        self.updates = []
        self.etas = []
        self.symbols = []
        self.samples = []
        self.reports_seen = 0
        self.update_channels = []

    def next_seed(self):
        self.seed = (self.seed * 1103515245 + 12345) & 0x7FFFFFFF
        return self.seed | 1

    # Descriptors

    def update(self, profile, stop=UPDATE_BEATS, extra=0):
        seed = self.next_seed()
        channels, check = channel_set(seed, profile)
        self.updates.append([seed] + profile.words() + [stop, check, extra])
        self.update_channels.append(channels)
        return channels

    def eta(self, values):
        assert len(values) == USERS and all(0 <= v < 65536 for v in values)
        self.etas.append([values[2 * i] | (values[2 * i + 1] << 16) for i in range(PAIRS)])
        return list(values)

    def symbol(self, shift=2, flags=0, tones=TONES, checked=TONES, event=0):
        """A symbol sent right after the model's sym_first."""
        seed = self.next_seed()
        users, check = symbol_set(seed, shift, flags)
        offset = len(self.samples)
        if flags & ZERO:
            checked = 0
            assert self.model.active is None
        for tone in range(checked):
            samples = self.model.precode_tone(tone, users[tone])
            self.samples.extend(pack_complex(x) for x in samples)
        if flags & POWER:
            self.power_report(users, offset, checked)
        self.symbols.append([seed, flags | (shift << 4), tones, checked, offset, check, event, 0])
        return users

    def symbol_choice(self, sets, event, tones=25, checked=24, shift=2):
        """A symbol that any one of sets may precode, one block of samples each."""
        seed = self.next_seed()
        users, check = symbol_set(seed, shift, 0)
        offset = len(self.samples)
        blocks = []
        for live in sets:
            block = []
            for tone in range(checked):
                samples = self.model.precode_with(live, tone, users[tone])
                block.extend(pack_complex(x) for x in samples)
            blocks.append(block)
        for first, second in itertools.combinations(blocks, 2):
            assert first != second, "two sets give the same samples"
        for block in blocks:
            self.samples.extend(block)
        self.symbols.append([seed, shift << 4, tones, checked, offset, check, event, len(sets)])
        return users

    def power_report(self, users, offset, checked):
        gains, _ = self.model.active
        eta = self.model.eta
        worst = 0.0
        for k in range(USERS):
            sent = 0.0
            received = 0.0
            for tone in range(k, checked, USERS):
                s = users[tone][k]
                sent += (s[0] ** 2 + s[1] ** 2) / FULL_SCALE ** 2
                for m in range(ANTENNAS):
                    word = self.samples[offset + tone * ANTENNAS + m]
                    x = (signed16(word), signed16(word >> 16))
                    assert max(abs(x[0]), abs(x[1])) < 32767, "saturated sample"
                    received += (x[0] ** 2 + x[1] ** 2) / FULL_SCALE ** 2
            target = (eta[k] / FULL_SCALE) ** 2 * sent
            if target > 0:
                worst = max(worst, abs(10 * math.log10(received / target)))
        print(f"  {self.name}: per-user power within {worst:.2f} dB of eta^2")
        assert worst < 0.5

    # Expected results

    def write(self):
        reports = [word for report in self.model.reports for word in report]
        tables = [self.updates, [e for e in self.etas], self.symbols]
        flat = []
        for table in tables:
            flat.append([word for row in table for word in row])
        header_words = 16
        sections = flat + [reports, self.samples]
        counts = [len(self.updates), len(self.etas), len(self.symbols),
                  len(self.model.reports), len(self.samples)]
        header = [MAGIC, 0]
        offset = header_words
        for count, section in zip(counts, sections):
            header += [count, offset]
            offset += len(section)
        header += [0] * (header_words - len(header))
        words = header + [w for section in sections for w in section]
        path = os.path.join(CASE_DIR, self.name + ".hex")
        with open(path, "w") as out:
            out.write(f"// {self.name}: generated by tests/gen_cases.py, do not edit\n")
            for word in words:
                out.write(f"{word & 0xFFFFFFFF:08x}\n")
        print(f"  {path}: {len(words)} words")


# -----------------------------------------------------------------------------
# Channel profiles
# -----------------------------------------------------------------------------

def spread(strong, levels):
    """Users at the given attenuations, with two strong users at 0."""
    shifts = [levels[k % len(levels)] for k in range(USERS)]
    for k in strong:
        shifts[k] = 0
    return Profile(shifts)


NORMAL_LEVELS = [2, 3, 1, 2, 3, 2, 1, 3]
DEFAULT_ETA = [6000 + 700 * k for k in range(USERS)]
SECOND_ETA = [14000 - 600 * k for k in range(USERS)]
HIGH_ETA = [65535 - 300 * k for k in range(USERS)]
LOW_ETA = [90 + 400 * k for k in range(USERS)]


def full_update(case, profile):
    channels = case.update(profile)
    case.model.begin_update(channels)
    case.model.deliver(UPDATE_BEATS)
    case.model.finish()


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def workload():
    case = Case("workload", 11)
    model = case.model
    model.receive_eta(case.eta(DEFAULT_ETA))
    full_update(case, spread((3, 10), NORMAL_LEVELS))
    model.symbol_first()
    case.symbol()
    full_update(case, spread((5, 12), NORMAL_LEVELS))
    for _ in range(2):
        model.symbol_first()
        case.symbol()
    return case


def update_pause():
    case = Case("update_pause", 23)
    model = case.model
    model.receive_eta(case.eta(DEFAULT_ETA))

    # First update paused by a symbol with zero gains
    channels = case.update(spread((3, 10), NORMAL_LEVELS))
    model.begin_update(channels)
    model.symbol_first()
    case.symbol(flags=ZERO, event=3000)
    model.deliver(UPDATE_BEATS)
    model.finish()

    # Back-to-back updates, the third paused in group 45
    full_update(case, spread((5, 12), NORMAL_LEVELS))
    stop = 45 * 64 + 4 * 8
    channels = case.update(spread((1, 7), NORMAL_LEVELS), stop=stop)
    model.begin_update(channels)
    model.deliver(stop)
    model.symbol_first()
    case.symbol()
    model.deliver(UPDATE_BEATS)
    model.finish()
    model.symbol_first()
    case.symbol()
    return case


def update_edges():
    case = Case("update_edges", 37)
    model = case.model
    model.receive_eta(case.eta(DEFAULT_ETA))
    full_update(case, spread((2, 9), NORMAL_LEVELS))

    # Last beat one cycle before sym_first: rows new, set old
    channels = case.update(spread((4, 13), NORMAL_LEVELS))
    model.begin_update(channels)
    model.deliver(UPDATE_BEATS)
    model.symbol_first()
    case.symbol()
    model.finish()

    # The waiting set is replaced by the next update's
    full_update(case, spread((0, 6), NORMAL_LEVELS))

    # sym_first 256 cycles after the last beat, next update paused after group 0
    stop = 64
    channels = case.update(spread((8, 15), NORMAL_LEVELS), stop=stop)
    model.begin_update(channels)
    model.deliver(stop)
    model.symbol_first()
    case.symbol()
    model.deliver(UPDATE_BEATS)
    model.finish()

    # That update's set waits while the next ones complete
    waiting_steps(case)
    return case


# The set of an update that completes while another set waits is formed from
# about 72 to 94 cycles after the update's last beat. The window sym_first of
# each step comes at one of these offsets, with the output shift written
# before it.
WAIT_OFFSETS = [80, 40, 60, 70, 71, 72, 73, 74, 75, 80, 85, 90, 91, 92, 93, 94, 95, 96,
                98, 100, 110, 130]
WAIT_SHIFTS = [16, 15]


def waiting_steps(case):
    """Steps in which a set waits (B) while a second update completes.

    The window symbol may show B or, once the second update's gains are
    formed, that update's set (C), and never the live set (A). The next
    symbol shows C. The first step's waiting set is the one that the case
    left waiting, and its window symbol is whole.
    """
    model = case.model

    # Three strong pairs in turn, so that the live, waiting and next sets of
    # every step hold different pairs
    profiles = itertools.cycle([spread((3, 10), NORMAL_LEVELS), spread((5, 12), NORMAL_LEVELS),
                                spread((1, 7), NORMAL_LEVELS)])
    for step, offset in enumerate(WAIT_OFFSETS):
        if step > 0:
            full_update(case, next(profiles))
        live = model.active
        waiting = model.pending
        shift = WAIT_SHIFTS[step % 2]
        model.write_shift(shift)
        full_update(case, next(profiles))
        assert live[1] != waiting[1] != model.pending[1] != live[1]

        # Shift taken at the window sym_first
        model.active_shift = model.control_shift
        if step == 0:
            tones, checked = TONES, TONES
        else:
            tones, checked = 25, 24
        case.symbol_choice([live, waiting, model.pending], event=offset | (shift << 8),
                           tones=tones, checked=checked)
        model.symbol_first()
        case.symbol(tones=25, checked=24)


def update_restart():
    case = Case("update_restart", 41)
    model = case.model
    model.receive_eta(case.eta(DEFAULT_ETA))
    full_update(case, spread((3, 10), NORMAL_LEVELS))

    # Restart after group 20 antenna 7
    channels = case.update(spread((0, 1), NORMAL_LEVELS), stop=21 * 64)
    model.begin_update(channels)
    model.deliver(21 * 64)
    model.abandon()
    full_update(case, spread((6, 11), NORMAL_LEVELS))
    model.symbol_first()
    case.symbol()

    # Restart after group 50 antenna 3
    stop = 50 * 64 + 4 * 8
    channels = case.update(spread((0, 1), NORMAL_LEVELS), stop=stop)
    model.begin_update(channels)
    model.deliver(stop)
    model.abandon()

    # Restart again in group 5, with partition 4 three beats into its eight
    stop = 5 * 64 + 4 * 8 + 3
    channels = case.update(spread((8, 9), NORMAL_LEVELS), stop=stop)
    model.begin_update(channels)
    model.deliver(stop)
    model.abandon()
    full_update(case, spread((2, 14), NORMAL_LEVELS))

    # The eta message straddles this sym_first, the shift is written in it
    model.symbol_first()
    case.symbol(event=1600)
    model.receive_eta(case.eta(SECOND_ETA))
    model.write_shift(13)
    model.symbol_first()
    case.symbol(tones=480, checked=480)
    return case


def gains():
    case = Case("gains", 53)
    model = case.model
    eta = [3000 + 1500 * ((5 * k) % 16) for k in range(USERS)]
    model.receive_eta(case.eta(eta))

    # Users 42 dB apart, then a near-singular pair
    levels = [0, 7, 1, 6, 2, 5, 3, 4, 7, 0, 6, 1, 5, 2, 4, 3]
    full_update(case, Profile(levels))
    strong = sorted(range(USERS), key=lambda k: (levels[k], k))[:2]
    near = Profile(levels, copy=strong[1], original=strong[0], period=3)
    full_update(case, near)
    model.symbol_first()
    case.symbol(flags=SINGLE_USER | POWER)

    # Zero-energy member of the update pair
    pair = model.next_pair
    silent = Profile(NORMAL_LEVELS * 2, silent=(pair[1],))
    full_update(case, silent)
    model.symbol_first()
    case.symbol()

    # One user with energy, then an update with no pair
    full_update(case, Profile([3] * USERS, silent=[k for k in range(USERS) if k != 4]))
    assert not model.next_pair[2]
    full_update(case, spread((1, 2), NORMAL_LEVELS))
    model.symbol_first()
    case.symbol(tones=480, checked=480)
    return case


def framing():
    case = Case("framing", 67)
    model = case.model
    model.receive_eta(case.eta(DEFAULT_ETA))
    full_update(case, spread((3, 10), NORMAL_LEVELS))
    full_update(case, spread((5, 12), NORMAL_LEVELS))
    dropped = model.reports.pop()
    assert dropped[0] >> 24 == 0xE1

    # Symbol framing error at tone 100, beat 3
    model.symbol_first()
    case.symbol(tones=120, checked=100, event=100)
    model.symbol_first()
    case.symbol()
    return case


def reset_core():
    case = Case("reset_core", 79)
    model = case.model
    model.receive_eta(case.eta(DEFAULT_ETA))
    full_update(case, spread((3, 10), NORMAL_LEVELS))

    # Reset at beat 4,000, then an update's worth of beats without chan_first
    channels = case.update(spread((5, 12), NORMAL_LEVELS), stop=4000, extra=UPDATE_BEATS)
    model.begin_update(channels)
    model.core_reset()
    model.receive_eta(case.eta(SECOND_ETA))
    full_update(case, spread((1, 7), NORMAL_LEVELS))

    # Reset in a symbol that paused an update at group 32
    stop = 32 * 64
    channels = case.update(spread((0, 6), NORMAL_LEVELS), stop=stop)
    model.begin_update(channels)
    model.deliver(stop)
    model.symbol_first()
    case.symbol(tones=1500, checked=1500)
    model.core_reset()

    # sym_first, chan_first and a header in the first cycle
    model.symbol_first()
    case.symbol(flags=ZERO)
    model.receive_eta(case.eta(DEFAULT_ETA))
    full_update(case, spread((2, 9), NORMAL_LEVELS))
    model.symbol_first()
    case.symbol(tones=480, checked=480)
    return case


def reset_ring():
    case = Case("reset_ring", 83)
    model = case.model
    model.receive_eta(case.eta(DEFAULT_ETA))
    full_update(case, spread((3, 10), NORMAL_LEVELS))
    full_update(case, spread((5, 12), NORMAL_LEVELS))
    model.symbol_first()
    case.symbol()
    return case


def reset_sweep():
    case = Case("reset_sweep", 97)
    model = case.model
    model.receive_eta(case.eta(DEFAULT_ETA))
    full_update(case, spread((3, 10), NORMAL_LEVELS))
    model.symbol_first()
    case.symbol(tones=300, checked=300)
    model.core_reset()

    # Both resets together, then a new update and a short symbol
    model.receive_eta(case.eta(SECOND_ETA))
    full_update(case, spread((4, 8), NORMAL_LEVELS))
    model.symbol_first()
    case.symbol(tones=240, checked=240)
    return case


def update_series():
    case = Case("update_series", 113)
    model = case.model

    # An update completes before any eta set, so no set is formed
    full_update(case, spread((3, 10), NORMAL_LEVELS))
    model.symbol_first()
    case.symbol(tones=25, checked=24, flags=ZERO)
    model.receive_eta(case.eta(DEFAULT_ETA))
    model.symbol_first()
    case.symbol(tones=25, checked=24)

    # Sixteen more, with weak users over the range of gain exponents
    weak = [0, 9, 1, 10, 2, 11, 3, 12, 13, 4, 14, 5, 8, 6, 14, 7]
    etas = [HIGH_ETA, LOW_ETA, SECOND_ETA, HIGH_ETA]
    exponents = set()
    for index in range(16):
        if index % 2:
            profile = Profile(weak[index:] + weak[:index])
        else:
            profile = spread((index, 15 - index), NORMAL_LEVELS)
        full_update(case, profile)
        model.symbol_first()
        case.symbol(tones=121, checked=120)
        exponents |= {gain[1] for gain in model.active[0]}
        if index % 4 == 1:
            model.receive_eta(case.eta(etas[index // 4]))
    assert model.updates == 17
    assert exponents == set(range(15)), sorted(exponents)
    return case


def write_wait():
    case = Case("write_wait", 127)
    model = case.model
    eta = [40000 if k in (6, 9) else 6000 + 700 * k for k in range(USERS)]
    model.receive_eta(case.eta(eta))
    full_update(case, spread((3, 10), NORMAL_LEVELS))

    # A symbol at pair 4 of each antenna holds the beats in flight
    channels = case.update(spread((6, 9), NORMAL_LEVELS))
    model.begin_update(channels)
    for antenna in range(ANTENNAS):
        event = (2 + antenna) * BEATS_PER_GROUP + antenna * PAIRS + 4
        model.deliver(event)
        model.symbol_first()
        case.symbol(tones=25, checked=24, event=event)
    model.deliver(UPDATE_BEATS)
    model.finish()
    pair = model.next_pair
    assert pair[2] and pair[0] in (6, 9)
    model.symbol_first()
    case.symbol(tones=241, checked=240)

    # Restart while beats for partitions 0 and 1 wait behind the reads
    stop = 3 * BEATS_PER_GROUP + PAIRS + 1
    channels = case.update(spread((1, 2), NORMAL_LEVELS), stop=stop)
    model.begin_update(channels)
    model.deliver(stop)
    model.symbol_first()
    case.symbol(tones=25, checked=24, event=stop - 1)
    model.abandon()

    # Channels and symbols of -1.0 in I and Q
    full_update(case, Profile(spread((4, 13), NORMAL_LEVELS).shifts, negative=(pair[0], 10)))
    model.write_shift(17)
    model.symbol_first()
    case.symbol(flags=MINUS_ONE, tones=240, checked=240)

    # Symbols started 0 to 7 cycles after the last beat of groups 40 to 54
    channels = case.update(spread((7, 14), NORMAL_LEVELS))
    model.begin_update(channels)
    for step in range(PAIRS):
        event = (41 + 2 * step) * BEATS_PER_GROUP
        model.deliver(event)
        model.symbol_first()
        case.symbol(tones=25, checked=24, event=event)
    model.deliver(UPDATE_BEATS)
    model.finish()

    # One group at a time, each followed by a tone start with one ZF read
    # that ends in a framing error and gives no sample
    channels = case.update(spread((5, 12), NORMAL_LEVELS))
    model.begin_update(channels)
    model.deliver(BEATS_PER_GROUP)
    model.symbol_first()
    model.deliver(UPDATE_BEATS)
    model.finish()
    return case


# The nu values are rewritten from about 36 to 72 cycles after an update's
# last beat. Eta sets from 8 to 51 cycles after it, each followed by a
# sym_first 30 cycles later, start forming before, during and after that.
ETA_OFFSETS = range(8, 52)

# A step with a second eta set has bit 8 of its event set. That set is sent
# right after the first, so one of the two completes as the energies are
# requested, and no window symbol may show a set with eta from both.
SECOND_SET = 256


def eta_window():
    case = Case("eta_window", 139)
    model = case.model
    etas = [case.eta(DEFAULT_ETA), case.eta(SECOND_ETA), case.eta(LOW_ETA)]
    model.receive_eta(etas[0])
    full_update(case, spread((1, 7), NORMAL_LEVELS))
    model.symbol_first()
    case.symbol(tones=25, checked=24)

    # Two channel sets in turn, so that consecutive updates differ in nu.
    # Each window symbol may show the set that was live, the new eta set
    # with the previous update, or the new eta set with this update.
    channels = [case.update(spread((3, 10), NORMAL_LEVELS)),
                case.update(Profile([k % 4 for k in range(USERS)]))]
    for step, offset in enumerate(ETA_OFFSETS, start=1):
        eta = etas[step % 2]
        model.begin_update(channels[(step - 1) % 2])
        model.deliver(UPDATE_BEATS)
        live = model.active
        early = copy.deepcopy(model)
        early.receive_eta(eta)
        model.finish()
        model.receive_eta(eta)
        case.symbol_choice([live, early.pending, model.pending], event=offset)
        model.symbol_first()
        case.symbol(tones=25, checked=24)

    # Two eta sets a step, each differing from the live set's eta
    for step, offset in enumerate(ETA_OFFSETS, start=1):
        first = etas[(step + 1) % 3]
        second = etas[step % 3]
        model.begin_update(channels[(len(ETA_OFFSETS) + step - 1) % 2])
        model.deliver(UPDATE_BEATS)
        live = model.active
        sets = [live]
        for received in ([first], [first, second]):
            early = copy.deepcopy(model)
            for eta in received:
                early.receive_eta(eta)
            sets.append(early.pending)
            late = copy.deepcopy(model)
            late.finish()
            for eta in received:
                late.receive_eta(eta)
            sets.append(late.pending)
        model.finish()
        model.receive_eta(first)
        model.receive_eta(second)
        case.symbol_choice(sets, event=SECOND_SET + offset)
        model.symbol_first()
        case.symbol(tones=25, checked=24)
    return case


RUNS = [workload, update_pause, update_edges, update_restart, gains, framing,
        reset_core, reset_ring, reset_sweep, update_series, write_wait, eta_window]


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    names = sys.argv[1:]
    for run in RUNS:
        if names and run.__name__ not in names:
            continue
        print(run.__name__)
        run().write()


if __name__ == "__main__":
    main()
