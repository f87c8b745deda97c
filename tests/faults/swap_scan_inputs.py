import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/6_final.v"
# the shift check walks the chains in order and stops at the first fault, so with the
# first flops of chains 2 and 5 trading scan inputs it reports scan_in[2] at scan_out[5]
chains = (2, 5)

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
PASS_THROUGH = re.compile(r"(BUF|HB\d|INV|CKINVDC)")


def fail(message):
    sys.exit(f"swap_scan_inputs: {message}")


def bare(name):
    return name.strip().lstrip("\\")


try:
    text = open(path).read()
except OSError as error:
    fail(f"cannot read {path}: {error.strerror}")

# input ports, bit by bit
inputs = set()
for declaration in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
    for name in declaration.group(3).split(","):
        name = name.strip()
        if declaration.group(1) is None:
            inputs.add(name)
            continue
        high, low = sorted((int(declaration.group(1)), int(declaration.group(2))), reverse=True)
        inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))

# instances, and the pins on each net
instances = {}
pins_on = {}
for found in INSTANCE.finditer(text):
    cell, name, body = found.groups()
    if cell in ("module", "endmodule"):
        continue
    name = name.strip()
    pins = {}
    for connection in CONNECTION.finditer(body):
        net = connection.group(2)
        start = found.start(3) + connection.start(2)
        pins[connection.group(1)] = (net, start, start + len(net))
        if NET.fullmatch(net):
            pins_on.setdefault(net, []).append((name, connection.group(1)))
    instances[name] = (cell, pins)
if not instances:
    fail(f"no cell instances in {path}")


# from the scan_in port through buffers and inverters to a scan flop's SI pin
def first_flop(chain):
    port = f"scan_in[{chain}]"
    if port not in inputs:
        fail(f"no input port {port} in {path}")
    net = port
    came_from = None
    passed = set()
    while True:
        loads = [load for load in pins_on.get(net, []) if load != came_from]
        if not loads:
            fail(f"{port} stops at net {net}, which feeds no pin, before any scan flop")
        if len(loads) > 1:
            fail(f"{port} branches at net {net} to {len(loads)} pins, "
                 f"such as {loads[0][1]} of {bare(loads[0][0])} and {loads[1][1]} of {bare(loads[1][0])}")
        name, pin = loads[0]
        cell, pins = instances[name]
        if cell.startswith("SDFH"):
            if pin != "SI":
                fail(f"{port} reaches the first flop of chain {chain}, {bare(name)}, at {pin}, not at its SI pin")
            return name, pins["SI"]
        if not PASS_THROUGH.match(cell) or pin != "A":
            fail(f"{port} reaches pin {pin} of {cell} {bare(name)}, neither a buffer nor the SI pin "
                 f"of a scan flop, so chain {chain} has no first flop to take")
        if name in passed or "Y" not in pins:
            fail(f"{port} cannot be followed past {cell} {bare(name)}")
        passed.add(name)
        net = pins["Y"][0]
        came_from = (name, "Y")


flops = [first_flop(chain) for chain in chains]
if flops[0][0] == flops[1][0] or flops[0][1][0] == flops[1][1][0]:
    fail(f"chains {chains[0]} and {chains[1]} start at the same flop or net, {bare(flops[0][0])}")

# the later connection first, so that the earlier offsets hold; an escaped net
# name keeps the space that ends it
spans = sorted(((start, end, net) for _, (net, start, end) in flops), reverse=True)
for (start, end, _), (_, _, net) in zip(spans, reversed(spans)):
    text = text[:start] + net + (" " if net.startswith("\\") else "") + text[end:]
open(path, "w").write(text)

(first, (first_net, _, _)), (second, (second_net, _, _)) = flops
print(f"swap_scan_inputs: chain {chains[0]} starts at {bare(first)} (SI {first_net}), "
      f"chain {chains[1]} at {bare(second)} (SI {second_net}); SI nets swapped in {path}")
