#!/usr/bin/env python3
"""usage: scripts/scan_shift.py NETLIST FLOORPLAN_REPORT OUT_DIR"""

import glob
import os
import re
import sys

KIT = os.environ.get("ASAP7_VERILOG", "/opt/orfs/flow/platforms/asap7/verilog/stdcell")
RAM_MODELS = sorted(glob.glob(os.path.join("tb", "models", "fakeregfile_*.v")))
CHAINS = 8
CLOCK_GENERATOR = "u_clkgen"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*:\s*\d+\s*\]|[(){},;.=]|\S")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.startswith("\\"):
            token = re.sub(r"\s+", "", token)
        yield token


def parse_netlist(path):
    stream = tokens(open(path).read())
    ports = {}
    instances = {}
    for token in stream:
        if token == "module":
            for token in stream:
                if token == ";":
                    break
            break

    for token in stream:
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            direction = token
            width = None
            for token in stream:
                if token == ";":
                    break
                if token.startswith("["):
                    high, low = (int(value) for value in token[1:-1].split(":"))
                    width = (high, low)
                elif token != "," and direction != "wire":
                    bits = [token] if width is None else [f"{token}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    for bit in bits:
                        ports[bit] = direction
            continue

        cell = token
        name = next(stream)
        if next(stream) != "(":
            fail(f"cannot parse instance {name} of {cell}")
        pins = {}
        for token in stream:
            if token == ")":
                break
            if token != ".":
                continue
            pin = next(stream)
            next(stream)
            nets = []
            for token in stream:
                if token == ")":
                    break
                if token not in ("{", "}", ","):
                    nets.append(token)
            pins[pin] = nets
        next(stream)
        instances[name] = (cell, pins)
    return ports, instances


def kit_outputs():
    # output pins and model text of every RVT cell, and the table primitives
    outputs = {}
    models = {}
    for path in sorted(glob.glob(os.path.join(KIT, "asap7sc7p5t_*_RVT_*.v"))):
        text = open(path).read()
        for match in re.finditer(r"^module (\S+) .*?^endmodule", text, re.M | re.S):
            body = match.group(0)
            models[match.group(1)] = body
            names = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                names.update(name.strip() for name in declaration.split(","))
            outputs[match.group(1)] = names
        for match in re.finditer(r"^`ifdef (_udp_def_\w+)\s*$.*?^`endif", text, re.M | re.S):
            models.setdefault(match.group(1), match.group(0))
    return outputs, models


def ram_outputs():
    outputs = {}
    for path in RAM_MODELS:
        text = open(path).read()
        name = re.search(r"^module (\w+)", text, re.M).group(1)
        outputs[name] = set(re.findall(r"output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text))
    return outputs


def write_cells(path, used, models):
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for key in sorted(name for name in models if name.startswith("_udp_def_")):
            out.write(models[key] + "\n\n")
        for cell in sorted(used):
            match = VT_SUFFIX.search(cell)
            if not match:
                continue
            base = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
            if base.startswith("TAPCELL"):
                out.write(f"module {cell} ();\nendmodule\n\n")
                continue
            if base not in models:
                fail(f"no kit model for {cell}")
            out.write(models[base].replace(base, cell, 1) + "\n\n")


def is_buffer(cell):
    return re.match(r"(BUF|HB\d)", cell) is not None


# repair also takes the clock inverters (CKINVDC) for data
def is_inverter(cell):
    return re.match(r"(INV|CKINVDC)", cell) is not None


# the negative-level latches of the kit
def is_lockup(cell):
    return cell.startswith("DLL")


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        sys.exit(2)
    netlist, report, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)

    ports, instances = parse_netlist(netlist)
    outputs, models = kit_outputs()
    outputs.update(ram_outputs())

    # net drivers
    drivers = {}
    for bit, direction in ports.items():
        if direction == "input":
            drivers[bit] = ("port", bit)
    for name, (cell, pins) in instances.items():
        base = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if base not in outputs and not base.startswith("TAPCELL"):
            fail(f"no model for cell {cell}")
        for pin, nets in pins.items():
            if pin in outputs.get(base, ()):
                for net in nets:
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = (name, pin)

    # walk back from a scan input through buffers and inverters
    def source(net):
        inversions = 0
        while True:
            if net not in drivers:
                return None, inversions, f"undriven net {net}"
            name, pin = drivers[net]
            if name == "port":
                return ("port", pin), inversions, None
            cell, pins = instances[name]
            if cell.startswith("SDFH") and pin == "QN":
                return ("flop", name), inversions + 1, None
            if is_lockup(cell) and pin == "Q":
                return ("latch", name), inversions, None
            if is_buffer(cell) or is_inverter(cell):
                inversions += is_inverter(cell)
                net = pins["A"][0]
                continue
            return None, inversions, f"{cell} {name}"

    flops = sorted(name for name, (cell, _) in instances.items() if cell.startswith("SDFH"))
    latches = sorted(name for name, (cell, _) in instances.items() if is_lockup(cell))
    successor = {}
    faults = []
    sinks = [("flop", name, instances[name][1]["SI"][0]) for name in flops]
    sinks += [("latch", name, instances[name][1]["D"][0]) for name in latches]
    sinks += [("port", f"scan_out[{chain}]", f"scan_out[{chain}]") for chain in range(CHAINS)]
    for kind, name, net in sinks:
        start, inversions, problem = source(net)
        if problem:
            faults.append(f"{name}: scan path reaches {problem}")
            continue
        if start in successor:
            faults.append(f"{start[1]} feeds both {successor[start][0][1]} and {name}")
            continue
        successor[start] = ((kind, name), inversions)
    for fault in faults[:20]:
        print(f"scan_shift: {fault}")
    if faults:
        fail(f"{len(faults)} broken scan connections")

    # clock branch of a register, past the clock buffers and the clock gates outside
    # the clock generator
    def clock_root(name):
        net = instances[name][1]["CLK"][0]
        while True:
            driver, _ = drivers.get(net, ("?", None))
            if driver in ("port", "?"):
                return net
            cell, pins = instances[driver]
            if cell.startswith("ICG") and not driver.lstrip("\\").startswith(CLOCK_GENERATOR + "."):
                net = pins["CLK"][0]
                continue
            if not is_buffer(cell) and not is_inverter(cell):
                return driver.lstrip("\\")
            net = pins["A"][0]

    # chains from scan_in to scan_out
    chains = []
    orders = []
    chained = set()
    for chain in range(CHAINS):
        node = ("port", f"scan_in[{chain}]")
        members = []
        inversions = 0
        while True:
            if node not in successor:
                fail(f"chain {chain} stops after {len(members)} flops and latches at {node[1]}")
            node, extra = successor[node]
            inversions += extra
            if node[0] == "port":
                break
            if node[1] in chained:
                fail(f"chain {chain} loops at {node[1]}")
            chained.add(node[1])
            members.append(node)
        if node[1] != f"scan_out[{chain}]":
            fail(f"scan_in[{chain}] arrives at {node[1]}")

        # a change of branch passes exactly one lock-up latch, clocked on the launching branch
        roots = []
        previous = None
        pending = []
        for kind, name in members:
            if kind == "latch":
                pending.append(name)
                continue
            root = clock_root(name)
            if previous is None:
                if pending:
                    fail(f"chain {chain}: lock-up latch {pending[0]} ahead of the first flop")
            elif root == clock_root(previous):
                if pending:
                    fail(f"chain {chain}: lock-up latch {pending[0]} between two flops on {root}")
            elif not pending:
                fail(f"chain {chain}: {previous} on {clock_root(previous)} feeds {name} on {root} without a lock-up latch")
            elif len(pending) > 1:
                fail(f"chain {chain}: {previous} feeds {name} through {len(pending)} lock-up latches")
            elif clock_root(pending[0]) != clock_root(previous):
                fail(f"chain {chain}: lock-up latch {pending[0]} is on {clock_root(pending[0])}, "
                     f"not on the launching branch {clock_root(previous)}")
            if root not in roots:
                roots.append(root)
            previous = name
            pending = []
        if pending:
            fail(f"chain {chain}: lock-up latch {pending[0]} after the last flop")
        length = sum(kind == "flop" for kind, _ in members)
        chains.append((length, len(members) - length, inversions, roots))
        orders.append(members)
    unchained = [name for name in flops + latches if name not in chained]
    if unchained:
        fail(f"{len(unchained)} scan flops or lock-up latches on no chain, first {unchained[0]}")

    # lengths against the floorplan check
    if not os.path.isfile(report):
        fail(f"no floorplan report {report}")
    reported = {}
    for match in re.finditer(r"chain (\d+): (\d+) flops", open(report).read()):
        reported[int(match.group(1))] = int(match.group(2))
    mismatches = [chain for chain in range(CHAINS) if reported.get(chain) != chains[chain][0]]

    with open(os.path.join(out_dir, "chains.txt"), "w") as table:
        table.write("chain  flops  lock-ups  inversions  scan_out   clock branches\n")
        for chain, (length, lockups, inversions, roots) in enumerate(chains):
            polarity = "inverted" if inversions % 2 else "true"
            table.write(f"{chain:5d}  {length:5d}  {lockups:8d}  {inversions:10d}  {polarity:9s}  {' '.join(roots)}\n")
    with open(os.path.join(out_dir, "chain_order.txt"), "w") as order:
        for chain, members in enumerate(orders):
            position = 0
            for kind, name in members:
                if kind == "latch":
                    order.write(f"{chain} lock-up {name}\n")
                else:
                    order.write(f"{chain} {position} {name}\n")
                    position += 1
    print(open(os.path.join(out_dir, "chains.txt")).read(), end="")
    for chain in mismatches:
        print(f"scan_shift: chain {chain} traced {chains[chain][0]} flops, report {reported.get(chain)}")
    if mismatches:
        fail("chain lengths differ from the floorplan report")

    used = {cell for cell, _ in instances.values()}
    write_cells(os.path.join(out_dir, "cells.v"), used, models)
    with open(os.path.join(out_dir, "scan_shift.f"), "w") as files:
        files.write(os.path.join(out_dir, "cells.v") + "\n")
        for path in RAM_MODELS:
            files.write(path + "\n")
        files.write(netlist + "\n")
        files.write(os.path.join("tests", "scan", "scan_shift_tb.sv") + "\n")
        for chain, (length, _, inversions, _) in enumerate(chains):
            files.write(f"+length{chain}={length}\n+invert{chain}={inversions % 2}\n")
    print(f"scan_shift: {len(flops)} flops and {len(latches)} lock-up latches on {CHAINS} chains, lengths match {report}")


if __name__ == "__main__":
    main()
