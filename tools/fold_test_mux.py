# eqcheck 0.14.0 reads a clock gate as an enable only where its clock comes from a clock
# input through buffers, inverters and clock gates, and it traces clocks before it applies
# the job's constants. Each test mux of clock_gen is therefore replaced by a buffer from A1,
# which is what it passes with scan_mode at 0 as the job holds it, in both designs. A design
# whose mux does not select on scan_mode and its complement is refused, because the buffer
# would hide that fault.

import re
import sys

MUX_CELL = "AO22x2_ASAP7_75t_SL"
BUFFER_CELL = "BUFx2_ASAP7_75t_SL"
MUXES = ("u_clkgen.u_mux_1x.u_ao22", "u_clkgen.u_mux_ring.u_ao22")
SELECT = "scan_mode"

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"(?P<cell>\\?\$?[\w$]+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
                      r"(?P<name>" + IDENT + r")\s*\((?P<pins>(?:\s*\.\w+\s*\([^()]*\)\s*,?)+)\s*\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"assign\s+(" + IDENT + r")\s*=\s*(~?)\s*(" + IDENT + r")\s*;")


def plain(name):
    return name.strip().lstrip("\\")


def read_design(text):
    instances = {}
    alias = {}
    inverse = {}
    for match in INSTANCE.finditer(text):
        cell = match.group("cell").lstrip("\\")
        name = plain(match.group("name"))
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group("pins"))}
        instances[name] = (cell, pins, match.span())
        if cell == "$not" or re.fullmatch(r"INVx\w+_ASAP7_75t_\w+", cell):
            inverse[pins.get("Y")] = pins.get("A")
        elif re.fullmatch(r"BUFx\w+_ASAP7_75t_\w+", cell):
            alias[pins.get("Y")] = pins.get("A")
    for target, negate, source in ASSIGN.findall(text):
        (inverse if negate else alias)[plain(target)] = plain(source)
    return instances, alias, inverse


def resolve(net, alias):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


def is_select(net, alias):
    return resolve(net, alias) == SELECT


def is_select_inverse(net, alias, inverse):
    net = resolve(net, alias)
    return net in inverse and is_select(inverse[net], alias)


def fold(path, muxes):
    text = open(path).read()
    instances, alias, inverse = read_design(text)
    edits = []
    for mux in muxes:
        if mux not in instances:
            sys.exit(f"fold_test_mux: {path}: no instance {mux}")
        cell, pins, span = instances[mux]
        if cell != MUX_CELL:
            sys.exit(f"fold_test_mux: {path}: {mux} is {cell}, not {MUX_CELL}")
        if set(pins) != {"A1", "A2", "B1", "B2", "Y"}:
            sys.exit(f"fold_test_mux: {path}: {mux} has pins {sorted(pins)}")
        if not is_select(pins["B2"], alias):
            sys.exit(f"fold_test_mux: {path}: {mux}/B2 is {pins['B2']}, not {SELECT}")
        if not is_select_inverse(pins["A2"], alias, inverse):
            sys.exit(f"fold_test_mux: {path}: {mux}/A2 is {pins['A2']}, not the complement of {SELECT}")
        buffer = f"  {BUFFER_CELL} \\{mux} (.A({escape(pins['A1'])}), .Y({escape(pins['Y'])}));"
        edits.append((span, buffer))
        print(f"fold_test_mux: {path}: {mux} passes {resolve(pins['A1'], alias)}")

    for (start, end), buffer in sorted(edits, reverse=True):
        text = text[:start] + buffer.lstrip() + text[end:]
    open(path, "w").write(text)


def escape(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


if __name__ == "__main__":
    arguments = sys.argv[1:]
    muxes = []
    while "--mux" in arguments:
        at = arguments.index("--mux")
        if at + 1 >= len(arguments):
            sys.exit("usage: fold_test_mux.py [--mux INSTANCE]... DESIGN.v ...")
        muxes.append(arguments.pop(at + 1))
        arguments.pop(at)
    if not arguments:
        sys.exit("usage: fold_test_mux.py [--mux INSTANCE]... DESIGN.v ...")
    for design in arguments:
        fold(design, muxes or MUXES)
