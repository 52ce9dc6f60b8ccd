from collections import deque

import numpy as np

from .numbers import (
    round_shift,
    round_shift_array,
    saturate,
    saturate_array,
    to_signed,
    to_signed_array,
)

TAPS = 240
WORD_MASK = 0xFFFFFFFF

DOWN = 0
ACTIVATING = 1
TRACKING = 2
STOPPING = 3

CLEAR = "clear"
WAIT = "wait"
CORRELATE = "correlate"
LOAD = "load"
TRACK = "track"

# a pass can still be waiting or writing back this long after its sample
# (join at k + 3, nine slots of wait, two slots of read and write-back)
PASS_FLIGHT_CYCLES = 3 + 11 * 21 + 20


class Settings:
    def __init__(self):
        self.bulk_delay = 16
        self.step = 4
        self.block_length = 16
        self.activation_length = 10


class PassRecord:
    def __init__(self, cycle, n, kind, frozen, words_before, changed):
        self.cycle = cycle
        self.n = n
        self.kind = kind
        self.frozen = frozen
        self.words_before = words_before
        self.changed = changed


class PassEntry:
    def __init__(self, cycle, n, kind, frozen, block_end):
        self.cycle = cycle
        self.n = n
        self.kind = kind
        self.frozen = frozen
        self.block_end = block_end


class PortCore:
    """One port of the core: coefficient words, history and pass sequencing."""

    def __init__(self, index, settings):
        self.index = index
        self.settings = settings
        self.words = np.zeros(TAPS, dtype=np.int64)
        self.care = np.zeros(TAPS, dtype=np.int64)
        self.state = DOWN
        self.command = None
        self.counting = False
        self.symbols = []
        self.count = 0
        self.estimates = {}
        self.correlate_passes = 0
        self.block_passes = 0
        self.loaded = False
        self.recent_passes = deque(maxlen=4)
        self.down_cycle = None
        self.pass_log = []
        self.block_end = False
        self.activation_done = False
        self.flight_end = 0
        self.loaded_at = None

    # configuration side

    def words_known(self):
        return bool(np.all(self.care == WORD_MASK))

    def write_word(self, tap, word):
        self.words[tap] = word & WORD_MASK
        self.care[tap] = WORD_MASK

    def read_word(self, tap):
        return int(self.words[tap]), int(self.care[tap])

    def forget_words(self):
        self.care[:] = 0

    def start(self, command):
        assert self.state == DOWN
        self.state = ACTIVATING
        self.command = command
        self.counting = False
        self.symbols = []
        self.count = 0
        self.estimates = {}
        self.correlate_passes = 0
        self.block_passes = 0
        self.loaded = False
        self.recent_passes.clear()

    def stop(self, cycle):
        """Down command: a pass still in flight may finish or be dropped."""
        if self.state == DOWN:
            return
        in_flight = [record for record in self.recent_passes if cycle - record.cycle < PASS_FLIGHT_CYCLES]
        if in_flight:
            first = in_flight[0]
            if first.kind in (LOAD,):
                raise ValueError(f"port {self.index}: down command may cancel the load pass")
            for record in in_flight:
                if record.changed:
                    self.care &= ~(record.words_before ^ self.words) & WORD_MASK
        self.state = DOWN
        self.counting = False
        self.estimates = {}
        self.down_cycle = cycle
        self.flight_end = max([record.cycle + PASS_FLIGHT_CYCLES for record in in_flight], default=cycle)

    def may_be_stopping(self, cycle):
        return self.state == DOWN and self.down_cycle is not None and cycle < self.flight_end

    # data side

    def take_symbol(self, code):
        if self.state not in (ACTIVATING, TRACKING):
            return
        if not self.counting:
            self.counting = True
        self.symbols.append(to_signed(code, 5))

    def window_levels(self, newest):
        """Levels of x[newest], x[newest - 1], ... x[newest - 239]."""
        oldest = newest - (TAPS - 1)
        if oldest < 0 or newest >= len(self.symbols):
            raise ValueError(
                f"port {self.index}: window x[{oldest}..{newest}] outside history of {len(self.symbols)}"
            )
        codes = np.array(self.symbols[oldest : newest + 1][::-1], dtype=np.int64)
        return 2 * codes + 1

    def pass_kind(self, n):
        settings = self.settings
        if n == 0:
            return CLEAR if self.command == "activate" else WAIT
        if n <= settings.bulk_delay + 240:
            return WAIT
        if self.command == "resume":
            return TRACK
        if self.correlate_passes < (1 << settings.activation_length):
            return CORRELATE
        if not self.loaded:
            return LOAD
        return TRACK

    def take_sample(self, sample, freeze, cycle):
        """Returns (residual, estimate, counted sample number or None)."""
        if self.state not in (ACTIVATING, TRACKING) or not self.counting:
            return saturate(sample, 16), 0, None
        n = self.count
        self.count += 1
        estimate = self.estimates.pop(n, 0)
        residual = saturate(sample - estimate, 16)
        kind = self.pass_kind(n)
        words_before = self.words.copy()
        self.block_end = False
        next_estimate, changed = self.run_pass(kind, n, residual, freeze)
        self.estimates[n + 2] = next_estimate
        self.recent_passes.append(PassRecord(cycle, n, kind, freeze, words_before, changed))
        self.pass_log.append(PassEntry(cycle, n, kind, freeze, self.block_end))
        return residual, estimate, n

    def run_pass(self, kind, n, error, frozen):
        settings = self.settings
        if kind == WAIT:
            return 0, False
        if kind == CLEAR:
            self.words[:] = 0
            self.care[:] = WORD_MASK
            return 0, True
        if not self.words_known():
            raise ValueError(f"port {self.index}: {kind} pass over words that are not known")
        delay = settings.bulk_delay
        if kind == CORRELATE:
            if frozen:
                return 0, False
            levels = self.window_levels(n - delay)
            total = to_signed_array(self.words, 32) + error * levels
            self.words = saturate_array(total, 32) & WORD_MASK
            self.correlate_passes += 1
            return 0, True
        if kind == LOAD:
            correlation = to_signed_array(self.words, 32)
            shift = settings.activation_length - 10
            if shift <= 0:
                coefficient = saturate_array(correlation * (1 << -shift), 20)
            else:
                coefficient = saturate_array(round_shift_array(correlation, shift), 20)
            self.words = (coefficient & 0xFFFFF) << 12
            self.loaded = True
            self.loaded_at = n
            self.loaded_coefficients = coefficient.copy()
            self.state = TRACKING
            self.activation_done = True
            return 0, True
        assert kind == TRACK
        self.state = TRACKING
        coefficient = to_signed_array(self.words >> 12, 20)
        gradient = to_signed_array(self.words, 12)
        estimate_levels = self.window_levels(n + 2 - delay)
        total = int(np.dot(coefficient, estimate_levels))
        estimate = saturate((total + 512) >> 10, 16)
        if frozen:
            return estimate, False
        levels = self.window_levels(n - delay)
        gradient = saturate_array(gradient + round_shift_array(error * levels, 6), 12)
        self.block_passes += 1
        if self.block_passes == settings.block_length:
            self.block_passes = 0
            coefficient = saturate_array(coefficient + round_shift_array(gradient, settings.step), 20)
            gradient = np.zeros(TAPS, dtype=np.int64)
            self.block_end = True
        self.words = ((coefficient & 0xFFFFF) << 12) | (gradient & 0xFFF)
        return estimate, True


def estimate_for(coefficients, symbols, newest):
    """Reference estimate from signed coefficients and codes, newest symbol first."""
    total = 0
    for k, h in enumerate(coefficients):
        total += h * (2 * symbols[newest - k] + 1)
    return saturate((total + 512) >> 10, 16)


def load_coefficient(correlation, activation_length):
    shift = activation_length - 10
    if shift <= 0:
        return saturate(correlation * (1 << -shift), 20)
    return saturate(round_shift(correlation, shift), 20)
