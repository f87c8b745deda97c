#!/usr/bin/env python3
"""Setup endpoints that fail in one timing run, by unit, with their slack in another.

Reads the sign-off command's timing tables (timing/func/SS/sta.tsv) of a run before
and a run after, and prints an rst table of the endpoints that fail before: count and
worst slack before, and how many of them fail after, with their worst slack there.
"""
import argparse
import collections
import sys


def slacks(path):
    table = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "max", "setup"]:
                continue
            if len(fields) != 7:
                sys.exit(f"endpoint_table: {path}:{number}: {len(fields)} fields, not 7")
            try:
                slack = float(fields[4])
            except ValueError:
                sys.exit(f"endpoint_table: {path}:{number}: slack '{fields[4]}' is not a number")
            endpoint = fields[5]
            table[endpoint] = min(slack, table.get(endpoint, slack))
    if not table:
        sys.exit(f"endpoint_table: {path} holds no setup slack")
    return table


def unit(endpoint, depth):
    instance = endpoint.rsplit("/", 1)[0]
    parts = [part for part in instance.split(".") if part.startswith("u_")]
    return ".".join(parts[:depth]) or "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()

    before = slacks(args.before)
    after = slacks(args.after)
    groups = collections.defaultdict(list)
    for endpoint, slack in before.items():
        if slack < 0:
            groups[unit(endpoint, args.depth)].append(endpoint)

    rows = []
    for name, endpoints in groups.items():
        found = [after[endpoint] for endpoint in endpoints if endpoint in after]
        rows.append((name, len(endpoints), min(before[endpoint] for endpoint in endpoints),
                     sum(slack < 0 for slack in found), min(found) if found else None,
                     len(endpoints) - len(found)))
    rows.sort(key=lambda row: (-row[1], row[0]))

    header = ("unit", "failing before", "worst before (ps)", "failing after", "worst after (ps)", "not timed after")
    body = [(name, str(count), f"{worst * 1000:.1f}", str(failing),
             "" if found is None else f"{found * 1000:.1f}", str(missing))
            for name, count, worst, failing, found, missing in rows]
    total = sum(row[1] for row in rows)
    body.append(("all", str(total), f"{min((row[2] for row in rows), default=0) * 1000:.1f}",
                 str(sum(row[3] for row in rows)),
                 f"{min((row[4] for row in rows if row[4] is not None), default=0) * 1000:.1f}",
                 str(sum(row[5] for row in rows))))
    widths = [max(len(cells[column]) for cells in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for cells in body:
        print(" ".join(cell.ljust(width) for cell, width in zip(cells, widths)))
    print(rule)
    print(f"\nendpoint_table: {total} endpoints fail before, {sum(row[3] for row in rows)} of them after, "
          f"{sum(row[5] for row in rows)} not timed after")


if __name__ == "__main__":
    main()
