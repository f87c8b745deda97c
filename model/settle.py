#!/usr/bin/env python3
import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Stimulus, adc_samples
from prml_model import Config, Timing, run
from gen_cases import CHANNEL_ISI, STEERING


def phase_error(result, delay):
    ideal = (8192.0 * delay) % 8192.0
    return ((result.phase - ideal + 4096.0) % 8192.0) - 4096.0


def lock_symbol(error, limit=400, hold=500):
    for k in range(0, len(error) - hold, 50):
        if np.all(np.abs(error[k:k + hold]) < limit):
            return k
    return None


def errors_after(result, symbols, settle):
    # a slip moves the alignment, so count in windows
    total = 0
    for start in range(settle, len(symbols) - 1000, 1000):
        stop = start + 1000
        best = None
        for offset in range(10):
            got = result.decided[start + offset:stop + offset]
            if len(got) < stop - start:
                break
            want = symbols[start:stop]
            valid = got >= 0
            count = int(np.sum((got != want) & valid))
            best = count if best is None else min(best, count)
        total += best or 0
    return total


def study_sign(timing):
    print("phase update sign, 0.3 symbol offset, 12,000 symbols, noise 2.0")
    symbols, adc = adc_samples(Stimulus(symbols=12000, seed=201, delay=0.3, noise=2.0))
    for sign in (1, -1):
        result = run(adc, Config(kp=3, ki=4, lms_en=False, phase_sign=sign), timing)
        error = phase_error(result, 0.3)
        print("  P %s delta: lock at %s, slips %d, mean error %.0f, errors after 6000 %d" % (
            "+" if sign > 0 else "-", lock_symbol(error), len(result.slips),
            error[6000:].mean(), errors_after(result, symbols, 6000)))


def study_loop(timing):
    print("loop gains, 0.3 symbol offset, 12,000 symbols, noise 2.0, lms and tracking on")
    symbols, adc = adc_samples(Stimulus(symbols=12000, seed=202, delay=0.3, noise=2.0))
    print("  kp ki  lock  slips  mean   std  errors")
    for kp, ki in ((8, 12), (2, 2), (2, 4), (3, 3), (3, 4), (3, 5), (4, 4), (4, 5), (4, 6), (5, 6)):
        result = run(adc, Config(kp=kp, ki=ki), timing)
        error = phase_error(result, 0.3)
        tail = error[6000:]
        print("  %2d %2d %5s %6d %5.0f %5.0f %7d" % (
            kp, ki, lock_symbol(error), len(result.slips), tail.mean(), tail.std(),
            errors_after(result, symbols, 6000)))


def study_limits(timing):
    print("steady phase near the range ends, 0.02 symbol jitter, 40,000 symbols, noise 2.0")
    for name, delay, init in (("low", 0.1, 0x0333), ("high", -0.1, 0x3CCD), ("low", 0.06, 0x01EB), ("high", -0.06, 0x3E15)):
        symbols, adc = adc_samples(Stimulus(symbols=40000, seed=203, delay=delay, noise=2.0, jitter=0.02, jitter_period=2500))
        result = run(adc, Config(kp=3, ki=4, phase_init=init), timing)
        print("  %-4s d %5.2f: P min %5d max %5d, slips %d, errors after 2000 %d" % (
            name, delay, result.phase[2000:].min(), result.phase[2000:].max(), len(result.slips),
            errors_after(result, symbols, 2000)))


def study_levels(timing):
    print("tracked levels against branch means, noise 1.0, 12,000 symbols")
    for name, pattern, branch, offset in (("p2", [2, 7], (2, 7), 5.0), ("p4", STEERING, (3, 0), -5.0)):
        stim = Stimulus(symbols=12000, seed=204, pattern=pattern, noise=1.0, branch_offsets={branch: offset})
        symbols, adc = adc_samples(stim)
        result = run(adc, Config(kp=3, ki=4, loop_en=False, lms_en=False), timing)
        worst = 0.0
        for l in range(64):
            samples = [y for (_, b, y) in result.tracker.arrivals if b == l]
            if len(samples) < 32:
                continue
            applied = list(result.tracker.history[l])
            mean = 4.0 * np.mean(applied)
            worst = max(worst, abs(result.levels[l // 8, l % 8] - mean))
        s, a = branch
        true_mean = 4.0 * np.mean([y for (_, b, y) in result.tracker.arrivals if b == 8 * s + a])
        print("  %s: offset branch level %d, mean of its samples x4 %.1f, nominal %d, worst |L - 4 mean(window)| %.2f" % (
            name, result.levels[s, a], true_mean, 4 * (8 * (2 * a - 7) + 4 * (2 * s - 7)), worst))

    stim = Stimulus(symbols=12000, seed=204, pattern=[3, 5], noise=1.0, branch_offsets={(5, 3): 20.0})
    symbols, adc = adc_samples(stim)
    result = run(adc, Config(loop_en=False, lms_en=False), timing)
    print("  3, 5 with (5, 3) 20 LSB high: level (5, 3) %d, nominal %d, symbol errors after 2000 %d" % (
        result.levels[5, 3], 4 * (8 * -1 + 4 * 3), errors_after(result, symbols, 2000)))


def fit_target(levels):
    rows = []
    values = []
    for s in range(8):
        for a in range(8):
            rows.append([2 * a - 7, 2 * s - 7])
            values.append(levels[s, a] / 4.0)
    solution, *_ = np.linalg.lstsq(np.array(rows, dtype=float), np.array(values), rcond=None)
    return solution


def study_long(timing, symbols_total, cfg):
    print("long noisy run, %d symbols, noise 2.5, extra ISI, jitter 0.02, mu %d, leak %s" % (
        symbols_total, cfg.mu, cfg.leak if cfg.leak_en else "off"))
    stim = Stimulus(symbols=symbols_total, seed=205, delay=0.4, noise=2.5, isi=CHANNEL_ISI, jitter=0.02, jitter_period=20000)
    symbols, adc = adc_samples(stim)
    print("  timing %s" % timing)
    start = time.time()
    result = run(adc, cfg, timing, trace_every=2500)
    elapsed = time.time() - start
    init = np.array(cfg.initial_taps())
    norms = [float(np.sqrt(np.sum((c - init) ** 2))) for _, c in result.coef_trace]
    ratios = []
    for _, levels in result.level_trace:
        h0, h1 = fit_target(levels)
        ratios.append(h1 / h0)
    ratios = np.array(ratios[len(ratios) // 10:])
    print("  %.0f s, slips %d, symbol errors %d" % (elapsed, len(result.slips), errors_after(result, symbols, 10000)))
    print("  h1/h0 of the tracked levels: min %.3f max %.3f mean %.3f (configured 0.500)" % (ratios.min(), ratios.max(), ratios.mean()))
    print("  tap distance from init: max %.1f, final %.1f, final taps %s" % (max(norms), norms[-1], result.coefficients))
    print("  main tap %d, tap M+2 %d" % (result.coefficients[8], result.coefficients[10]))


def study_lms(timing):
    print("lms at lock phases across the range, 20,000 symbols, noise 1.5, extra ISI, tracking and lms from symbol 3,000")
    print("  d     lms  rms e4 after enable / last 2000  errors after 8000  slips  final P")
    for delay in np.arange(0.0, 1.0, 0.1):
        symbols, adc = adc_samples(Stimulus(symbols=20000, seed=206, delay=delay, noise=1.5, isi=CHANNEL_ISI))
        for lms in (True, False):
            result = run(adc, Config(lms_en=lms, adapt_from=1500), timing)
            e = np.array(result.lms_errors, dtype=float)
            first = 1500 // 2 - timing.pair_arrival() // 2
            print("  %.2f %5s %8.1f / %5.1f %18d %6d %8d" % (
                delay, "on" if lms else "off", np.sqrt(np.mean(e[first:first + 500] ** 2)),
                np.sqrt(np.mean(e[-2000:] ** 2)), errors_after(result, symbols, 8000), len(result.slips),
                result.phase[-1]))


def study_acquire(timing):
    print("tracking and lms during acquisition, PHASE_INIT 0x2000, 12,000 symbols, noise 1.5")
    print("  d     errors after 6000: target only, from reset / from symbol 3000; extra ISI, from reset / from symbol 3000")
    for delay in np.arange(0.0, 1.0, 0.05):
        counts = []
        for isi in ({}, CHANNEL_ISI):
            symbols, adc = adc_samples(Stimulus(symbols=12000, seed=206, delay=delay, noise=1.5, isi=isi))
            for start in (0, 1500):
                result = run(adc, Config(adapt_from=start), timing)
                counts.append(errors_after(result, symbols, 6000))
        print("  %.2f %5d %5d %5d %5d" % (delay, *counts))


def study_adapt(timing):
    print("mu and leak, 40,000 symbols, noise 2.0, extra ISI, d = 0.4")
    symbols, adc = adc_samples(Stimulus(symbols=40000, seed=207, delay=0.4, noise=2.0, isi=CHANNEL_ISI))
    init = np.array(Config().initial_taps())
    print("  mu leak_en leak  rms e4 last 4000  tap distance  errors after 10000")
    for mu, leak_en, leak in ((4, 1, 10), (5, 1, 10), (6, 1, 10), (6, 1, 12), (6, 1, 14), (6, 0, 10), (7, 1, 12), (8, 1, 12)):
        result = run(adc, Config(kp=3, ki=4, mu=mu, leak_en=bool(leak_en), leak=leak), timing)
        e = np.array(result.lms_errors, dtype=float)
        distance = float(np.sqrt(np.sum((np.array(result.coefficients) - init) ** 2)))
        print("  %2d %7d %4d %17.2f %13.1f %19d" % (
            mu, leak_en, leak, np.sqrt(np.mean(e[-4000:] ** 2)), distance, errors_after(result, symbols, 10000)))


def study_robust(timing):
    print("loop gains with noise 3.0 and extra ISI, 16,000 symbols, d = 0.3")
    print("  kp ki  jitter  lock  slips  errors after 6000")
    for jitter in (0.0, 0.02):
        symbols, adc = adc_samples(Stimulus(symbols=16000, seed=211, delay=0.3, noise=3.0, jitter=jitter,
                                            jitter_period=2500, isi=CHANNEL_ISI))
        for kp, ki in ((3, 4), (3, 5), (4, 5), (3, 6)):
            result = run(adc, Config(kp=kp, ki=ki), timing)
            print("  %2d %2d %7.2f %5s %6d %8d" % (kp, ki, jitter, lock_symbol(phase_error(result, 0.3)),
                                                  len(result.slips), errors_after(result, symbols, 6000)))


def study_step(timing):
    print("lms step from the reset, 20,000 symbols, noise 1.5, extra ISI, leak 14")
    print("  d     mu  errors after 8000  slips  taps M-1, M+1")
    for delay in (0.6, 0.7):
        symbols, adc = adc_samples(Stimulus(symbols=20000, seed=206, delay=delay, noise=1.5, isi=CHANNEL_ISI))
        for mu in (4, 5, 6):
            result = run(adc, Config(mu=mu), timing)
            print("  %.2f %3d %18d %6d  %d, %d" % (delay, mu, errors_after(result, symbols, 8000), len(result.slips),
                                                  result.coefficients[7], result.coefficients[9]))


STUDIES = {
    "sign": study_sign,
    "loop": study_loop,
    "limits": study_limits,
    "levels": study_levels,
    "lms": study_lms,
    "acquire": study_acquire,
    "adapt": study_adapt,
    "robust": study_robust,
    "step": study_step,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("studies", nargs="*")
    parser.add_argument("--long", type=int, default=0, help="symbols of the long run")
    parser.add_argument("--mu", type=int, default=6)
    parser.add_argument("--leak", type=int, default=10, help="leak shift, -1 for leak_en low")
    args = parser.parse_args()
    timing = Timing()
    if args.long:
        cfg = Config(kp=3, ki=4, mu=args.mu, leak=max(args.leak, 0), leak_en=args.leak >= 0)
        study_long(timing, args.long, cfg)
        return
    for name in args.studies or list(STUDIES):
        STUDIES[name](timing)
        sys.stdout.flush()


if __name__ == "__main__":
    main()
