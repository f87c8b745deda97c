#!/usr/bin/env python3
"""usage: scripts/drc_windows.py [--def DEF | --die WIDTH HEIGHT] RUN_FOLDER..."""

import argparse
import json
import math
import multiprocessing
import os
import re
import struct
import sys
import types
import xml.etree.ElementTree as ET

# asap7 cut layers V1 to V8, which only routing and the supply grid draw
VIA_LAYERS = "21,25,35,45,55,65,75,85"

GDS_HEADER = struct.Struct(">HBB")
UNITS, SREF, AREF, LAYER, XY, ENDEL = 0x03, 0x0A, 0x0B, 0x0D, 0x10, 0x11
WINDOW_NAME = re.compile(r"^window(\d+)\.gds$")
SEED_NAME = re.compile(r"seed[_-]?(\d+)$")
WINDOW_NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")


class InputError(Exception):
    pass


def read_named_boxes(path, what):
    """(line number, line, name, box in um) of each line NAME X0 Y0 X1 Y1 of a file"""
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise InputError(f"{path}: missing")
    found = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        try:
            if len(words) != 5:
                raise ValueError
            box = tuple(float(word) for word in words[1:])
        except ValueError:
            raise InputError(f"{path}:{number}: not {what} and a box: {line!r}")
        found.append((number, line, words[0], box))
    return found


def read_violations(drc_folder):
    """rule and box in um of each marker in a sign-off run's drc/violations.txt"""
    markers = os.path.join(drc_folder, "violations.txt")
    return [(markers, number, line, rule, box) for number, line, rule, box in read_named_boxes(markers, "a rule")]


def gds_real(data):
    exponent = (data[0] & 0x7F) - 64
    mantissa = int.from_bytes(data[1:8], "big") / float(1 << 56)
    return (-1 if data[0] & 0x80 else 1) * mantissa * 16.0 ** exponent


def via_box(path, layers):
    """bounding box in nm of the via shapes of a flat GDS"""
    try:
        data = open(path, "rb").read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    header = GDS_HEADER.unpack_from
    layer_of = struct.Struct(">h").unpack_from
    nm_per_unit = None
    x0 = y0 = math.inf
    x1 = y1 = -math.inf
    wanted = False
    position = 0
    end = len(data)
    while position < end:
        if position + 4 > end:
            raise InputError(f"{path}: broken GDS record at byte {position}")
        length, record, _ = header(data, position)
        if length < 4 or position + length > end:
            raise InputError(f"{path}: broken GDS record at byte {position}")
        if record == LAYER:
            wanted = layer_of(data, position + 4)[0] in layers
        elif record == XY:
            if wanted:
                values = struct.unpack_from(f">{(length - 4) // 4}i", data, position + 4)
                xs, ys = values[0::2], values[1::2]
                x0, y0, x1, y1 = min(x0, min(xs)), min(y0, min(ys)), max(x1, max(xs)), max(y1, max(ys))
        elif record == ENDEL:
            wanted = False
        elif record == UNITS:
            nm_per_unit = gds_real(data[position + 12:position + 20]) * 1e9
        elif record in (SREF, AREF):
            raise InputError(f"{path}: holds cell references, only flat clips are read")
        position += length

    if nm_per_unit is None:
        raise InputError(f"{path}: not a GDS file (no UNITS record)")
    if x0 == math.inf:
        raise InputError(f"{path}: no shapes on the via layers")
    return [value * nm_per_unit for value in (x0, y0, x1, y1)]


def die_from_def(path):
    scale = None
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = 1000.0 / float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    if scale is None:
                        raise InputError(f"{path}: DIEAREA before UNITS")
                    numbers = [float(word) * scale for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise InputError(f"{path}: DIEAREA is not a rectangle")
                    return numbers
                elif words[:1] == ["COMPONENTS"]:
                    break
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    raise InputError(f"{path}: no DIEAREA")


class Grid:
    def __init__(self, die, size, margin, border):
        self.die = die
        width, height = die[2] - die[0], die[3] - die[1]
        self.columns = math.ceil(width / size - 1e-9)
        self.rows = math.ceil(height / size - 1e-9)
        self.pitch = (width / self.columns, height / self.rows)
        self.margin = margin
        self.border = border

    @property
    def count(self):
        return self.columns * self.rows

    def box(self, index):
        column, row = index % self.columns, index // self.columns
        x0 = self.die[0] + column * self.pitch[0]
        y0 = self.die[1] + row * self.pitch[1]
        return [x0, y0, x0 + self.pitch[0], y0 + self.pitch[1]]

    def fits(self, index, clip):
        # each side of the via box lies within the margin of the window's side; at the die
        # edge the vias may stop short by up to the border, which holds no routing
        window = self.box(index)
        for side in range(4):
            outward = clip[side] - window[side] if side >= 2 else window[side] - clip[side]
            on_die_edge = abs(window[side] - self.die[side]) < 1.0
            shortfall = self.border if on_die_edge else self.margin
            if outward > self.margin or outward < -shortfall:
                return False
        return True

    def locate(self, path, clip):
        found = [index for index in range(self.count) if self.fits(index, clip)]
        if len(found) != 1:
            span = ", ".join(f"{value / 1000:.3f}" for value in clip)
            where = "no window" if not found else "windows " + ", ".join(map(str, found))
            raise InputError(f"{path}: vias span ({span}) um, which fits {where} of the grid")
        return found[0]

    def window_of(self, x, y, checked):
        """drawn window of a marker centre: the one holding it, else the nearest one whose clip holds it"""
        column = min(int((x - self.die[0]) // self.pitch[0]), self.columns - 1)
        row = min(int((y - self.die[1]) // self.pitch[1]), self.rows - 1)
        index = row * self.columns + column
        if index in checked:
            return index
        best = None
        for candidate in checked:
            box = self.box(candidate)
            dx = max(box[0] - x, 0.0, x - box[2])
            dy = max(box[1] - y, 0.0, y - box[3])
            if dx <= self.margin and dy <= self.margin and (best is None or dx + dy < best[0]):
                best = (dx + dy, candidate)
        return None if best is None else best[1]


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path))
    except OSError:
        raise InputError(f"{path}: missing")
    except ValueError as error:
        raise InputError(f"{path}: not JSON ({error})")
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise InputError(f"{path}: no drc check")
    figures = {name: value.get("value") if isinstance(value, dict) else value
               for name, value in drc.get("figures", {}).items()}
    for name in ("drc_violations", "drc_stock_markers"):
        if not isinstance(figures.get(name), int):
            raise InputError(f"{path}: drc check has no figure {name}")
    notes = [WINDOW_NOTE.search(note) for note in drc.get("notes", [])]
    notes = [note for note in notes if note]
    if not notes:
        raise InputError(f"{path}: drc check does not say how many windows it ran on")
    return report, drc, figures, (int(notes[0].group(1)), int(notes[0].group(2)))


def read_draw(folder, grid_for, layers, pool):
    draw = types.SimpleNamespace()
    draw.folder = folder.rstrip("/")
    report, drc, figures, (ran, total) = read_report(folder)
    draw.status = drc.get("status")
    layouts = [digest for path, digest in report.get("inputs", {}).items() if path.endswith("/6_final.gds")]
    if len(layouts) != 1:
        raise InputError(f"{folder}/report.json: not one 6_final.gds among the inputs")
    draw.layout = layouts[0]
    seed = report.get("seed")
    match = SEED_NAME.search(os.path.basename(draw.folder))
    draw.seed = str(seed) if seed is not None else match.group(1) if match else "not known"

    grid = grid_for(folder)
    if total != grid.count:
        raise InputError(f"{folder}: the report counts {total} windows, the grid of "
                         f"{grid.columns} x {grid.rows} holds {grid.count}")

    drc_folder = os.path.join(folder, "drc")
    clips = sorted((int(match.group(1)), name) for name in (os.listdir(drc_folder) if os.path.isdir(drc_folder) else [])
                   for match in [WINDOW_NAME.match(name)] if match)
    if not clips:
        raise InputError(f"{folder}: no window*.gds clips in drc/")
    if len(clips) != ran:
        raise InputError(f"{folder}: the report ran the deck on {ran} windows, drc/ holds {len(clips)} clips")

    paths = [os.path.join(drc_folder, name) for _, name in clips]
    boxes = pool.starmap(via_box, [(path, layers) for path in paths])
    draw.windows = {}
    for (number, _), path, box in zip(clips, paths, boxes):
        index = grid.locate(path, box)
        if index in draw.windows:
            raise InputError(f"{path}: window {index} was clipped twice")
        database = os.path.join(drc_folder, f"window{number}.lyrdb")
        try:
            if ET.parse(database).getroot().find("items") is None:
                raise InputError(f"{database}: no items")
        except (OSError, ET.ParseError) as error:
            raise InputError(f"{database}: unreadable ({error})")
        draw.windows[index] = {"violations": 0, "stock": 0}

    judged = {item["name"][5:] for item in drc.get("items", [])
              if item.get("name", "").startswith("rule/") and item.get("status") != "pass"}
    markers = os.path.join(drc_folder, "violations.txt")
    for markers, number, line, rule, box in read_violations(drc_folder):
        x0, y0, x1, y1 = (value * 1000 for value in box)
        index = grid.window_of((x0 + x1) / 2, (y0 + y1) / 2, draw.windows)
        if index is None:
            raise InputError(f"{markers}:{number}: marker outside every checked window: {line!r}")
        draw.windows[index]["violations" if rule in judged else "stock"] += 1

    draw.violations = sum(window["violations"] for window in draw.windows.values())
    draw.stock = sum(window["stock"] for window in draw.windows.values())
    if (draw.violations, draw.stock) != (figures["drc_violations"], figures["drc_stock_markers"]):
        raise InputError(f"{markers}: {draw.violations} violations and {draw.stock} stock markers, the report says "
                         f"{figures['drc_violations']} and {figures['drc_stock_markers']}")
    draw.failed = sorted(index for index, window in draw.windows.items() if window["violations"])
    draw.passed = draw.status == "pass" and not draw.failed
    return draw, grid


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule]


def ranges(indices):
    indices = sorted(indices)
    parts = []
    start = previous = None
    for index in indices + [None]:
        if previous is not None and index == previous + 1:
            previous = index
            continue
        if start is not None:
            parts.append(str(start) if start == previous else f"{start}-{previous}")
        start = previous = index
    return ", ".join(parts) if parts else "none"


def record(draws, grid):
    die = grid.die
    layouts = sorted({draw.layout for draw in draws})
    lines = ["DRC window coverage", "===================", ""]
    lines += [f"Layout ``{layouts[0][:12]}`` (SHA-256 of 6_final.gds), die {(die[2] - die[0]) / 1000:.2f} x "
              f"{(die[3] - die[1]) / 1000:.2f} um, {grid.columns} x {grid.rows} = {grid.count} windows of "
              f"{grid.pitch[0] / 1000:.3f} x {grid.pitch[1] / 1000:.3f} um. A window's index is "
              f"row x {grid.columns} + column, counted from the lower left corner.", ""]

    lines += ["Draws", "-----", ""]
    rows = []
    for draw in draws:
        rows.append([draw.folder, draw.seed, len(draw.windows), draw.violations, draw.stock,
                     "pass" if draw.passed else "FAIL"])
    lines += table(["folder", "seed", "windows", "violations", "stock markers", "drc"], rows) + [""]

    lines += ["Windows of each draw", "--------------------", ""]
    rows = []
    for draw in draws:
        failed = ", ".join(f"{index} ({draw.windows[index]['violations']})" for index in draw.failed) or "none"
        rows.append([os.path.basename(draw.folder), ranges(draw.windows), failed])
    lines += table(["draw", "windows", "windows with violations"], rows) + [""]

    checked = {}
    for draw in draws:
        for index in draw.windows:
            checked[index] = checked.get(index, 0) + 1
    missing = [index for index in range(grid.count) if index not in checked]
    lines += ["Coverage", "--------", ""]
    lines += [f"{len(checked)} of {grid.count} windows were checked at least once "
              f"({100.0 * len(checked) / grid.count:.1f}%) in {len(draws)} draws. The map gives how often "
              "each window was checked, top row first, with ``.`` for none.", "", "::", ""]
    for row in reversed(range(grid.rows)):
        marks = [checked.get(row * grid.columns + column, 0) for column in range(grid.columns)]
        lines.append(f"   {row:2d}  " + " ".join("." if mark == 0 else str(mark) if mark < 10 else "+" for mark in marks))
    lines += ["       " + " ".join(str(column % 10) for column in range(grid.columns)), ""]
    lines += [f"Windows not yet checked ({len(missing)}): {ranges(missing)}.", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="DRC window coverage of sign-off run folders")
    parser.add_argument("folders", nargs="+", metavar="RUN_FOLDER")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--def", dest="def_file", help="DEF whose DIEAREA gives the die (default: each folder's layout/final.def)")
    source.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um, corner at the origin")
    parser.add_argument("--window", type=float, default=10.0, help="largest window side in um (default 10)")
    parser.add_argument("--margin", type=float, default=1.0, help="how far in um a clip's vias may pass its window (default 1)")
    parser.add_argument("--border", type=float, default=3.0, help="die border in um that may hold no vias (default 3)")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="clips read at once (default 4)")
    parser.add_argument("--via-layers", default=VIA_LAYERS, help=f"GDS layers of the cuts (default {VIA_LAYERS})")
    parser.add_argument("--need", help="file of named boxes in um (NAME X0 Y0 X1 Y1) whose windows must all be checked")
    options = parser.parse_args()

    layers = {int(layer) for layer in options.via_layers.split(",")}
    grids = {}

    def grid_for(folder):
        if options.die:
            die = [0.0, 0.0, options.die[0] * 1000, options.die[1] * 1000]
        else:
            die = die_from_def(options.def_file or os.path.join(folder, "layout", "final.def"))
        key = tuple(die)
        if key not in grids:
            grids[key] = Grid(die, options.window * 1000, options.margin * 1000, options.border * 1000)
        return grids[key]

    try:
        draws = []
        with multiprocessing.Pool(options.jobs) as pool:
            for folder in options.folders:
                draw, grid = read_draw(folder, grid_for, layers, pool)
                draws.append(draw)
        if len(grids) > 1:
            raise InputError("the folders' dies differ: " + "; ".join(
                " ".join(f"{value / 1000:g}" for value in die) for die in grids))
        layouts = {}
        for draw in draws:
            layouts.setdefault(draw.layout, []).append(draw.folder)
        if len(layouts) > 1:
            raise InputError("the folders checked different layouts: " + "; ".join(
                f"{digest[:12]} in {', '.join(folders)}" for digest, folders in layouts.items()))
    except InputError as error:
        print(f"drc_windows: FAIL {error}", file=sys.stderr)
        return 2

    print(record(draws, grid))
    failed = [draw for draw in draws if not draw.passed]
    for draw in failed:
        print(f"drc_windows: FAIL {draw.folder}: drc {draw.status}, windows with violations: "
              f"{ranges(draw.failed)}", file=sys.stderr)
    if options.need:
        try:
            needed = needed_windows(options.need, grid)
        except InputError as error:
            print(f"drc_windows: FAIL {error}", file=sys.stderr)
            return 2
        checked = {index for draw in draws for index in draw.windows}
        unchecked = sorted(set(needed) - checked)
        print(f"Needed windows ({len(needed)}, from {options.need}): {ranges(sorted(needed))}; "
              f"not checked by any draw ({len(unchecked)}): {ranges(unchecked)}.")
        if unchecked:
            names = sorted({name for index in unchecked for name in needed[index]})
            print(f"drc_windows: FAIL {len(unchecked)} needed windows unchecked, holding {', '.join(names[:8])}"
                  + (f" and {len(names) - 8} more" if len(names) > 8 else ""), file=sys.stderr)
            return 1
    return 1 if failed else 0


def needed_windows(path, grid):
    """index of each window that a named box of the file overlaps, with the names"""
    needed = {}
    for _, _, name, box_um in read_named_boxes(path, "a name"):
        x0, y0, x1, y1 = (value * 1000 for value in box_um)
        for index in range(grid.count):
            box = grid.box(index)
            if x0 <= box[2] and box[0] <= x1 and y0 <= box[3] and box[1] <= y1:
                needed.setdefault(index, set()).add(name)
    if not needed:
        raise InputError(f"{path}: no box")
    return needed


if __name__ == "__main__":
    sys.exit(main())
