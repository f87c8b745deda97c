#!/usr/bin/env python3
import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prml_model
from channel import Stimulus, adc_samples
from prml_model import Config, Timing, acs_step, nominal_levels, run
from gen_cases import STEERING, align


def check_closed_loop(cfg=None):
    symbols, adc = adc_samples(Stimulus(symbols=6000, seed=301, delay=0.3))
    result = run(adc, cfg or Config(kp=3, ki=4))
    offset, errors, compared = align(result.decided, symbols, 3000)
    ok = errors == 0 and not result.slips and compared > 2900
    return ok, "noise-free closed loop from 0.3 symbol: %d errors in %d symbols after 3000, %d slips" % (
        errors, compared, len(result.slips))


def check_open_loop(skip=0):
    symbols, adc = adc_samples(Stimulus(symbols=4000, seed=302))
    cfg = Config(loop_en=False, lms_en=False, track_en=False, leak_en=False)
    result = run(adc[skip:], cfg)
    decided = result.decided
    valid = decided >= 0
    # the main tap delays the stream by taps / 2 samples
    want = np.concatenate((np.full(cfg.taps // 4 - 1, -1), symbols))[:len(decided)]
    # levels read 0 until the fill reaches them
    valid[:320] = False
    mismatches = int(np.sum((decided != want) & valid & (want >= 0)))
    ok = mismatches == 0 and int(np.sum(valid)) > 3500
    return ok, "open loop at 0x2000: %d of %d decisions after symbol 320 differ from the transmitted symbols" % (
        mismatches, int(np.sum(valid)))


def check_open_loop_start(shift=2):
    # the testbench compares from line 512, so neither an even shift of the
    # start nor the fill's timing may matter there
    symbols, adc = adc_samples(Stimulus(symbols=4000, seed=303, noise=3.0))
    cfg = Config(loop_en=False, lms_en=False, track_en=False, leak_en=False)
    first = run(adc, cfg)
    late_fill = Timing(fill_start=-40)
    second = run(np.concatenate((np.zeros(shift, dtype=np.int64), adc)), cfg, late_fill)
    codes_first = (first.rel << 3) | first.decided
    codes_second = (second.rel << 3) | second.decided
    step = shift // 2
    a = codes_first[512:len(codes_first) - 64]
    b = codes_second[512 + step:512 + step + len(a)]
    differ = int(np.sum(a != b))
    return differ == 0, "open loop started %d samples later, fill 32 cycles earlier: %d of %d formatter symbols differ after line 512" % (
        shift, differ, len(a))


def reference_acs(metrics, branch):
    cand = [[(metrics[s] + branch[s][a]) % 1024 for s in range(8)] for a in range(8)]
    decisions = []
    new = []
    for a in range(8):
        chosen = 0
        for s in range(1, 8):
            if prml_model.modular_less(cand[a][s], cand[a][chosen]):
                chosen = s
        decisions.append(chosen)
        new.append(cand[a][chosen])
    return new, decisions


ACS_CASES = [
    # equal everything: smallest s and smallest a, no margin
    (np.zeros(8), np.full((8, 8), 7), [0] * 8, 0, 0),
    # s = 2 and s = 5 tie into every state
    (np.array([9, 9, 3, 9, 9, 3, 9, 9]), np.full((8, 8), 4), [2] * 8, 0, 0),
    # across the wrap 1020 is below 2
    (np.array([1020, 2, 30, 40, 50, 60, 70, 80]), np.zeros((8, 8), dtype=np.int64), [0] * 8, 0, 6),
    # two next states tie on the best metric: a = 3 is taken before a = 6
    (np.zeros(8), np.array([[20] * 3 + [1] + [20] * 2 + [1] + [20]] * 8), [0] * 8, 3, 0),
]


def check_acs(step=acs_step):
    failures = 0
    for metrics, branch, want_dec, want_best, want_margin in ACS_CASES:
        metrics = np.asarray(metrics, dtype=np.int64)
        branch = np.asarray(branch, dtype=np.int64)
        _, decisions, best, margin = step(metrics, branch)
        if list(decisions) != want_dec or best != want_best or margin != want_margin:
            failures += 1

    generator = np.random.default_rng(304)
    metrics = np.zeros(8, dtype=np.int64)
    levels = nominal_levels(8, 4) * 4
    for _ in range(3000):
        y = int(generator.integers(-90, 91))
        branch = np.minimum(255, ((4 * y - levels) ** 2) >> 4)
        want_metrics, want_dec = reference_acs(metrics, branch)
        metrics, decisions, _, _ = step(metrics, branch)
        if list(decisions) != want_dec or list(metrics) != want_metrics:
            failures += 1
    return failures == 0, "acs tie rule and modulo compare: %d of %d steps wrong" % (failures, len(ACS_CASES) + 3000)


def acs_last_tie(metrics, branch):
    # mutant: takes the largest s among equal candidates
    flipped = branch[::-1, :]
    new, decisions, best, margin = acs_step(metrics[::-1], flipped)
    return new, 7 - decisions, best, margin


def check_tracker(window=32, lag=None, first_edge=198):
    timing = Timing()
    lag = timing.track_lag if lag is None else lag
    symbols, adc = adc_samples(Stimulus(symbols=3000, seed=305, pattern=STEERING, noise=2.0))
    cfg = Config(loop_en=False, lms_en=False)
    result = run(adc, cfg, timing, trace_every=2)
    nominal = nominal_levels(cfg.h0, cfg.h1)

    # the pairs that the tracker must take, rebuilt from the decisions
    decided = result.decided
    first = timing.fill_start + first_edge - 1
    samples = [[] for _ in range(64)]
    tracked = 0
    for cycle in range(first, result.level_trace[-1][0] + 1):
        older = 2 * (cycle - timing.pair_arrival())
        if older < 0 or older + 1 >= len(decided):
            continue
        before = int(decided[older - 1]) if older > 0 else 0
        for previous, index in ((before, older), (int(decided[older]), older + 1)):
            samples[8 * previous + int(decided[index])].append((cycle, int(result.y[index])))
            tracked += 1

    checked = 0
    wrong = 0
    for cycle, levels in result.level_trace:
        for branch in range(64):
            value = int(levels[branch // 8, branch % 8])
            checked += 1
            if cycle < timing.fill_start + 2 * branch:
                wrong += int(value != 0)
                continue
            fill = [int(nominal[branch // 8, branch % 8])] * 32
            seen = [y for (arrived, y) in samples[branch] if arrived <= cycle - lag]
            total = sum((fill + seen)[-window:])
            if window != 32:
                total = total * 32 // window
            wrong += int(value != total >> 3)
    ok = wrong == 0 and tracked > 2000
    return ok, "tracker window on the steering pattern from the pair of clk_q edge %d: %d of %d level values wrong, %d samples tracked" % (
        first_edge, wrong, checked, tracked)


CHECKS = [
    ("closed loop", check_closed_loop, dict(cfg=Config(kp=3, ki=4, phase_sign=-1))),
    ("open loop", check_open_loop, dict(skip=1)),
    ("open loop start", check_open_loop_start, dict(shift=1)),
    ("acs", check_acs, dict(step=acs_last_tie)),
    ("tracker", check_tracker, dict(window=31)),
    ("tracker lag", check_tracker, dict(lag=Timing().track_lag - 1)),
    ("tracker start", check_tracker, dict(first_edge=197)),
    ("tracker start late", check_tracker, dict(first_edge=199)),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-mutants", action="store_true")
    args = parser.parse_args()
    start = time.time()
    failed = 0
    done = set()
    for name, check, mutant in CHECKS:
        if check not in done:
            ok, message = check()
            print("%s  %s" % ("PASS" if ok else "FAIL", message))
            failed += not ok
            done.add(check)
        if args.no_mutants:
            continue
        ok, message = check(**mutant)
        print("%s  mutant %s: %s" % ("caught" if not ok else "MISSED", name, message))
        failed += ok
    print("%d failed, %.0f s" % (failed, time.time() - start))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
