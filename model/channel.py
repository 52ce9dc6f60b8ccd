import numpy as np

from .port import TAPS

SAMPLE_LOW = -(1 << 13)
SAMPLE_HIGH = (1 << 13) - 1

# echo, far end and noise in sample units (rms)
ECHO_RMS = 1200.0
FAR_END_RMS = 60.0
NOISE_RMS = 2.0

# level rms of the two constellations, sqrt((M^2 - 1) / 3)
LEVEL_RMS = {16: np.sqrt((16**2 - 1) / 3), 32: np.sqrt((32**2 - 1) / 3)}
CODE_RANGE = {16: (-8, 7), 32: (-16, 15)}

# far-end line: a short low-pass pulse at the symbol rate
FAR_END_PULSE = np.array([0.25, 1.0, 0.75, 0.45, 0.25, 0.12, 0.05])


def echo_response(rng, levels):
    """A hybrid echo after the bulk delay: a fast main pulse, one line reflection
    and the slow undershoot of the line transformer, ending inside 240 taps."""
    k = np.arange(TAPS, dtype=float)
    rise = rng.uniform(1.6, 3.0)
    main = (k / rise) * np.exp(1.0 - k / rise)
    reflection_delay = rng.uniform(18.0, 60.0)
    reflection = rng.uniform(0.08, 0.2) * np.exp(-0.5 * ((k - reflection_delay) / rng.uniform(3.0, 7.0)) ** 2)
    undershoot_time = rng.uniform(35.0, 70.0)
    undershoot = -rng.uniform(0.04, 0.1) * (1.0 - np.exp(-k / 4.0)) * np.exp(-k / undershoot_time)
    ripple = 0.01 * rng.standard_normal(TAPS) * np.exp(-k / 40.0)
    response = main + reflection + undershoot + ripple
    response *= np.clip((TAPS - 1 - k) / 20.0, 0.0, 1.0)
    response *= ECHO_RMS / (np.linalg.norm(response) * LEVEL_RMS[levels])
    return response


def data_codes(rng, count, levels):
    low, high = CODE_RANGE[levels]
    return rng.integers(low, high + 1, size=count)


class Scrambler:
    """Self-synchronising scrambler 1 + x^-18 + x^-23 fed with ones; its output
    bit picks code 0 (level +1) or code -1 (level -1)."""

    def __init__(self, seed):
        self.state = [(seed >> index) & 1 for index in range(23)]
        if not any(self.state):
            self.state[0] = 1

    def next_bit(self, data_bit=1):
        bit = data_bit ^ self.state[17] ^ self.state[22]
        self.state = [bit] + self.state[:-1]
        return bit

    def codes(self, count):
        return np.array([0 if self.next_bit() else -1 for _ in range(count)], dtype=np.int64)


def echo_signal(response, codes, bulk_delay):
    levels = 2 * np.asarray(codes, dtype=float) + 1
    echo = np.convolve(levels, response)[: len(levels)]
    delayed = np.zeros(len(levels))
    delayed[bulk_delay:] = echo[: len(levels) - bulk_delay]
    return delayed


def far_end_signal(rng, count, levels, active):
    codes = data_codes(rng, count, levels)
    signal = np.convolve(2.0 * codes + 1.0, FAR_END_PULSE)[:count]
    signal *= FAR_END_RMS / (LEVEL_RMS[levels] * np.linalg.norm(FAR_END_PULSE))
    return np.where(active, signal, 0.0)


def received_samples(echo, far_end, rng):
    noise = NOISE_RMS * rng.standard_normal(len(echo))
    total = np.rint(echo + far_end + noise)
    clipped = int(np.count_nonzero((total < SAMPLE_LOW) | (total > SAMPLE_HIGH)))
    return np.clip(total, SAMPLE_LOW, SAMPLE_HIGH).astype(np.int64), clipped


def quantize_coefficients(response, scale=1024.0):
    return np.clip(np.rint(response * scale), -(1 << 19), (1 << 19) - 1).astype(np.int64)


def erle_db(echo, estimate):
    echo = np.asarray(echo, dtype=float)
    error = echo - np.asarray(estimate, dtype=float)
    return 10.0 * np.log10(np.sum(echo**2) / max(np.sum(error**2), 1e-9))
