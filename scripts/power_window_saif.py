#!/usr/bin/env python3
"""usage: scripts/power_window_saif.py FROM_SAIF TO_SAIF OUT_SAIF"""

import re
import sys

NET = re.compile(r"^(\s*\((?:\\.|[^\s\\])+\s+)((?:\(T[01ZXBC]\s+\d+\)\s*)+)\)\s*$")
COUNT = re.compile(r"\((T[01ZXBC])\s+(\d+)\)")
DURATION = re.compile(r"^\(DURATION\s+(\d+)\)\s*$")
STRUCTURE = re.compile(r"^\s*(//.*|\(SAIFILE|\(SAIFVERSION .*\)|\(DIRECTION .*\)|\(PROGRAM_NAME .*\)|\(DIVIDER .*\)"
                       r"|\(TIMESCALE .*\)|\(INSTANCE .*|\(NET|\)|)\s*$")


def fail(message):
    print(f"power_window_saif: FAIL {message}")
    sys.exit(1)


def counts(text, path, number):
    values = dict(COUNT.findall(text))
    if "TC" not in values or "T0" not in values or "T1" not in values:
        fail(f"{path}:{number}: no T0, T1 or TC")
    return values


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        sys.exit(2)
    from_path, to_path, out_path = sys.argv[1:]

    with open(from_path) as start, open(to_path) as end, open(out_path, "w") as out:
        durations = None
        nets = 0
        toggles = 0
        for number, (early, late) in enumerate(zip(start, end), 1):
            duration = DURATION.match(late)
            if duration:
                early_duration = DURATION.match(early)
                if not early_duration:
                    fail(f"line {number}: DURATION in {to_path} only")
                durations = (int(early_duration.group(1)), int(duration.group(1)))
                if durations[1] <= durations[0]:
                    fail(f"{to_path} ends at {durations[1]}, not after {from_path} at {durations[0]}")
                out.write(f"(DURATION {durations[1] - durations[0]})\n")
                continue

            net = NET.match(late)
            if net:
                early_net = NET.match(early)
                if not early_net or early_net.group(1) != net.group(1):
                    fail(f"line {number}: {late.strip()} against {early.strip()}")
                before = counts(early_net.group(2), from_path, number)
                after = counts(net.group(2), to_path, number)
                window = {}
                for kind, value in after.items():
                    window[kind] = int(value) - int(before.get(kind, 0))
                    if window[kind] < 0:
                        fail(f"line {number}: {kind} falls from {before[kind]} to {value}")
                fields = " ".join(f"({kind} {value})" for kind, value in window.items())
                out.write(f"{net.group(1)}{fields})\n")
                nets += 1
                toggles += window["TC"]
                continue

            if not STRUCTURE.match(late):
                fail(f"{to_path}:{number}: cannot read {late.strip()[:80]}")
            if early != late:
                fail(f"line {number}: the files part, {early.strip()[:60]} against {late.strip()[:60]}")
            out.write(late)

        if start.readline() or end.readline():
            fail(f"{from_path} and {to_path} differ in length")
        if durations is None:
            fail(f"no DURATION in {to_path}")
        if nets == 0:
            fail(f"no nets in {to_path}")

    print(f"power_window_saif: {nets} nets, {toggles} toggles in {durations[1] - durations[0]} time units "
          f"from {durations[0]} to {durations[1]}")


if __name__ == "__main__":
    main()
