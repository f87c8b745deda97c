#!/usr/bin/env python3
import argparse
import json
import sys

OUTLINE_GOALS = ("die_width_um", "die_height_um")


def main():
    parser = argparse.ArgumentParser(description="die goals of one sign-off run on its own or the other outline's layout")
    parser.add_argument("report", help="report.json of a run with --only placement,goals")
    parser.add_argument("def_file", metavar="DEF", help="the layout that the run was pointed at")
    parser.add_argument("layout", choices=("own", "other"), help="whose outline the layout is")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f"outline_swap: FAIL, no report ({error})")
        return 1
    name = report.get("name", "?")
    label = f"{name} on {args.def_file}"
    if args.def_file not in report.get("inputs", {}):
        print(f"outline_swap: FAIL {label}, the run read {', '.join(report.get('inputs', {})) or 'nothing'}")
        return 1

    items = {item["name"]: item for item in report.get("checks", {}).get("goals", {}).get("items", [])}
    missing = [goal for goal in OUTLINE_GOALS + ("die_area_um2",) if goal not in items]
    if missing:
        print(f"outline_swap: FAIL {label}, no goal {', '.join(missing)} in the report")
        return 1
    for goal in ("die_area_um2",) + OUTLINE_GOALS:
        print(f"outline_swap: {label}: {goal} {items[goal]['status']}, {items[goal]['text']}")

    statuses = [items[goal]["status"] for goal in OUTLINE_GOALS]
    unknown = [status for status in statuses if status not in ("pass", "fail")]
    if unknown:
        print(f"outline_swap: FAIL {label}, die goals judged {', '.join(statuses)}")
        return 1
    # the other outline has the same area, so only its width or height can tell it apart
    if args.layout == "own" and statuses != ["pass", "pass"]:
        print(f"outline_swap: FAIL {label}, its own outline fails the die goals")
        return 1
    if args.layout == "other" and "fail" not in statuses:
        print(f"outline_swap: FAIL {label}, the other outline passes the die goals")
        return 1
    verdict = "passes on its own outline" if args.layout == "own" else "fails on the other outline"
    print(f"outline_swap: pass, {label} {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
