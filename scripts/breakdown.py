#!/usr/bin/env python3
"""usage: scripts/breakdown.py NETLIST --liberty LIB... [--lef LEF...] [--expand N]"""

import argparse
import collections
import gzip
import re
import sys


class BreakdownError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def strip_comments(text):
    return re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)


# liberty

LIBERTY_TOKEN = re.compile(
    r"(\{)|(\})"
    r"|\b(cell|pin|bus|bundle|ff|latch|memory|test_cell)\s*\(\s*([^)]*)\)"
    r"|\b(area|direction|clock_gating_integrated_cell)\s*:\s*\"?([\w.+-]+)")


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}
        self.flop = False
        self.latch = False
        self.gate = False
        self.macro = False
        self.physical = None


def read_liberty(paths, cells):
    for path in paths:
        text = strip_comments(read_text(path))
        found = 0
        stack = []
        pending = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group(1):
                stack.append(pending or ("group", None))
                pending = None
            elif match.group(2):
                if not stack:
                    raise BreakdownError(f"{path}: unbalanced braces")
                stack.pop()
            elif match.group(3):
                pending = (match.group(3), match.group(4).strip().strip('"'))
                if match.group(3) == "cell" and len(stack) == 1:
                    found += 1
            else:
                key, value = match.group(5), match.group(6)
                kinds = [kind for kind, _ in stack]
                if len(stack) == 2 and kinds[1] == "cell":
                    cell = cells.setdefault(stack[1][1], Cell(stack[1][1]))
                    if key == "area":
                        cell.area = float(value)
                    elif key == "clock_gating_integrated_cell":
                        cell.gate = True
                elif len(stack) == 3 and kinds[1] == "cell" and kinds[2] in ("pin", "bus", "bundle") and key == "direction":
                    cell = cells.setdefault(stack[1][1], Cell(stack[1][1]))
                    for pin in stack[2][1].split(","):
                        cell.pins[pin.strip().strip('"')] = value
            if pending and len(stack) == 2 and stack[1][0] == "cell" and pending[0] in ("ff", "latch", "memory"):
                cell = cells.setdefault(stack[1][1], Cell(stack[1][1]))
                cell.flop |= pending[0] == "ff"
                cell.latch |= pending[0] == "latch"
                cell.macro |= pending[0] == "memory"
        if stack:
            raise BreakdownError(f"{path}: unbalanced braces")
        if not found:
            raise BreakdownError(f"{path}: no cells")


# lef, only for cells without a liberty model (fill, taps, endcaps)

def read_lef(paths, cells):
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, flags=re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, flags=re.M)
            if not kind or not size or name in cells:
                continue
            words = kind.group(1).split()
            physical = None
            if words[:2] == ["CORE", "SPACER"]:
                physical = "fill"
            elif words[:2] == ["CORE", "WELLTAP"]:
                physical = "tap"
            elif words[0] == "ENDCAP" or words[:2] == ["CORE", "ENDCAP"]:
                physical = "endcap"
            if physical:
                cell = Cell(name)
                cell.area = float(size.group(1)) * float(size.group(2))
                cell.physical = physical
                cells[name] = cell


# netlist

VERILOG_TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[A-Za-z_][\w$]*|[()\[\]{},;.:=#]|\S")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*$")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.vectors = {}
        self.ports = {}
        self.instances = []
        self.alias = {}
        self.line = None


class Instance:
    __slots__ = ("name", "cell", "token", "pins")

    def __init__(self, name, cell, token):
        self.name = name
        self.cell = cell
        self.token = token
        self.pins = []


class Parser:
    def __init__(self, path):
        self.text = strip_comments(read_text(path))
        self.path = path
        self.tokens = VERILOG_TOKEN.findall(self.text)
        self.index = 0
        self.netlist = Netlist(path)
        self.netlist.line = self.line

    def line(self, index=None):
        index = min(self.index if index is None else index, len(self.tokens) - 1)
        position = 0
        for number, match in enumerate(VERILOG_TOKEN.finditer(self.text)):
            if number == index:
                position = match.start()
                break
        return self.text.count("\n", 0, position) + 1

    def error(self, message, index=None):
        raise BreakdownError(f"{self.path}:{self.line(index)}: {message}")

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.error("unexpected end of file")
        if expected is not None and token != expected:
            self.error(f"expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not NAME.match(token):
            self.error(f"expected a name, found '{token}'", self.index - 1)
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error(f"expected a number, found '{token}'", self.index - 1)
        return int(token)

    def range(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low

    def bits(self, high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            if (self.peek() or "").isdigit() and self.peek(1) == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            nets = self.expression()
            while self.peek() == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        if token is not None and "'" in token and not token.startswith("\\"):
            self.take()
            width = token.split("'")[0]
            if not width:
                self.error(f"constant without a width: {token}", self.index - 1)
            return [None] * int(width)
        base = self.name()
        if self.peek() == "[":
            high, low = self.range()
            return [f"{base}[{bit}]" for bit in self.bits(high, low)]
        if base in self.netlist.vectors:
            high, low = self.netlist.vectors[base]
            return [f"{base}[{bit}]" for bit in self.bits(high, low)]
        return [base]

    def declaration(self, kind):
        start = self.index
        self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if span:
                self.netlist.vectors[name] = span
                nets = [f"{name}[{bit}]" for bit in self.bits(*span)]
            else:
                nets = [name]
            if kind != "wire":
                for net in nets:
                    self.netlist.ports[net] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            if self.peek() == ";":
                self.take(";")
                return
            self.error(f"unparsed {kind} declaration", start)

    def instance(self):
        start = self.index
        cell = self.take()
        if self.peek() == "#":
            self.error(f"parameters on instance of {cell}", start)
        name = self.name()
        instance = Instance(name, cell, start)
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.error(f"unparsed connection on {name}", self.index)
            self.take(".")
            pin = self.name()
            self.take("(")
            nets = [] if self.peek() == ")" else self.expression()
            self.take(")")
            instance.pins.append((pin, nets))
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.error(f"unparsed connection on {name}", self.index)
        self.take(")")
        self.take(";")
        return instance

    def assign(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.error("assign of unequal widths", self.index - 1)
        for target, source in zip(left, right):
            if target is not None:
                self.netlist.alias[target] = source

    def parse(self):
        netlist = self.netlist
        while self.peek() is not None:
            token = self.peek()
            if token == "module":
                if netlist.top is not None:
                    self.error("second module: the netlist is not flat")
                self.take()
                netlist.top = self.name()
                while self.take() != ";":
                    pass
            elif token == "endmodule":
                self.take()
            elif netlist.top is None:
                self.error(f"unparsed line before the module: '{token}'")
            elif token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                self.assign()
            elif NAME.match(token) and not token.startswith("\\"):
                start = self.index
                try:
                    netlist.instances.append(self.instance())
                except BreakdownError as error:
                    raise BreakdownError(f"unparsed instance: {error}") from None
            else:
                self.error(f"unparsed line at '{token}'")
        if netlist.top is None:
            raise BreakdownError(f"{self.path}: empty netlist, no module")
        return netlist


# names and origins

ORIGINS = [
    ("synthesis", "synthesis"),
    ("port", "port buffers (input*, output*, port_buffer*)"),
    ("repair", "design repair (load_slew*, split*, wire*, max_*)"),
    ("rebuffer", "timing-driven placement (rebuffer*)"),
    ("remap", "timing repair, rebuilt logic (remap*)"),
    ("hold", "hold repair (hold*)"),
    ("clock", "clock tree (clkbuf*, clkload*)"),
    ("lockup", "scan lock-up latches (scan_lockup_*)"),
    ("spare", "spare cells with their ties (spare_*)"),
    ("tie", "ties added in layout"),
    ("fill", "fill"),
    ("tap", "taps"),
    ("endcap", "endcaps"),
    ("other", "other layout names"),
]

ORIGIN_NAMES = [
    (re.compile(r"(input|output)\d+$|port_buffer\d*$"), "port"),
    (re.compile(r"(load_slew|split|wire|max_cap|max_length|fanout)\d+$"), "repair"),
    (re.compile(r"rebuffer\d+$"), "rebuffer"),
    (re.compile(r"remap\d+$"), "remap"),
    (re.compile(r"hold\d+$"), "hold"),
    (re.compile(r"clkbuf_|clkload\d+"), "clock"),
    (re.compile(r"scan_lockup_"), "lockup"),
    (re.compile(r"spare_"), "spare"),
]
SYNTH_NAME = re.compile(r"_\d+_$|clockgate\$_\d+$")


def origin_of(name, cell):
    if cell.physical:
        if cell.physical == "tap" and name.startswith("PHY_EDGE_ROW"):
            return "endcap"
        return cell.physical
    for pattern, origin in ORIGIN_NAMES:
        if pattern.match(name):
            return origin
    if cell.name.startswith(("TIEHI", "TIELO")) and not SYNTH_NAME.match(name):
        return "tie"
    if SYNTH_NAME.match(name) or "." in name:
        return "synthesis"
    return "other"


def scope(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None, None
    unit = re.sub(r"\[.*$", "", parts[0])
    sub = re.sub(r"[\[$].*$", "", parts[1])
    return unit, f"{unit}.{sub}"


def cell_kind(cell):
    base = cell.name.split("_ASAP7")[0]
    if cell.physical:
        return "physical"
    if cell.macro:
        return "macro"
    if cell.gate or base.startswith("ICG"):
        return "icg"
    if cell.flop or cell.latch:
        return "sync" if base.startswith("DFFASR") else "register"
    if base.startswith(("TIEHI", "TIELO")):
        return "tie"
    if base.startswith(("AO", "OA")):
        return "andor"
    if base.startswith(("FA", "HA", "MAJ", "XOR", "XNOR")):
        return "arithmetic"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith("BUF"):
        return "buffer"
    return "logic"


# analysis

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        unknown = collections.Counter(inst.cell for inst in netlist.instances if inst.cell not in cells)
        if unknown:
            listed = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items()))
            raise BreakdownError(f"{netlist.path}: cells in no liberty: {listed}")
        for name in {inst.cell for inst in netlist.instances}:
            if cells[name].area is None:
                raise BreakdownError(f"cell {name} has no area")
        if not netlist.instances:
            raise BreakdownError(f"{netlist.path}: empty netlist, no instances")

        self.count = len(netlist.instances)
        self.model = [cells[inst.cell] for inst in netlist.instances]
        self.kind = [cell_kind(cell) for cell in self.model]
        self.origin = [origin_of(inst.name, cell) for inst, cell in zip(netlist.instances, self.model)]
        self.connect()

    def resolve(self, net):
        seen = 0
        while net in self.netlist.alias:
            net = self.netlist.alias[net]
            seen += 1
            if seen > 100:
                raise BreakdownError(f"assign loop at {net}")
        return net

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = [[] for _ in range(self.count)]
        self.outputs = [[] for _ in range(self.count)]
        for index, (inst, cell) in enumerate(zip(self.netlist.instances, self.model)):
            for pin, nets in inst.pins:
                direction = cell.pins.get(pin)
                if direction is None:
                    raise BreakdownError(f"{self.netlist.path}:{self.netlist.line(inst.token)}: pin {pin} not on {cell.name}")
                width = len(nets)
                for position, net in enumerate(nets):
                    net = None if net is None else self.resolve(net)
                    if net is None:
                        continue
                    key = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    if direction in ("output", "inout"):
                        self.driver[net] = index
                        self.outputs[index].append((key, net))
                    if direction in ("input", "inout"):
                        self.loads[net].append((index, key))
                        self.inputs[index].append((key, net))
        self.output_ports = [net for net in (self.resolve(port) for port, kind in self.netlist.ports.items() if kind != "input")
                             if net is not None]

    def endpoints(self):
        ids = {}
        scopes = []
        for index, inst in enumerate(self.netlist.instances):
            kind = self.kind[index]
            if kind in ("register", "sync", "icg"):
                ids[index] = len(scopes)
                scopes.append(scope(inst.name))
            elif kind == "macro":
                for key, _ in self.inputs[index]:
                    ids[(index, key)] = len(scopes)
                    scopes.append(scope(inst.name))
        for net in self.output_ports:
            ids[("port", net)] = len(scopes)
            scopes.append(self.port_scope(net))
        return ids, scopes

    def port_scope(self, net):
        found = collections.Counter()
        seen = set()
        queue = [net]
        while queue:
            net = queue.pop()
            index = self.driver.get(net)
            if index is None or index in seen:
                continue
            seen.add(index)
            if self.kind[index] in ("register", "sync", "icg", "macro"):
                found[scope(self.netlist.instances[index].name)] += 1
            else:
                queue.extend(net for _, net in self.inputs[index])
        if not found:
            return ("top", "top")
        return max(found.items(), key=lambda item: (item[1], item[0] != (None, None), str(item[0])))[0]

    def reach(self, ids):
        ports = set(self.output_ports)
        ends = ("register", "sync", "icg", "macro", "physical")
        direct = [0] * self.count
        successors = [[] for _ in range(self.count)]
        for index in range(self.count):
            if self.kind[index] in ends:
                continue
            for _, net in self.outputs[index]:
                if net in ports:
                    direct[index] |= 1 << ids[("port", net)]
                for load, key in self.loads.get(net, ()):
                    kind = self.kind[load]
                    if kind == "macro":
                        direct[index] |= 1 << ids[(load, key)]
                    elif kind in ends:
                        direct[index] |= 1 << ids[load]
                    else:
                        successors[index].append(load)

        reach = [None] * self.count
        loops = 0
        state = [0] * self.count
        for root in range(self.count):
            if self.kind[root] in ends or state[root]:
                continue
            stack = [(root, 0)]
            state[root] = 1
            while stack:
                node, position = stack[-1]
                following = successors[node]
                if position < len(following):
                    stack[-1] = (node, position + 1)
                    child = following[position]
                    if state[child] == 0:
                        state[child] = 1
                        stack.append((child, 0))
                    elif state[child] == 1:
                        loops += 1
                    continue
                value = direct[node]
                for child in following:
                    if state[child] == 2:
                        value |= reach[child]
                reach[node] = value
                state[node] = 2
                stack.pop()
        return reach, loops

    def analyse(self, expand):
        ids, scopes = self.endpoints()
        reach, self.loops = self.reach(ids)

        unit_masks = collections.defaultdict(int)
        for bit, (unit, _) in enumerate(scopes):
            unit_masks[unit or "top"] |= 1 << bit

        self.unit = [None] * self.count
        self.shared = [False] * self.count
        for index, inst in enumerate(self.netlist.instances):
            kind = self.kind[index]
            if kind == "physical":
                self.unit[index] = "(fill, tap, endcap)"
                continue
            unit, _ = scope(inst.name)
            if unit and self.origin[index] == "synthesis":
                self.unit[index] = unit
                continue
            bits = reach[index] or 0
            if not bits:
                self.unit[index] = "(no endpoint)"
                continue
            counts = {name: (bits & mask).bit_count() for name, mask in unit_masks.items() if bits & mask}
            self.unit[index] = self.pick(index, counts, 0)
            self.shared[index] = len(counts) > 1

        areas = collections.Counter()
        for index in range(self.count):
            areas[self.unit[index]] += self.model[index].area
        units = [name for name in areas if not name.startswith("(") and name != "top"]
        self.expanded = sorted(units, key=lambda name: -areas[name])[:expand]

        self.sub = [None] * self.count
        self.sub_shared = [False] * self.count
        for unit in self.expanded:
            sub_masks = collections.defaultdict(int)
            for bit, (owner, sub) in enumerate(scopes):
                if owner == unit:
                    sub_masks[sub] |= 1 << bit
            unit_mask = unit_masks[unit]
            for index, inst in enumerate(self.netlist.instances):
                if self.unit[index] != unit:
                    continue
                owner, sub = scope(inst.name)
                if owner == unit and self.origin[index] == "synthesis":
                    self.sub[index] = sub
                    continue
                bits = reach[index]
                counts = {name: (bits & mask).bit_count() for name, mask in sub_masks.items() if bits & mask}
                self.sub[index] = self.pick(index, counts, 1)
                self.sub_shared[index] = len(counts) > 1 or bool(bits & ~unit_mask)

        self.muxes, self.register_inverters = self.register_inputs()

    def source(self, net):
        seen = 0
        while (self.driver.get(net) is not None and self.kind[self.driver[net]] == "buffer"
               and self.inputs[self.driver[net]] and seen < 100):
            net = self.inputs[self.driver[net]][0][1]
            seen += 1
        return net

    # on a tie the unit of the register or macro read through buffers and inverters wins,
    # so that an inverter on a register output stays with that register
    def pick(self, index, counts, level):
        best = max(counts.values())
        tied = sorted(name for name, value in counts.items() if value == best)
        if len(tied) > 1:
            for _, net in self.inputs[index]:
                driver = self.driver.get(net)
                for _ in range(100):
                    if driver is None or self.kind[driver] not in ("buffer", "inverter") or not self.inputs[driver]:
                        break
                    driver = self.driver.get(self.inputs[driver][0][1])
                if driver is not None and self.kind[driver] in ("register", "sync", "icg", "macro"):
                    owner = scope(self.netlist.instances[driver].name)[level]
                    if owner in tied:
                        return owner
        return tied[0]

    def register_inputs(self):
        register_outputs = {}
        for index in range(self.count):
            if self.kind[index] in ("register", "sync"):
                for _, net in self.outputs[index]:
                    register_outputs[net] = index

        inverters = {index for index in range(self.count)
                     if self.kind[index] == "inverter" and self.inputs[index]
                     and self.inputs[index][0][1] in register_outputs}

        # hold and repair buffers between the gate and the register are looked through
        def inverted(net):
            driver = self.driver.get(net)
            if driver is None or self.kind[driver] != "inverter" or not self.inputs[driver]:
                return None
            return register_outputs.get(self.source(self.inputs[driver][0][1]))

        muxes = set()
        for index in range(self.count):
            if self.kind[index] != "register":
                continue
            data = [net for key, net in self.inputs[index] if key == "D"]
            if not data:
                continue
            gate = self.driver.get(self.source(data[0]))
            if gate is None or self.kind[gate] != "andor":
                continue
            for _, net in self.inputs[gate]:
                net = self.source(net)
                if register_outputs.get(net) == index or inverted(net) == index:
                    muxes.add(gate)
                    break
        return muxes, inverters


# report

def table(header, rows, total=None):
    body = [header] + rows + ([total] if total else [])
    widths = [max(len(str(row[column])) for row in body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        return "  ".join(cells).rstrip()

    out = [rule, line(header), rule]
    out += [line(row) for row in rows]
    if total:
        out += [rule.replace("=", "-"), line(total)]
    out.append(rule)
    return "\n".join(out)


def count(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


KIND_ROWS = [
    ("register", "registers (flip-flops)"),
    ("sync", "synchronizer flops (DFFASRHQN)"),
    ("icg", "clock gates (ICG)"),
    ("mux", "register-input multiplexers (AO/OA)"),
    ("andor", "other AND-OR gates (AO, OA, AOI, OAI)"),
    ("arithmetic", "arithmetic (FA, HA, MAJ, XOR, XNOR)"),
    ("inverter on register", "inverters on a register output"),
    ("inverter", "other inverters"),
]

BUFFER_ROWS = [
    ("synthesis", "buffers from synthesis"),
    ("port", "port buffers"),
    ("repair", "buffers from design repair"),
    ("rebuffer", "buffers from timing-driven placement"),
    ("remap", "buffers from rebuilt logic"),
    ("hold", "hold buffers"),
    ("clock", "clock tree buffers"),
    ("other", "buffers of other layout names"),
]


def report(design):
    netlist = design.netlist
    instances = netlist.instances
    out = [heading(f"Cell breakdown of {netlist.path}", "=")]

    physical = [index for index in range(design.count) if design.kind[index] == "physical"]
    macros = [index for index in range(design.count) if design.kind[index] == "macro"]
    total_area = sum(cell.area for cell in design.model)
    macro_area = sum(design.model[index].area for index in macros)
    physical_area = sum(design.model[index].area for index in physical)
    placed = design.count - len(physical)
    added = sum(1 for origin in design.origin if origin != "synthesis")
    spares = [index for index in range(design.count) if design.origin[index] == "spare"]
    spare_area = sum(design.model[index].area for index in spares)

    out.append(heading("Totals", "-"))
    rows = [
        ["instances", count(design.count), area(total_area)],
        ["fill, taps, endcaps", count(len(physical)), area(physical_area)],
        ["placed instances (fill, taps, endcaps excluded)", count(placed), area(total_area - physical_area)],
        ["macros", count(len(macros)), area(macro_area)],
        ["standard cells (placed, macros excluded)", count(placed - len(macros)),
         area(total_area - physical_area - macro_area)],
        ["spare cells with their ties", count(len(spares)), area(spare_area)],
        ["placed instances, spare cells and macros excluded", count(placed - len(macros) - len(spares)),
         area(total_area - physical_area - macro_area - spare_area)],
        ["added in layout (fill, taps, endcaps excluded)", count(added - len(physical)),
         area(sum(design.model[index].area for index in range(design.count)
                  if design.origin[index] != "synthesis" and design.kind[index] != "physical"))],
    ]
    out.append(table(["figure", "cells", "area (um2)"], rows))
    out.append("")
    notes = [f"Top module ``{netlist.top}``, {count(len(netlist.ports))} port bits."]
    if design.loops:
        notes.append(f"{design.loops} combinational loop edges were cut in the fan-out walk.")
    out.append(" ".join(notes) + "\n")

    # by unit
    def unit_rows(key, shared):
        cells = collections.Counter()
        registers = collections.Counter()
        areas = collections.Counter()
        shares = collections.Counter()
        layout = collections.Counter()
        for index in range(design.count):
            name = key[index]
            if name is None:
                continue
            cells[name] += 1
            areas[name] += design.model[index].area
            registers[name] += design.kind[index] in ("register", "sync")
            shares[name] += shared[index]
            layout[name] += design.origin[index] != "synthesis"
        return cells, registers, areas, shares, layout

    cells, registers, areas, shares, layout = unit_rows(design.unit, design.shared)
    order = sorted(cells, key=lambda name: (name.startswith("("), -areas[name], name))
    rows = [[name, count(cells[name]), count(registers[name]), area(areas[name]),
             f"{100 * areas[name] / total_area:.1f}", count(shares[name]), count(layout[name])] for name in order]
    totals = ["total", count(sum(cells.values())), count(sum(registers.values())), area(sum(areas.values())),
              "100.0", count(sum(shares.values())), count(sum(layout.values()))]
    out.append(heading("By unit", "-"))
    out.append(table(["unit", "cells", "registers", "area (um2)", "area %", "shared", "added in layout"],
                     rows, totals))
    out.append("")

    for unit in design.expanded:
        keys = [design.sub[index] if design.unit[index] == unit else None for index in range(design.count)]
        cells, registers, areas, shares, layout = unit_rows(keys, design.sub_shared)
        unit_area = sum(areas.values())
        large = [name for name in cells if areas[name] >= 0.01 * unit_area]
        small = [name for name in cells if name not in large]
        order = sorted(large, key=lambda name: (-areas[name], name))
        rows = [[name, count(cells[name]), count(registers[name]), area(areas[name]),
                 f"{100 * areas[name] / unit_area:.1f}", count(shares[name]), count(layout[name])] for name in order]
        if small:
            rows.append([f"{len(small)} smaller names", count(sum(cells[name] for name in small)),
                         count(sum(registers[name] for name in small)), area(sum(areas[name] for name in small)),
                         f"{100 * sum(areas[name] for name in small) / unit_area:.1f}",
                         count(sum(shares[name] for name in small)), count(sum(layout[name] for name in small))])
        totals = [unit, count(sum(cells.values())), count(sum(registers.values())), area(unit_area), "100.0",
                  count(sum(shares.values())), count(sum(layout.values()))]
        out.append(heading(f"Inside {unit}", "-"))
        out.append(table(["name", "cells", "registers", "area (um2)", "unit %", "shared", "added in layout"],
                         rows, totals))
        out.append("")

    # by kind
    kinds = []
    for index in range(design.count):
        kind = design.kind[index]
        if index in design.muxes:
            kind = "mux"
        elif index in design.register_inverters:
            kind = "inverter on register"
        elif kind == "buffer":
            kind = "buffer " + design.origin[index]
        kinds.append(kind)
    cells = collections.Counter(kinds)
    areas = collections.Counter()
    layout = collections.Counter()
    for index, kind in enumerate(kinds):
        areas[kind] += design.model[index].area
        layout[kind] += design.origin[index] != "synthesis"
    labels = list(KIND_ROWS)
    labels += [("buffer " + origin, label) for origin, label in BUFFER_ROWS]
    labels += [("tie", "ties"), ("macro", "macros"), ("physical", "fill, taps, endcaps (not placed logic)"),
               ("logic", "other logic")]
    rows = [[label, count(cells[kind]), area(areas[kind]), f"{100 * areas[kind] / total_area:.1f}",
             count(layout[kind])] for kind, label in labels if cells[kind]]
    totals = ["total", count(sum(cells.values())), area(sum(areas.values())), "100.0", count(sum(layout.values()))]
    out.append(heading("By kind", "-"))
    out.append(table(["kind", "cells", "area (um2)", "area %", "added in layout"], rows, totals))
    out.append("")

    # by origin
    cells = collections.Counter(design.origin)
    areas = collections.Counter()
    buffers = collections.Counter()
    for index, origin in enumerate(design.origin):
        areas[origin] += design.model[index].area
        buffers[origin] += design.kind[index] in ("buffer", "inverter")
    rows = [[label, count(cells[origin]), area(areas[origin]), count(buffers[origin])]
            for origin, label in ORIGINS if cells[origin]]
    totals = ["total", count(sum(cells.values())), area(sum(areas.values())), count(sum(buffers.values()))]
    out.append(heading("By origin", "-"))
    out.append(table(["origin", "cells", "area (um2)", "buffers and inverters"], rows, totals))
    out.append("")

    # layout cells by unit
    added = [origin for origin, _ in ORIGINS
             if origin not in ("synthesis", "fill", "tap", "endcap") and cells[origin]]
    if added:
        grid = collections.Counter()
        for index, origin in enumerate(design.origin):
            if origin in added:
                grid[design.unit[index], origin] += 1
        units = sorted({unit for unit, _ in grid}, key=lambda unit: (-sum(grid[unit, origin] for origin in added), unit))
        rows = [[unit] + [count(grid[unit, origin]) for origin in added]
                + [count(sum(grid[unit, origin] for origin in added))] for unit in units]
        totals = ["total"] + [count(cells[origin]) for origin in added] + [count(sum(cells[origin] for origin in added))]
        out.append(heading("Cells added in layout, by unit", "-"))
        out.append(table(["unit"] + added + ["total"], rows, totals))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="cell count and area of a flat netlist by unit, kind and origin")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--expand", type=int, default=2, help="units shown one level down, largest by area")
    args = parser.parse_args()
    try:
        cells = {}
        read_liberty(args.liberty, cells)
        read_lef(args.lef, cells)
        netlist = Parser(args.netlist).parse()
        design = Design(netlist, cells)
        design.analyse(args.expand)
        sys.stdout.write(report(design))
    except (BreakdownError, OSError) as error:
        print(f"breakdown: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
