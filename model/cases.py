#!/usr/bin/env python3
# =============================================================================
# cases.py: memory-level precoder state for testbench cases
# =============================================================================

from precoder_model import (ANTENNAS, GROUPS, PAIRS, USERS, Precoder,
                            gram_partial, reduce_invert, zf_weight)

BEATS_PER_GROUP = ANTENNAS * PAIRS
UPDATE_BEATS = GROUPS * BEATS_PER_GROUP


def beat_position(beat):
    group, rest = divmod(beat, BEATS_PER_GROUP)
    antenna, pair = divmod(rest, PAIRS)
    return group, antenna, pair


class CasePrecoder(Precoder):
    """Precoder whose memories can hold rows of an unfinished update.

    An update is opened with begin_update, its beats are written with
    deliver, and it completes with finish (the model's own update). A core
    reset keeps the memories and the reports already sent, and clears
    everything else.
    """

    def __init__(self):
        super().__init__()
        self.open_channels = None
        self.open_pair = None
        self.delivered = 0

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def core_reset(self):
        channels, zf, reports = self.channels, self.zf, self.reports
        Precoder.__init__(self)
        self.channels, self.zf, self.reports = channels, zf, reports
        self.open_channels = None
        self.open_pair = None
        self.delivered = 0

    # -------------------------------------------------------------------------
    # Updates in parts
    # -------------------------------------------------------------------------

    def begin_update(self, channels):
        if self.channels is None:
            self.channels = [[[(0, 0)] * USERS for _ in range(GROUPS)]
                             for _ in range(ANTENNAS)]
        self.open_channels = channels
        self.open_pair = self.next_pair
        self.delivered = 0

    def deliver(self, beats):
        """Write rows for the update's beats up to (not including) beats."""
        channels = self.open_channels
        for beat in range(self.delivered, beats):
            group, antenna, pair = beat_position(beat)
            row = list(self.channels[antenna][group])
            for user in (2 * pair, 2 * pair + 1):
                row[user] = channels[antenna][group][user]
            self.channels[antenna][group] = row
            if (beat + 1) % BEATS_PER_GROUP == 0 and self.open_pair[2]:
                self.write_zf_row(group)
        self.delivered = max(self.delivered, beats)

    def write_zf_row(self, group):
        channels = self.open_channels
        a, b = self.open_pair[0], self.open_pair[1]
        partials = [gram_partial(channels[m][group][a], channels[m][group][b])
                    for m in range(ANTENNAS)]
        col_a, col_b, _ = reduce_invert(partials)
        for m in range(ANTENNAS):
            h_a = channels[m][group][a]
            h_b = channels[m][group][b]
            self.zf[m][group] = (zf_weight(h_a, h_b, col_a), zf_weight(h_b, h_a, col_b))

    def finish(self):
        assert self.next_pair == self.open_pair
        self.update(self.open_channels)
        self.open_channels = None
        self.delivered = 0

    def abandon(self):
        self.open_channels = None
        self.delivered = 0

    # -------------------------------------------------------------------------
    # Another set live
    # -------------------------------------------------------------------------

    def precode_with(self, live, tone, symbols):
        """Samples of one tone as if live (gains, pair) were the active set."""
        active = self.active
        self.active = live
        samples = self.precode_tone(tone, symbols)
        self.active = active
        return samples
