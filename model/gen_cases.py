#!/usr/bin/env python3
import argparse
import dataclasses
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Stimulus, adc_samples
from prml_model import Config, Timing, run

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

LOOP_KP = 3
LOOP_KI = 4
STEERING = [0, 1, 2, 3, 0, 4, 5, 3]
TRACK_FROM = 500
ADAPT_FROM = 1500

CHANNEL_ISI = {-1: 0.05, 2: 0.04}


def frequency_ramp(symbols, delay, rate, ramp):
    # the offset is raised over ramp symbols because the loop does not pull in a step of that size
    time = np.arange(2 * symbols) / 2.0
    offset = rate * np.minimum(time, ramp) / ramp
    return delay + np.cumsum(offset) / 2.0


def ctrl(loop_en, lms_en, track_en, leak_en):
    return (loop_en << 4) | (lms_en << 5) | (track_en << 6) | (leak_en << 7)


def ready_one_in_ten(cycle):
    return cycle % 10 != 9


CASES = {
    "workload": dict(
        stim=Stimulus(symbols=20000, seed=101, delay=0.1, noise=2.0, isi=CHANNEL_ISI),
        cfg=Config(kp=LOOP_KP, ki=LOOP_KI, adapt_from=ADAPT_FROM),
        ready=ready_one_in_ten,
        settle=4000,
    ),
    "openloop": dict(
        stim=Stimulus(symbols=8000, seed=102, delay=0.0, noise=3.0),
        cfg=Config(kp=LOOP_KP, ki=LOOP_KI, loop_en=False, lms_en=False, track_en=False, leak_en=False),
        settle=512,
        exact=True,
    ),
    "lock": dict(
        stim=Stimulus(symbols=12000, seed=103, delay=0.3, noise=2.0),
        cfg=Config(kp=LOOP_KP, ki=LOOP_KI, adapt_from=ADAPT_FROM),
        settle=3000,
    ),
    "phase_low": dict(
        stim=Stimulus(symbols=20000, seed=104, delay=0.1, noise=2.0, jitter=0.02, jitter_period=2500),
        cfg=Config(kp=LOOP_KP, ki=LOOP_KI, phase_init=0x0333, adapt_from=ADAPT_FROM),
        settle=2000,
    ),
    "phase_high": dict(
        stim=Stimulus(symbols=20000, seed=105, delay=-0.1, noise=2.0, jitter=0.02, jitter_period=2500),
        cfg=Config(kp=LOOP_KP, ki=LOOP_KI, phase_init=0x3CCD, adapt_from=ADAPT_FROM),
        settle=2000,
    ),
    "slip": dict(
        stim=Stimulus(symbols=12000, seed=112, delay=frequency_ramp(12000, 0.1, -0.008, 5000), noise=2.0),
        cfg=Config(kp=LOOP_KP, ki=LOOP_KI, lms_en=False, track_en=False, leak_en=False),
        settle=5000,
    ),
    "levels_p2": dict(
        stim=Stimulus(symbols=6000, seed=106, pattern=[2, 7], branch_offsets={(2, 7): 5.0}),
        cfg=Config(kp=LOOP_KP, ki=LOOP_KI, loop_en=False, lms_en=False, leak_en=False, adapt_from=TRACK_FROM),
        settle=1000,
        levels=True,
    ),
    "levels_p4": dict(
        stim=Stimulus(symbols=6000, seed=107, pattern=STEERING, branch_offsets={(3, 0): -5.0}),
        cfg=Config(kp=LOOP_KP, ki=LOOP_KI, loop_en=False, lms_en=False, leak_en=False, adapt_from=TRACK_FROM),
        settle=1000,
        levels=True,
    ),
    "levels_p3": dict(
        stim=Stimulus(symbols=6000, seed=110, pattern=[1, 7, 4], branch_offsets={(1, 7): 5.0, (7, 4): -4.0, (4, 1): 3.0}),
        cfg=Config(kp=LOOP_KP, ki=LOOP_KI, loop_en=False, lms_en=False, leak_en=False, adapt_from=TRACK_FROM),
        settle=1000,
        levels=True,
    ),
    "lms_early": dict(
        stim=Stimulus(symbols=20000, seed=108, delay=0.15, noise=1.5, isi=CHANNEL_ISI),
        cfg=Config(kp=LOOP_KP, ki=LOOP_KI, adapt_from=ADAPT_FROM),
        settle=8000,
        compare_lms_off=True,
    ),
    "lms_late": dict(
        stim=Stimulus(symbols=20000, seed=109, delay=0.6, noise=1.5, isi=CHANNEL_ISI),
        cfg=Config(kp=LOOP_KP, ki=LOOP_KI, adapt_from=ADAPT_FROM),
        settle=8000,
        compare_lms_off=True,
    ),
    "lms_isi": dict(
        stim=Stimulus(symbols=20000, seed=111, delay=0.6, noise=1.5, isi={-1: 0.07, 1: 0.05, 2: 0.05}),
        cfg=Config(kp=LOOP_KP, ki=LOOP_KI, adapt_from=ADAPT_FROM),
        settle=8000,
        compare_lms_off=True,
    ),
}


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, int(value) & mask))


def align(decided, symbols, settle, search=8):
    best = None
    for offset in range(search):
        count = min(len(decided) - offset, len(symbols))
        window = slice(settle, count)
        got = decided[offset:offset + count][window]
        want = symbols[:count][window]
        valid = got >= 0
        errors = int(np.sum((got != want) & valid))
        if best is None or errors < best[1]:
            best = (offset, errors, int(np.sum(valid)))
    return best


def register_writes(cfg):
    enables = ctrl(cfg.loop_en, cfg.lms_en, cfg.track_en, cfg.leak_en)
    if cfg.adapt_from:
        writes = [("CTRL", ctrl(cfg.loop_en, False, False, cfg.leak_en))]
        writes.append(("CTRL from sample %d" % (4 * cfg.adapt_from), enables))
    else:
        writes = [("CTRL", enables)]
    writes.append(("LOOP", cfg.kp | (cfg.ki << 4)))
    if (cfg.lms_en or cfg.leak_en) and (cfg.mu, cfg.leak) != (6, 10):
        writes.append(("ADAPT", cfg.mu | (cfg.leak << 8)))
    if cfg.phase_init != 0x2000:
        writes.append(("PHASE_INIT", cfg.phase_init))
    if cfg.coef_init is not None:
        for i, value in enumerate(cfg.coef_init):
            default = 256 if i == cfg.taps // 2 else 0
            if value != default:
                writes.append(("COEF_INIT[%d]" % i, value & 0x3FF))
    return writes


def generate(name, spec, timing, out_dir):
    stim = spec["stim"]
    cfg = spec["cfg"]
    symbols, adc = adc_samples(stim)
    result = run(adc, cfg, timing, fifo_ready=spec.get("ready"))

    write_hex(os.path.join(out_dir, name + "_adc.hex"), adc, 2)
    write_hex(os.path.join(out_dir, name + "_sym.hex"), symbols, 1)

    offset, errors, compared = align(result.decided, symbols, spec["settle"])
    summary = dict(
        name=name, samples=len(adc), symbols=len(symbols), offset=offset,
        errors=errors, compared=compared, settle=spec["settle"],
        slips=len(result.slips), phase_end=int(result.phase[-1]),
        integ_end=int(result.integ[-1] >> 8), clipped=int(np.sum(np.abs(adc) >= 127)),
        coefficients=result.coefficients, writes=register_writes(cfg),
        fifo=(result.fifo.high, result.fifo.drops, result.fifo.level),
    )

    if spec.get("compare_lms_off"):
        reference = run(adc, dataclasses.replace(cfg, lms_en=False), timing)
        summary["lms_off_errors"] = align(reference.decided, symbols, spec["settle"])[1]

    if spec.get("exact"):
        decided = result.decided
        valid = decided >= 0
        codes = (result.rel[valid] << 3) | decided[valid]
        write_hex(os.path.join(out_dir, name + "_exp.hex"), codes, 2)
        summary["exp_count"] = int(np.sum(valid))
        odd = run(adc[1:], cfg, timing)
        valid_odd = odd.decided >= 0
        codes_odd = (odd.rel[valid_odd] << 3) | odd.decided[valid_odd]
        write_hex(os.path.join(out_dir, name + "_exp_odd.hex"), codes_odd, 2)
        summary["odd_errors"] = align(odd.decided, symbols, 0)[1]

    if spec.get("levels"):
        write_hex(os.path.join(out_dir, name + "_levels.hex"), result.levels.reshape(-1), 3)
        summary["levels"] = result.levels.copy()

    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASE_DIR)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    timing = Timing()
    for name, spec in CASES.items():
        if args.only and name not in args.only:
            continue
        summary = generate(name, spec, timing, args.out)
        print("%-10s samples %6d offset %d errors %d of %d after %d slips %d phase %5d integ %d fifo high %d drops %d level %d clipped %d" % (
            name, summary["samples"], summary["offset"], summary["errors"], summary["compared"],
            summary["settle"], summary["slips"], summary["phase_end"], summary["integ_end"],
            *summary["fifo"], summary["clipped"]))
        print("           writes", ", ".join("%s=0x%04x" % w for w in summary["writes"]))
        print("           coef", summary["coefficients"])
        if "lms_off_errors" in summary:
            print("           errors with lms_en low %d" % summary["lms_off_errors"])
        if "exp_count" in summary:
            print("           exp symbols %d, odd-grid errors %d" % (summary["exp_count"], summary["odd_errors"]))
        if "levels" in summary:
            print("           levels\n" + "\n".join("             " + " ".join("%5d" % v for v in row) for row in summary["levels"]))


if __name__ == "__main__":
    main()
