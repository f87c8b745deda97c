#!/usr/bin/env python3
"""usage: scripts/expected_fails.py REPORT.json --checks CHECK... --runs RUN...

Holds a sign-off report of a bench that is meant to fail to its expected misses:
in each named check every item of a named run fails, and every other item passes."""

import argparse
import json
import re
import sys

RUN = re.compile(r"test=(\w+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--checks", nargs="+", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    args = parser.parse_args()

    try:
        checks = json.load(open(args.report))["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"expected_fails: FAIL cannot read {args.report}: {error}")

    problems = []
    for name in args.checks:
        check = checks.get(name)
        if check is None or not check.get("items"):
            problems.append(f"{name}: not run or without items")
            continue
        failed = {run: 0 for run in args.runs}
        for item in check["items"]:
            match = RUN.search(item.get("name", ""))
            status = item.get("status")
            if match is None:
                if status != "pass":
                    problems.append(f"{name}: {item.get('name')} is {status}, and names no run")
                continue
            run = match.group(1)
            if run in failed:
                if status == "fail":
                    failed[run] += 1
                else:
                    problems.append(f"{name}: {item['name']} is {status}, expected to fail")
            elif status != "pass":
                problems.append(f"{name}: {item['name']} is {status}: {item.get('text', '')[:160]}")
        for run, count in failed.items():
            if count == 0:
                problems.append(f"{name}: no item of run {run}")
            else:
                print(f"expected_fails: {name} {run}: {count} items fail as expected")

    for problem in problems:
        print(f"expected_fails: FAIL {problem}")
    if problems:
        return 1
    print(f"expected_fails: pass, {', '.join(args.runs)} fail in {', '.join(args.checks)} and nothing else does")
    return 0


if __name__ == "__main__":
    sys.exit(main())
