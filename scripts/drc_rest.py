#!/usr/bin/env python3
"""usage: scripts/drc_rest.py --gds GDS --def DEF (--coverage RST | --windows LIST) RUN_FOLDER..."""

import argparse
import collections
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import Grid, InputError, die_from_def, ranges, read_violations, table  # noqa: E402

DECK = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "drc", "asap7.lydrc")
RULE_COUNT = re.compile(r"\bran (\d+) rules\b")
LAYOUT_LINE = re.compile(r"^Layout ``([0-9a-f]+)``")
GRID_LINE = re.compile(r"(\d+) x (\d+) = (\d+) windows of ([\d.]+) x ([\d.]+) um")
LEFT_LINE = re.compile(r"^Windows not yet checked \((\d+)\): (.*)\.$")


def parse_windows(text):
    text = text.strip()
    if text == "none":
        return []
    windows = set()
    for part in re.split(r"[,\s]+", text):
        if not part:
            continue
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", part)
        if not match:
            raise InputError(f"not a window or a range of windows: {part!r}")
        first, last = int(match.group(1)), int(match.group(2) or match.group(1))
        if last < first:
            raise InputError(f"empty range of windows: {part!r}")
        windows.update(range(first, last + 1))
    return sorted(windows)


def read_coverage(path, grid):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    layout = shape = left = None
    for line in lines:
        layout = layout or LAYOUT_LINE.match(line)
        shape = shape or GRID_LINE.search(line)
        left = left or LEFT_LINE.match(line)
    if not (layout and shape and left):
        raise InputError(f"{path}: not a DRC window coverage record (no layout, grid or list of windows not yet checked)")

    columns, rows, count = (int(shape.group(number)) for number in (1, 2, 3))
    pitch = (float(shape.group(4)), float(shape.group(5)))
    if (columns, rows) != (grid.columns, grid.rows) or any(
            abs(value - mine / 1000) > 0.0005 for value, mine in zip(pitch, grid.pitch)):
        raise InputError(f"{path}: the record's grid of {columns} x {rows} windows of {pitch[0]} x {pitch[1]} um "
                         f"is not the DEF's {grid.columns} x {grid.rows} of {grid.pitch[0] / 1000:.3f} x "
                         f"{grid.pitch[1] / 1000:.3f} um")
    windows = parse_windows(left.group(2))
    if len(windows) != int(left.group(1)):
        raise InputError(f"{path}: the record counts {left.group(1)} windows not yet checked and lists {len(windows)}")
    return layout.group(1), windows


def read_runs(folders):
    """stock rules: every rule with markers in a run whose drc check passed"""
    stock = collections.Counter()
    learned, skipped, rule_counts = [], [], set()
    for folder in folders:
        path = os.path.join(folder, "report.json")
        try:
            drc = json.load(open(path))["checks"]["drc"]
            status = drc["status"]
        except OSError:
            raise InputError(f"{path}: missing")
        except (ValueError, KeyError, TypeError) as error:
            raise InputError(f"{path}: no drc check with a status ({error!r})")
        counts = [RULE_COUNT.search(item.get("text", "")) for item in drc.get("items", []) if item.get("name") == "deck"]
        counts = [int(match.group(1)) for match in counts if match]
        if len(counts) != 1:
            raise InputError(f"{path}: the drc check does not say how many rules the deck ran")
        rule_counts.add(counts[0])
        if status != "pass":
            skipped.append((folder, status))
            continue

        for _, _, _, rule, _ in read_violations(os.path.join(folder, "drc")):
            stock[rule] += 1
        learned.append(folder)

    if not learned:
        raise InputError("none of the run folders passed its drc check, so no stock rules can be learned")
    if len(rule_counts) > 1:
        raise InputError(f"the run folders' decks ran different numbers of rules: {sorted(rule_counts)}")
    return stock, learned, skipped, rule_counts.pop()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_clips(db, gds, grid, windows, margin, tap_pattern, tap_reach, folder):
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise InputError(f"{gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{gds}: {len(tops)} top cells, expected one")
    top = tops[0]
    layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
    taps = [(instance.dbbox(), instance.cell_inst) for instance in top.each_inst()
            if fnmatch.fnmatchcase(instance.cell.name, tap_pattern)]

    clips = {}
    for index in windows:
        x0, y0, x1, y1 = (value / 1000 for value in grid.box(index))
        area = db.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
        cell = layout.cell(layout.clip(top.cell_index(), area))
        cell.flatten(-1, True)

        # the latch-up rule looks for a tap up to its reach away, far past the margin, so the
        # clip also holds the whole tap cells within that reach
        reach = db.DBox(x0 - tap_reach, y0 - tap_reach, x1 + tap_reach, y1 + tap_reach)
        nearby = layout.create_cell(f"{top.name}_taps")
        count = 0
        for box, array in taps:
            if box.overlaps(reach):
                nearby.insert(array)
                count += 1
        nearby.flatten(-1, False)

        # the deck reports markers per cell, so a flat clip keeps them in die coordinates
        clip = db.Layout()
        clip.dbu = layout.dbu
        clip_top = clip.create_cell(top.name)
        shapes = 0
        for layer, info in layers:
            source = cell.shapes(layer)
            shapes += source.size()
            clip_top.shapes(clip.layer(info)).insert(source)
            clip_top.shapes(clip.layer(info)).insert(nearby.shapes(layer))
        layout.delete_cell(cell.cell_index())
        layout.delete_cell(nearby.cell_index())
        if shapes == 0:
            raise InputError(f"{gds}: window {index} clips no shapes")

        path = os.path.join(folder, f"window{index}.gds")
        clip.write(path)
        clips[index] = (path, count)
    return top.name, len(taps), clips


def run_deck(klayout, deck, clip, database, log):
    if os.path.exists(database):
        os.remove(database)
    start = time.monotonic()
    command = [klayout, "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(clip)}",
               "-rd", f"report_file={os.path.abspath(database)}"]
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
    except OSError as error:
        raise InputError(f"{klayout}: {error.strerror}")
    if code != 0:
        text = open(log).read().strip().splitlines()
        errors = [line.strip() for line in text if line.lstrip().startswith("ERROR")] or text[-3:]
        raise InputError(f"{clip}: the deck stopped with code {code}: {' | '.join(errors[:3])}")
    if not os.path.exists(database):
        raise InputError(f"{clip}: the deck wrote no report, see {log}")
    return time.monotonic() - start


def marker_box(db, item):
    box = db.DBox()
    for value in item.each_value():
        if value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_box():
            box += value.box()
        elif value.is_path():
            box += value.path().bbox()
        elif value.is_text():
            box += value.text().bbox()
    return box


def rule_name(category):
    # the kit deck leaves M1.S.2 without a name, and a missing comma runs a dozen names into their
    # descriptions (LIG.SDT.S.8LIG.SDT.S.8 : ...), so these are cut back to the rule
    name = category.name().strip()
    if not name:
        return category.description.split(" : ")[0].strip()
    if " : " in name:
        name = name.split(" : ")[0].strip()
        half = len(name) // 2
        if len(name) % 2 == 0 and name[:half] == name[half:]:
            name = name[:half]
    return name


def read_markers(db, rdb, database, top, grid, index, margin, rule_count):
    report = rdb.ReportDatabase("")
    try:
        report.load(database)
    except RuntimeError as error:
        raise InputError(f"{database}: unreadable ({error})")
    categories = sum(1 for _ in report.each_category())
    if categories != rule_count:
        raise InputError(f"{database}: the deck ran {categories} rules, the sign-off runs' deck {rule_count}")

    # on a side at the die edge the window takes in its margin, which holds no shapes to cut
    x0, y0, x1, y1 = (value / 1000 for value in grid.box(index))
    die = [value / 1000 for value in grid.die]
    low_x = x0 - margin if abs(x0 - die[0]) < 0.001 else x0
    low_y = y0 - margin if abs(y0 - die[1]) < 0.001 else y0
    high_x = x1 + margin if abs(x1 - die[2]) < 0.001 else x1
    high_y = y1 + margin if abs(y1 - die[3]) < 0.001 else y1

    kept = collections.Counter()
    places = collections.defaultdict(list)
    dropped = 0
    for item in report.each_item():
        rule = rule_name(report.category_by_id(item.category_id()))
        if not rule or " " in rule:
            raise InputError(f"{database}: a rule without a name: {rule!r}")
        cell = report.cell_by_id(item.cell_id()).name()
        if cell != top:
            raise InputError(f"{database}: marker of {rule} in cell {cell}, the clip is flat {top}")
        box = marker_box(db, item)
        if box.empty():
            raise InputError(f"{database}: marker of {rule} has no shape")
        centre = box.center()
        if low_x <= centre.x < high_x and low_y <= centre.y < high_y:
            kept[rule] += 1
            places[rule].append((centre.x, centre.y))
        else:
            dropped += 1
    return kept, places, dropped


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def record(options, version, grid, layout, windows, results, stock, learned, skipped, rule_count, times, verdict):
    lines = ["DRC of the windows no draw checked", "==================================", ""]
    lines += [f"Layout ``{layout[:12]}`` (SHA-256 of ``{options.gds}``), {grid.columns} x {grid.rows} = {grid.count} "
              f"windows of {grid.pitch[0] / 1000:.3f} x {grid.pitch[1] / 1000:.3f} um, index row x {grid.columns} "
              "+ column from the lower left corner. Each window was clipped flat from the GDS with a margin of "
              f"{options.margin:g} um and checked with the kit deck ``{options.deck}`` ({rule_count} rules) in "
              f"{version} batch mode. A marker counts for the window when its centre lies inside the window "
              "proper, and on the die's outer sides also in the margin. Markers in the rest of the margin come "
              "from the cut and are dropped. The latch-up rule ACTIVE.LUP.1 looks for a tap up to 30 um away, "
              f"so each clip also holds the whole tap cells (``{options.taps}``) within {options.tap_reach:g} um "
              "of its window.", ""]

    lines += ["Stock rules", "-----------", ""]
    sources = count(len(learned), "run folder")
    if skipped:
        sources += ", leaving out those whose drc check failed: " + ", ".join(f"``{folder}``" for folder, _ in skipped)
    lines += ["The rules below had markers in sign-off runs whose drc check passed, so sign-off does not judge "
              f"them. They were learned from {sources}.", ""]
    lines += table(["rule", "markers in the runs"], sorted(stock.items())) + [""]

    lines += ["Windows", "-------", ""]
    totals = collections.Counter()
    for result in results.values():
        totals.update(result["kept"])
    judged = sorted(rule for rule in totals if rule not in stock)
    rules = judged + sorted(rule for rule in totals if rule in stock)
    if windows:
        lines += [f"{len(windows)} windows: {ranges(windows)}. Marker counts per window and rule, with judged "
                  "rules first.", ""]
        rows = []
        for index in windows:
            result = results[index]
            rows.append([index, index % grid.columns, index // grid.columns]
                        + [result["kept"].get(rule, 0) for rule in rules]
                        + [result["dropped"], result["taps"], f"{result['seconds']:.0f}"])
        header = ["window", "column", "row"] + [f"{rule} (judged)" if rule in judged else rule for rule in rules]
        lines += table(header + ["margin", "taps", "seconds"], rows) + [""]
    else:
        lines += ["Every window was checked by a draw, so none was left for this check.", ""]

    lines += ["Rules", "-----", ""]
    if rules:
        rows = []
        for rule in rules:
            hit = [index for index in windows if results[index]["kept"].get(rule)]
            rows.append([rule, "judged" if rule in judged else "stock", totals[rule], len(hit), ranges(hit)])
        lines += table(["rule", "class", "markers", "windows", "in windows"], rows) + [""]
    else:
        lines += ["No markers inside the windows.", ""]

    lines += ["Verdict", "-------", ""]
    violations = sum(totals[rule] for rule in judged)
    lines += [f"**{verdict}**: {count(violations, 'marker')} of judged rules and "
              f"{count(sum(totals.values()) - violations, 'stock marker')} in {count(len(windows), 'window')}. "
              f"Clipping took {times['clip']:.0f} s and the deck {times['deck']:.0f} s with up to "
              f"{options.jobs} clips at once, {times['total']:.0f} s in all.", ""]
    if judged:
        for rule in judged:
            for index in windows:
                spots = results[index]["places"].get(rule)
                if spots:
                    where = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in spots[:5])
                    more = f" and {len(spots) - 5} more" if len(spots) > 5 else ""
                    lines.append(f"- {rule} in window {index} ({len(spots)}): {where}{more}")
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="the kit DRC deck on the die windows that no sign-off draw checked")
    parser.add_argument("folders", nargs="+", metavar="RUN_FOLDER", help="sign-off run folders to learn the stock rules from")
    parser.add_argument("--gds", required=True, help="final GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose DIEAREA gives the die")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--coverage", help="record of scripts/drc_windows.py, whose windows not yet checked are run")
    source.add_argument("--windows", help="window indices and ranges, such as 30,92 or 14-16")
    parser.add_argument("--deck", default=DECK, help=f"KLayout DRC deck (default {DECK})")
    parser.add_argument("--klayout", default="klayout", help="KLayout binary (default klayout)")
    parser.add_argument("--window", type=float, default=10.0, help="largest window side in um (default 10)")
    parser.add_argument("--margin", type=float, default=1.0, help="clip margin around a window in um (default 1)")
    parser.add_argument("--taps", default="TAPCELL*", help="name pattern of the tap cells (default TAPCELL*)")
    parser.add_argument("--tap-reach", type=float, default=30.0,
                        help="how far in um around a window tap cells are added (default 30, the latch-up rule)")
    parser.add_argument("--work", default="build/signoff/drc_rest", help="folder for clips, reports and logs")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="clips checked at once (default 4)")
    options = parser.parse_args()

    start = time.monotonic()
    times = {}
    try:
        try:
            import klayout.db as db
            import klayout.rdb as rdb
        except ImportError as error:
            raise InputError(f"the klayout module is missing ({error})")
        if not os.path.isfile(options.deck):
            raise InputError(f"{options.deck}: no such deck")
        if not os.path.isfile(options.gds):
            raise InputError(f"{options.gds}: no such GDS")
        try:
            version = subprocess.run([options.klayout, "-v"], capture_output=True, text=True,
                                     check=True).stdout.strip()
        except (OSError, subprocess.CalledProcessError) as error:
            raise InputError(f"{options.klayout}: does not run ({error})")

        grid = Grid(die_from_def(options.def_file), options.window * 1000, options.margin * 1000, 0.0)
        layout = sha256(options.gds)
        if options.coverage:
            covered, windows = read_coverage(options.coverage, grid)
            if not layout.startswith(covered):
                raise InputError(f"{options.coverage}: the record is of layout {covered}, "
                                 f"{options.gds} is {layout[:12]}")
        else:
            windows = parse_windows(options.windows)
        outside = [index for index in windows if index >= grid.count]
        if outside:
            raise InputError(f"windows {ranges(outside)} are not on the grid of {grid.count}")
        stock, learned, skipped, rule_count = read_runs(options.folders)

        os.makedirs(options.work, exist_ok=True)
        top, tap_count, clips = write_clips(db, options.gds, grid, windows, options.margin, options.taps,
                                            options.tap_reach, options.work)
        if windows and not tap_count:
            raise InputError(f"{options.gds}: no instances of tap cells {options.taps}")
        times["clip"] = time.monotonic() - start

        results = {}
        with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
            jobs = {}
            for index, (clip, _) in clips.items():
                stem = os.path.join(options.work, f"window{index}")
                jobs[index] = pool.submit(run_deck, options.klayout, options.deck, clip, stem + ".lyrdb", stem + ".log")
            for index in windows:
                seconds = jobs[index].result()
                kept, places, dropped = read_markers(db, rdb, os.path.join(options.work, f"window{index}.lyrdb"),
                                                     top, grid, index, options.margin, rule_count)
                results[index] = {"kept": kept, "places": places, "dropped": dropped, "seconds": seconds,
                                  "taps": clips[index][1]}
        times["deck"] = time.monotonic() - start - times["clip"]
    except InputError as error:
        print(f"drc_rest: FAIL {error}", file=sys.stderr)
        return 2
    except Exception as error:
        traceback.print_exc()
        print(f"drc_rest: FAIL crashed: {error!r}", file=sys.stderr)
        return 2

    failed = {index: sorted(rule for rule in result["kept"] if rule not in stock)
              for index, result in results.items()}
    failed = {index: rules for index, rules in failed.items() if rules}
    verdict = "FAIL" if failed else "pass"
    times["total"] = time.monotonic() - start
    print(record(options, version, grid, layout, windows, results, stock, learned, skipped, rule_count, times, verdict))
    for index, rules in sorted(failed.items()):
        counts = ", ".join(f"{rule} ({results[index]['kept'][rule]})" for rule in rules)
        print(f"drc_rest: FAIL window {index}: {counts}", file=sys.stderr)
    print(f"drc_rest: {verdict} {count(len(windows), 'window')}, {len(failed)} with violations, {times['total']:.0f} s",
          file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
