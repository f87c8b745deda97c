#!/usr/bin/env python3

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from breakdown import (ORIGINS, BreakdownError, Design, Parser, heading, read_lef, read_liberty, read_text, scope,
                       strip_comments, table)

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
PARTS = ["internal", "switching", "leakage", "total"]
TOLERANCE_MW = 0.01
GROUP_TOLERANCE = 0.01

GROUPS = [
    ("clock", "clock network (clock tree, clock gates, clock muxes)", "clock_power_mw"),
    ("register", "registers (flip-flops, latches)", "sequential_power_mw"),
    ("combinational", "combinational", "combinational_power_mw"),
]


class SplitError(Exception):
    pass


def mw(value):
    return f"{value:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


# sign-off run

def read_report(run):
    path = os.path.join(run, "report.json")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise SplitError(f"{path}: {error}") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise SplitError(f"{path}: no figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise SplitError(f"{path}: figure {name} is missing or not a number")
        values[name] = float(value)
    return values


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SplitError(f"{path}:1: columns {' '.join(header) or '(none)'}, expected {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise SplitError(f"{path}:{number}: last line has no end, the file is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SplitError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            name, cell = fields[:2]
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                raise SplitError(f"{path}:{number}: unparsed power in '{line.strip()}'") from None
            if not all(math.isfinite(value) for value in watts):
                raise SplitError(f"{path}:{number}: power is not a finite number")
            if abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
                raise SplitError(f"{path}:{number}: total_w of {name} is not the sum of its parts")
            if name in rows:
                raise SplitError(f"{path}:{number}: {name} is listed twice")
            rows[name] = (cell, [value * 1e3 for value in watts])
    if not rows:
        raise SplitError(f"{path}: no instances")
    return rows


def read_limits(path):
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise SplitError(f"{path}: {error}") from None
    stated = limits.get("power", {}).get("macro_mw")
    if not isinstance(stated, dict) or not stated:
        raise SplitError(f"{path}: no [power.macro_mw] table")
    for cell, value in stated.items():
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise SplitError(f"{path}: power.macro_mw.{cell} is not a number")
    clocks = limits.get("timing", {}).get("clock", [])
    if not clocks:
        raise SplitError(f"{path}: no [[timing.clock]]")
    return {cell: float(value) for cell, value in stated.items()}, clocks


# clock network

CLOCK_TOKEN = re.compile(r"(\{)|(\})|\b(cell|pin|bus|bundle)\s*\(\s*([^)]*)\)|\bclock\s*:\s*\"?true\b")


def read_clock_pins(paths):
    pins = collections.defaultdict(set)
    for path in paths:
        text = strip_comments(read_text(path))
        stack = []
        pending = None
        for match in CLOCK_TOKEN.finditer(text):
            if match.group(1):
                stack.append(pending)
                pending = None
            elif match.group(2):
                if not stack:
                    raise SplitError(f"{path}: unbalanced braces")
                stack.pop()
            elif match.group(3):
                pending = (match.group(3), match.group(4).strip().strip('"'))
            elif len(stack) >= 3 and stack[1] and stack[1][0] == "cell" and stack[-1] and stack[-1][0] != "cell":
                for pin in stack[-1][1].split(","):
                    pins[stack[1][1]].add(pin.strip().strip('"'))
    return pins


# Clocks pass through buffers, inverters, muxes and a clock gate's clock pin, and end at
# registers and register files. The divided clocks start at clock gate outputs and so need no
# source of their own; the shift mode's scan clock is held at 0 in the power mode and is left out.
def clock_nets(design, clock_pins, sources):
    nets = set(sources)
    queue = list(sources)
    while queue:
        net = queue.pop()
        for index, pin in design.loads.get(net, ()):
            kind = design.kind[index]
            if kind in ("register", "sync", "macro", "physical"):
                continue
            if kind == "icg" and pin not in clock_pins[design.model[index].name]:
                continue
            for _, output in design.outputs[index]:
                if output not in nets:
                    nets.add(output)
                    queue.append(output)
    return nets


def clock_sources(design, clocks, mode, path):
    inputs = {port for port, kind in design.netlist.ports.items() if kind == "input"}
    names = [clock["name"] for clock in clocks if mode in clock.get("modes", [])]
    if not names:
        raise SplitError(f"{path}: no clock in mode {mode}")
    ports = [name for name in names if name in inputs]
    if not ports:
        raise SplitError(f"{path}: none of the clocks {', '.join(names)} is an input of {design.netlist.top}")
    return ports


# split

class Split:
    def __init__(self, design, rows, stated, clock_ports, nets):
        self.design = design
        self.stated = stated
        self.clock_ports = clock_ports
        names = [inst.name for inst in design.netlist.instances]
        known = set(names)

        missing = [name for name in names if name not in rows]
        if missing:
            raise SplitError(f"{len(missing)} netlist instances have no row in instances.tsv, "
                             f"first {missing[0]}: the table is cut short or is of another netlist")
        for name, (cell, watts) in rows.items():
            if name in known:
                continue
            model = design.cells.get(cell)
            if model is None or not model.physical:
                raise SplitError(f"instances.tsv lists {name} ({cell}), which is not in the netlist")
            if any(watts):
                raise SplitError(f"instances.tsv gives power to {name} ({cell}), a {model.physical} cell")

        self.power = []
        for index, inst in enumerate(design.netlist.instances):
            cell, watts = rows[inst.name]
            if cell != inst.cell:
                raise SplitError(f"{inst.name} is {inst.cell} in the netlist and {cell} in instances.tsv")
            self.power.append(watts)

        self.group = []
        for index in range(design.count):
            kind = design.kind[index]
            if kind == "macro":
                group = "macro"
            elif kind == "physical":
                group = "physical"
            elif any(net in nets for _, net in design.outputs[index]):
                group = "clock"
            elif kind in ("register", "sync"):
                group = "register"
            else:
                group = "combinational"
            self.group.append(group)

        self.unit = list(design.unit)
        for index in range(design.count):
            if (self.group[index] == "clock" and design.origin[index] == "synthesis"
                    and scope(design.netlist.instances[index].name)[0] is None):
                self.unit[index] = self.clock_unit(index, nets)

        self.macros = [index for index in range(design.count) if self.group[index] == "macro"]
        self.cells = [index for index in range(design.count) if self.group[index] not in ("macro", "physical")]
        for index in self.macros:
            cell = design.model[index].name
            if cell not in stated:
                raise SplitError(f"{design.netlist.instances[index].name}: no power.macro_mw figure for {cell}")

    # a clock gate has no data fan-out of its own and goes with the registers that it clocks
    def clock_unit(self, index, nets):
        design = self.design
        found = collections.Counter()
        seen = {index}
        queue = [index]
        while queue:
            current = queue.pop()
            for _, net in design.outputs[current]:
                if net not in nets:
                    continue
                for load, _ in design.loads.get(net, ()):
                    if load in seen:
                        continue
                    seen.add(load)
                    if design.kind[load] in ("register", "sync", "macro"):
                        found[scope(design.netlist.instances[load].name)[0] or "top"] += 1
                    else:
                        queue.append(load)
        if not found:
            return self.design.unit[index]
        return max(sorted(found), key=lambda name: found[name])

    def sum(self, indexes):
        totals = [0.0] * 4
        for index in indexes:
            for part, value in enumerate(self.power[index]):
                totals[part] += value
        return totals

    def stated_total(self):
        return sum(self.stated[self.design.model[index].name] for index in self.macros)


def check(split, figures, limits_path):
    cells = split.sum(split.cells)
    macros = split.sum(split.macros)
    stated = split.stated_total()
    failures = []
    pairs = [
        ("power_mw", cells[3] + macros[3] + stated),
        ("macro_power_mw", macros[3] + stated),
        ("internal_power_mw", cells[0] + macros[0]),
        ("switching_power_mw", cells[1] + macros[1]),
        ("leakage_power_mw", cells[2] + macros[2]),
    ]
    for name, value in pairs:
        if abs(value - figures[name]) > TOLERANCE_MW:
            failures.append(f"{name} is {figures[name]:.3f} mW in report.json and {value:.3f} mW here "
                            f"(stated register file power from {limits_path}: {stated:.2f} mW)")
    for group, label, name in GROUPS:
        value = split.sum(index for index in split.cells if split.group[index] == group)[3]
        if abs(value - figures[name]) > GROUP_TOLERANCE * figures[name]:
            failures.append(f"{name} is {figures[name]:.3f} mW in report.json and {value:.3f} mW for the "
                            f"{label} here, more than {100 * GROUP_TOLERANCE:.0f}% apart")
    if failures:
        raise SplitError("does not reconcile with report.json: " + "; ".join(failures))


# report

def report(split, figures, label, limits_path):
    design = split.design
    instances = design.netlist.instances
    cells = split.sum(split.cells)
    macros = split.sum(split.macros)
    stated = split.stated_total()
    out = [heading(f"Power split of {label}", "=")]

    out.append(heading("Totals", "-"))
    rows = [
        ["standard cells", f"{len(split.cells):,}", mw(cells[3])],
        ["register files, Liberty", f"{len(split.macros):,}", mw(macros[3])],
        ["register files, stated in power.macro_mw", f"{len(split.macros):,}", mw(stated)],
    ]
    total = cells[3] + macros[3] + stated
    out.append(table(["figure", "instances", "mW"], rows, ["total", f"{len(split.cells) + len(split.macros):,}", mw(total)]))
    out.append("")
    out.append(f"report.json's power_mw is {figures['power_mw']:.3f} mW, and the total here differs from it by "
               f"{total - figures['power_mw']:+.4f} mW. The stated figures are those of ``{limits_path}``.\n")

    out.append(heading("Standard cells by group", "-"))
    rows = []
    for group, name, figure in GROUPS:
        members = [index for index in split.cells if split.group[index] == group]
        parts = split.sum(members)
        rows.append([name, f"{len(members):,}"] + [mw(value) for value in parts]
                    + [share(parts[3], cells[3]), mw(figures[figure])])
    totals = ["standard cells", f"{len(split.cells):,}"] + [mw(value) for value in cells] + ["100.0", "-"]
    out.append(table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %",
                      "report.json mW"], rows, totals))
    out.append("")
    out.append(f"The clock network is every cell with an output on a net that {', '.join(split.clock_ports)} "
               f"reach through buffers, inverters, logic and the clock pins of clock gates; registers and "
               f"register files end it. report.json's figures are clock_power_mw, sequential_power_mw and "
               f"combinational_power_mw.\n")

    out.append(heading("Standard cells by unit", "-"))
    labels = dict(ORIGINS)
    keys = {}
    for index in split.cells:
        origin = design.origin[index]
        keys[index] = split.unit[index] if origin == "synthesis" else labels[origin]
    order = collections.Counter()
    grid = collections.defaultdict(lambda: [0.0] * 5)
    counts = collections.Counter()
    for index, key in keys.items():
        watts = split.power[index]
        slot = [group for group, _, _ in GROUPS].index(split.group[index])
        grid[key][slot] += watts[3]
        grid[key][3] += watts[2]
        grid[key][4] += watts[3]
        counts[key] += 1
        order[key] = design.origin[index] != "synthesis"
    names = sorted(grid, key=lambda key: (order[key], key.startswith("("), -grid[key][4], key))
    rows = [[name, f"{counts[name]:,}"] + [mw(value) for value in grid[name]] + [share(grid[name][4], cells[3])]
            for name in names]
    groups = [split.sum(index for index in split.cells if split.group[index] == group)[3] for group, _, _ in GROUPS]
    totals = ["standard cells", f"{len(split.cells):,}"] + [mw(value) for value in groups] + [mw(cells[2]), mw(cells[3]), "100.0"]
    out.append(table(["unit or layout cells", "cells", "clock mW", "registers mW", "combinational mW", "leakage mW",
                      "total mW", "share %"], rows, totals))
    out.append("")
    out.append("Cells that synthesis made are listed by unit, those that the layout added by what added them. "
               "Leakage is part of the three groups.\n")

    out.append(heading("Register files", "-"))
    rows = []
    for index in sorted(split.macros, key=lambda index: instances[index].name):
        watts = split.power[index]
        figure = split.stated[design.model[index].name]
        rows.append([instances[index].name, design.model[index].name] + [mw(value) for value in watts]
                    + [mw(figure), mw(watts[3] + figure)])
    totals = ["register files", ""] + [mw(value) for value in macros] + [mw(stated), mw(macros[3] + stated)]
    out.append(table(["instance", "cell", "internal mW", "switching mW", "leakage mW", "Liberty mW", "stated mW",
                      "total mW"], rows, totals))
    out.append("")
    out.append(f"report.json's macro_power_mw is {figures['macro_power_mw']:.3f} mW.\n")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="standard cell and register file power of a sign-off run")
    parser.add_argument("run", help="sign-off run folder with report.json and power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout that the run signed off")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--limits", required=True, help="the configuration's limits file with [power.macro_mw]")
    parser.add_argument("--mode", default="func", help="the mode that the run's power was computed in")
    parser.add_argument("--label", help="name in the title, by default the run folder's")
    args = parser.parse_args()
    label = args.label or os.path.basename(os.path.normpath(args.run))
    try:
        figures = read_report(args.run)
        rows = read_instances(args.run)
        stated, clocks = read_limits(args.limits)
        cells = {}
        read_liberty(args.liberty, cells)
        read_lef(args.lef, cells)
        clock_pins = read_clock_pins(args.liberty)
        netlist = Parser(args.netlist).parse()
        design = Design(netlist, cells)
        design.analyse(0)
        ports = clock_sources(design, clocks, args.mode, args.limits)
        nets = clock_nets(design, clock_pins, [design.resolve(port) for port in ports])
        split = Split(design, rows, stated, ports, nets)
        check(split, figures, args.limits)
        sys.stdout.write(report(split, figures, label, args.limits))
    except (SplitError, BreakdownError, OSError) as error:
        print(f"power_split: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
