from collections import deque
from dataclasses import dataclass, field

import numpy as np


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def rnd(value, shift):
    return (value + ((1 << shift) >> 1)) >> shift


def amplitude(symbol):
    return 2 * symbol - 7


@dataclass
class Config:
    taps: int = 12
    offset: int = 0
    gain: int = 64
    h0: int = 8
    h1: int = 4
    kp: int = 3
    ki: int = 4
    phase_init: int = 0x2000
    loop_en: bool = True
    mu: int = 6
    leak: int = 14
    leak_en: bool = True
    lms_en: bool = True
    track_en: bool = True
    coef_init: list = None
    phase_sign: int = 1
    adapt_from: int = 0

    def initial_taps(self):
        if self.coef_init is not None:
            return list(self.coef_init)
        taps = [0] * self.taps
        taps[self.taps // 2] = 256
        return taps


@dataclass
class Timing:
    loop_lag: int = 5
    det_latency: int = 133
    track_lag: int = 37
    level_lag: int = 1
    lms_level_lag: int = 1
    lms_lag: int = 3
    coef_offset: int = 14
    fill_start: int = -8
    start_edge: int = 198
    pair_lag: int = None

    def start_cycle(self):
        # the fill starts on clk_q edge 1, and the tracker and the engine take pairs from start_edge on
        return self.fill_start + self.start_edge - 1

    def pair_arrival(self):
        if self.pair_lag is not None:
            return self.pair_lag
        return (self.det_latency + 1) // 2 + 1


def nominal_levels(h0, h1):
    levels = np.zeros((8, 8), dtype=np.int64)
    for s in range(8):
        for a in range(8):
            levels[s, a] = sat(h0 * amplitude(a) + h1 * amplitude(s), 8)
    return levels


def slicer(y, previous, h0, h1):
    decision = 0
    for j in range(1, 8):
        if y >= h1 * amplitude(previous) + h0 * (2 * j - 8):
            decision += 1
    return decision


def interpolate(z, base, frac):
    p_m1 = z[base - 1]
    p_0 = z[base]
    p_1 = z[base + 1]
    p_2 = z[base + 2]
    a3 = -p_m1 + 3 * p_0 - 3 * p_1 + p_2
    a2 = 2 * p_m1 - 5 * p_0 + 4 * p_1 - p_2
    a1 = p_1 - p_m1
    s1 = (a3 * frac) >> 6
    s2 = ((s1 + a2) * frac) >> 6
    s3 = ((s2 + a1) * frac) >> 6
    return sat(p_0 + (s3 >> 1), 8)


def modular_less(u, v):
    return (u - v) % 1024 >= 512


def acs_step(metrics, branch):
    # the spread bound makes a plain compare of offsets from one reference exact
    reference = metrics[0]
    for s in range(1, 8):
        if modular_less(metrics[s], reference):
            reference = metrics[s]
    cand = (metrics[:, None] + branch) % 1024
    offsets = (cand - reference) % 1024
    decisions = np.argmin(offsets, axis=0)
    new_offsets = offsets[decisions, np.arange(8)]
    new_metrics = (new_offsets + reference) % 1024
    best = int(np.argmin(new_offsets))
    column = np.sort(offsets[:, best])
    margin = min(255, int(column[1] - column[0]))
    return new_metrics, decisions, best, margin


def branch_metrics(y, levels):
    dq = 4 * y - levels
    return np.minimum(255, (dq * dq) >> 4)


def decode_bank(decisions, best, bank):
    first = 32 * bank
    state = int(best[first + 63])
    for k in range(first + 63, first + 31, -1):
        state = int(decisions[k][state])
    symbols = [0] * 32
    symbols[31] = state
    for j in range(31, 0, -1):
        state = int(decisions[first + j][state])
        symbols[j - 1] = state
    return symbols


class LevelTracker:
    def __init__(self, cfg, timing):
        self.timing = timing
        self.enabled = cfg.track_en
        self.start = cfg.adapt_from
        self.nominal = nominal_levels(cfg.h0, cfg.h1).reshape(-1)
        self.history = [deque([int(self.nominal[l])] * 32) for l in range(64)]
        self.sums = [0] * 64
        self.filled = 0
        self.pending = deque()
        self.arrivals = []

    def levels(self):
        return np.array([s >> 3 for s in self.sums], dtype=np.int64).reshape(8, 8)

    def arrive(self, cycle, samples):
        if not self.enabled or cycle < self.timing.start_cycle() or cycle < self.start:
            return
        for branch, y in samples:
            self.arrivals.append((cycle, branch, y))
            self.pending.append((cycle + self.timing.track_lag, branch, y))

    def advance(self, cycle):
        # the fill sets one level every second cycle, and a level reads 0 until then
        while self.filled < 64 and self.timing.fill_start + 2 * self.filled <= cycle:
            self.sums[self.filled] = 32 * int(self.nominal[self.filled])
            self.filled += 1
        while self.pending and self.pending[0][0] <= cycle:
            _, branch, y = self.pending.popleft()
            oldest = self.history[branch].popleft()
            self.history[branch].append(y)
            self.sums[branch] += y - oldest


class CoefficientEngine:
    def __init__(self, cfg, timing):
        self.cfg = cfg
        self.timing = timing
        self.init = cfg.initial_taps()
        self.taps = cfg.taps
        self.held = (self.taps // 2, self.taps // 2 + 2)
        self.acc = [c << 12 for c in self.init]
        self.waiting = deque()
        self.pending = deque()
        self.updates = 0

    def adapt(self, cycle, y, branch, window):
        if cycle < self.timing.start_cycle():
            return
        self.waiting.append((cycle + self.timing.lms_level_lag, cycle + self.timing.lms_lag, y, branch, window))

    def sample_levels(self, cycle, levels):
        errors = []
        while self.waiting and self.waiting[0][0] <= cycle:
            _, due, y, branch, window = self.waiting.popleft()
            error = 4 * y - int(levels[branch // 8, branch % 8])
            if self.cfg.lms_en and due >= self.cfg.adapt_from:
                self.pending.append((due, error, window))
            errors.append(error)
        return errors

    def advance(self, cycle):
        cfg = self.cfg
        while self.pending and self.pending[0][0] <= cycle:
            _, error, window = self.pending.popleft()
            step = (error << 8) >> cfg.mu
            for i in range(self.taps):
                if i in self.held:
                    self.acc[i] = self.init[i] << 12
                    continue
                leak = 0
                if cfg.leak_en:
                    leak = (self.acc[i] - (self.init[i] << 12)) >> cfg.leak
                sign = 1 if window[i] >= 0 else -1
                self.acc[i] = sat(self.acc[i] - sign * step - leak, 22)
            self.updates += 1

    def coefficients(self):
        return [sat(a >> 12, 10) for a in self.acc]


class OutputFifo:
    def __init__(self, depth=512, ready=None):
        self.depth = depth
        self.ready = ready
        self.level = 0
        self.high = 0
        self.drops = 0
        self.moved = 0

    def cycle(self, cycle, write):
        ready = True if self.ready is None else bool(self.ready(cycle))
        read = ready and self.level > 0
        if write:
            if self.level >= self.depth:
                self.drops += 1
                write = False
        self.level += int(write) - int(read)
        self.moved += int(read)
        self.high = max(self.high, self.level)


@dataclass
class Result:
    t: np.ndarray
    z: np.ndarray
    y: np.ndarray
    r: np.ndarray
    phase: np.ndarray
    slicer: np.ndarray
    error: np.ndarray
    integ: np.ndarray
    slips: list
    best: np.ndarray
    margin: np.ndarray
    decided: np.ndarray
    rel: np.ndarray
    levels: np.ndarray
    coefficients: list
    coef_trace: list
    level_trace: list
    fifo: OutputFifo
    tracker: LevelTracker
    lms_errors: list = field(default_factory=list)


def run(adc, cfg=None, timing=None, symbols=None, fifo_ready=None, trace_every=0):
    cfg = cfg or Config()
    timing = timing or Timing()
    adc = np.asarray(adc, dtype=np.int64)
    samples = len(adc)
    taps = cfg.taps
    if symbols is None:
        symbols = (samples - 8) // 2

    t = np.clip(((adc - cfg.offset) * cfg.gain) >> 6, -128, 127)
    z = np.zeros(samples + 8, dtype=np.int64)
    z_list = [0] * (samples + 8)

    engine = CoefficientEngine(cfg, timing)
    tracker = LevelTracker(cfg, timing)
    fifo = OutputFifo(ready=fifo_ready)
    coef = np.array(engine.coefficients(), dtype=np.int64)
    transposed = np.zeros(taps, dtype=np.int64)
    z_done = 0

    pair_lag = timing.pair_arrival()
    y = [0] * symbols
    r = [0] * symbols
    phase = [0] * symbols
    slicer_out = [0] * symbols
    error = [0] * symbols
    integ = [0] * symbols
    slips = []
    best = np.zeros(symbols, dtype=np.int64)
    margin = np.zeros(symbols, dtype=np.int64)
    decisions = []
    decided = np.full(symbols, -1, dtype=np.int64)
    coef_trace = []
    level_trace = []
    lms_errors = []

    phase_reg = [cfg.phase_init] * timing.loop_lag
    integrator = 0
    previous_d = 0
    previous_q = 0
    previous_y = 0
    metrics = np.zeros(8, dtype=np.int64)
    level_snapshots = deque(maxlen=8)
    coef_loads = deque()

    for k in range(symbols):
        cycle = k // 2

        if k % 2 == 0:
            tracker.advance(cycle)
            current = tracker.levels()
            level_snapshots.append((cycle, current))
            lms_errors.extend(engine.sample_levels(cycle, current))
            engine.advance(cycle)

            pair = cycle - pair_lag
            if pair >= 0 and 2 * pair + 1 < symbols:
                older = 2 * pair
                newer = older + 1
                before = int(decided[older - 1]) if older > 0 else 0
                entries = []
                for index, previous in ((older, before), (newer, int(decided[older]))):
                    entries.append((8 * previous + int(decided[index]), y[index]))
                tracker.arrive(cycle, entries)
                if pair % 2 == 0:
                    centre = 2 * older + r[older]
                    window = [int(t[centre - i]) if 0 <= centre - i < samples else 0 for i in range(taps)]
                    engine.adapt(cycle, y[older], entries[0][0], window)
                fifo.cycle(cycle, True)
            else:
                fifo.cycle(cycle, False)

            if cycle % 2 == 0:
                loaded = np.array(engine.coefficients(), dtype=np.int64)
                coef_loads.append((4 * cycle + timing.coef_offset, loaded))
                if trace_every and cycle % trace_every == 0:
                    coef_trace.append((cycle, loaded.copy()))
                    level_trace.append((cycle, tracker.levels().copy()))

        need = min(2 * k + 6, samples)
        while z_done < need:
            while coef_loads and z_done >= coef_loads[0][0]:
                coef = coef_loads.popleft()[1]
            transposed = coef * t[z_done] + np.append(transposed[1:], 0)
            value = sat(int(transposed[0]) >> 8, 8)
            z_list[z_done] = value
            z_done += 1

        p = phase_reg[k]
        base = 2 * k + (p >> 12)
        frac = (p >> 6) & 63
        if base + 2 >= samples:
            symbols = k
            break
        window = [z_list[i] if i >= 0 else 0 for i in range(base - 1, base + 3)]
        value = interpolate(window, 1, frac)
        y[k] = value
        r[k] = (p >> 12) + (frac >> 5)
        phase[k] = p

        d = slicer(value, previous_d, cfg.h0, cfg.h1)
        q = cfg.h0 * amplitude(d) + cfg.h1 * amplitude(previous_d)
        e = value * previous_q - previous_y * q
        integrator = sat(integrator + rnd(e, cfg.ki), 24)
        delta = rnd(e, cfg.kp) + rnd(integrator, 8)
        if not cfg.loop_en:
            delta = 0
        previous_d = d
        previous_q = q
        previous_y = value
        slicer_out[k] = d
        error[k] = e
        integ[k] = integrator

        s = phase_reg[-1] + cfg.phase_sign * delta
        if s >= 16384:
            s = (s - 8192) & 0x3FFF
            slips.append((k + timing.loop_lag, +1))
        elif s < 0:
            s = (s + 8192) & 0x3FFF
            slips.append((k + timing.loop_lag, -1))
        phase_reg.append(s)

        levels_cycle = (k - timing.level_lag) // 2
        levels = level_snapshots[0][1]
        for snap_cycle, snap in level_snapshots:
            if snap_cycle <= levels_cycle:
                levels = snap
        branch = branch_metrics(value, levels)
        metrics, dec, best[k], margin[k] = acs_step(metrics, branch)
        decisions.append(dec)

        if k % 32 == 31 and k >= 63:
            bank = (k - 63) // 32
            decided[32 * bank:32 * bank + 32] = decode_bank(decisions, best, bank)

    for arr in (y, r, phase, slicer_out, error, integ):
        del arr[symbols:]
    decided = decided[:symbols]
    rel = np.minimum(31, margin[:symbols] >> 2)
    return Result(
        t=t, z=np.array(z_list[:samples]), y=np.array(y), r=np.array(r),
        phase=np.array(phase), slicer=np.array(slicer_out), error=np.array(error),
        integ=np.array(integ), slips=slips, best=best[:symbols], margin=margin[:symbols],
        decided=decided, rel=rel, levels=tracker.levels(), coefficients=engine.coefficients(),
        coef_trace=coef_trace, level_trace=level_trace, fifo=fifo, tracker=tracker,
        lms_errors=lms_errors)
