from dataclasses import dataclass, field

import numpy as np

LSB_PER_STEP = 8.0
TARGET = (1.0, 0.5)


@dataclass
class Stimulus:
    symbols: int = 20000
    seed: int = 1
    delay: float = 0.0
    jitter: float = 0.0
    jitter_period: float = 4000.0
    noise: float = 0.0
    rolloff: float = 0.5
    branch_offsets: dict = field(default_factory=dict)
    drift: float = 0.0
    drift_period: float = 20000.0
    pattern: list = None
    isi: dict = field(default_factory=dict)


def pulse(time, rolloff):
    # raised cosine: zero at every other symbol instant, so the symbol-spaced
    # samples are exactly the two-tap target
    time = np.asarray(time, dtype=float)
    denominator = 1.0 - (2.0 * rolloff * time) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    shape = np.sinc(time) * np.cos(np.pi * rolloff * time) / safe
    limit = np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff))
    shape = np.where(singular, limit, shape)
    return np.where(np.abs(time) < 6.0, shape, 0.0)


def make_symbols(stim):
    if stim.pattern is not None:
        reps = -(-stim.symbols // len(stim.pattern))
        return np.tile(np.array(stim.pattern, dtype=np.int64), reps)[:stim.symbols]
    generator = np.random.default_rng(stim.seed)
    return generator.integers(0, 8, stim.symbols)


def response(symbols, stim):
    amplitudes = 2.0 * symbols - 7.0
    count = len(symbols)
    samples = 2 * count
    index = np.arange(samples)
    delay = stim.delay
    if stim.jitter:
        delay = delay + stim.jitter * np.sin(2.0 * np.pi * index / (2.0 * stim.jitter_period))
    when = index / 2.0 - delay

    previous = np.concatenate(([0], symbols[:-1]))
    extra = np.zeros(count)
    for (s, a), value in stim.branch_offsets.items():
        extra[(previous == s) & (symbols == a)] += value / LSB_PER_STEP

    signal = np.zeros(samples)
    nearest = np.floor(when).astype(np.int64)
    for offset in range(-7, 8):
        k = nearest + offset
        valid = (k >= 0) & (k < count)
        kk = np.clip(k, 0, count - 1)
        shape = when - kk
        g = TARGET[0] * pulse(shape, stim.rolloff) + TARGET[1] * pulse(shape - 1.0, stim.rolloff)
        for lag, value in stim.isi.items():
            g = g + value * pulse(shape - lag, stim.rolloff)
        signal += np.where(valid, amplitudes[kk] * g + extra[kk] * pulse(shape, stim.rolloff), 0.0)

    if stim.drift:
        signal *= 1.0 + stim.drift * np.sin(2.0 * np.pi * index / (2.0 * stim.drift_period))
    return signal * LSB_PER_STEP


def adc_samples(stim):
    symbols = make_symbols(stim)
    analog = response(symbols, stim)
    if stim.noise:
        generator = np.random.default_rng(stim.seed + 1000003)
        analog = analog + generator.normal(0.0, stim.noise, analog.shape)
    adc = np.clip(np.rint(analog), -128, 127).astype(np.int64)
    return symbols, adc
