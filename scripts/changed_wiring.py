#!/usr/bin/env python3
"""usage: scripts/changed_wiring.py START.def FINAL.def [--boxes FILE]"""

import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"^\s*- (\S+)(.*?);\s*$", re.S | re.M)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")


def nets_of(path):
    """each net's routing statement, keyed by name, from the NETS section"""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"changed_wiring: {path} has no UNITS or NETS section")
    nets = {}
    for match in STATEMENT.finditer(section.group(2)):
        name = match.group(1).replace("\\", "")
        body = match.group(2)
        routed = body.split("+ ROUTED", 1)
        nets[name] = routed[1] if len(routed) == 2 else ""
    if len(nets) != int(section.group(1)):
        sys.exit(f"changed_wiring: {path} declares {section.group(1)} nets and holds {len(nets)}")
    return nets, int(units.group(1))


def elements(routing):
    """the routing's wires and vias as (layer, kind, text, points), points in database units"""
    found = set()
    for part in re.split(r"\s+NEW\s+", routing.strip()):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        # a patch's RECT gives offsets from the point before it
        located, rect, _ = part.partition(" RECT ")
        if rect:
            kind = "patch"
        elif re.search(r"\)\s+[A-Za-z]\w*\s*$", part):
            kind = "via"
        else:
            kind = "wire"
        points = []
        last = (0, 0)
        for x, y, _ in POINT.findall(located):
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(point)
            last = point
        found.add((layer, kind, " ".join(words), tuple(points)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--boxes", help="file for the box of each changed wire, patch and via, in um")
    args = parser.parse_args()

    start, units = nets_of(args.start)
    final, final_units = nets_of(args.final)
    if units != final_units:
        sys.exit("changed_wiring: the two DEFs have different units")

    layers = collections.Counter()
    rows = []
    for name in sorted(set(start) | set(final)):
        before = elements(start.get(name, ""))
        after = elements(final.get(name, ""))
        if before == after:
            continue
        changed = before ^ after
        touched = sorted({f"{layer} {kind}" for layer, kind, _, _ in changed})
        for item in touched:
            layers[item] += 1
        points = [point for element in changed for point in element[3]]
        x0 = min(x for x, _ in points) / units
        y0 = min(y for _, y in points) / units
        x1 = max(x for x, _ in points) / units
        y1 = max(y for _, y in points) / units
        state = "new" if name not in start else "removed" if name not in final else "changed"
        pieces = []
        for element in changed:
            xs = [x for x, _ in element[3]]
            ys = [y for _, y in element[3]]
            pieces.append((min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        rows.append((name, state, touched, (x0, y0, x1, y1), pieces))

    print(f"changed_wiring: {len(rows)} nets with changed wiring of {len(final)} in {args.final}")
    for item in sorted(layers, key=lambda text: (int(re.sub(r"\D", "", text.split()[0]) or 0), text)):
        print(f"  {item}: {layers[item]} nets")
    for name, state, touched, box, _ in rows:
        print(f"  {name} {state}: {', '.join(touched)}; {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}")
    if args.boxes:
        # one box for each wire, patch or via that was added or taken away
        with open(args.boxes, "w") as handle:
            for name, _, _, _, pieces in rows:
                for box in sorted(set(pieces)):
                    handle.write(f"{name} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}\n")


if __name__ == "__main__":
    main()
