#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# name, source, sink and the registers that a bus passes on its way, as patterns on
# instance and port names
BUSES = [
    ("level copy", r"^u_levels\.level_sum\[", r"^u_detector\.level_copy\[", None),
    ("coefficients", r"^u_coef\.coef_out\[", r"^u_frontend\.u_fir\.coef\[", None),
    ("delay-line writes", r"^u_timing\.sym_", r"^u_delay\.u_dly_ram\d\.", r"^u_delay\.cap_"),
    ("survivor writes", r"^u_detector\.u_acs\.", r"^u_detector\.u_surv_ram\d\.", None),
    ("history writes", r"^u_levels\.(?!u_hist_ram)", r"^u_levels\.u_hist_ram\d\.", None),
    ("history reads", r"^u_levels\.u_hist_ram\d\.", r"^u_levels\.(?!u_hist_ram)", None),
    ("FIFO writes", r"^u_delay\.pair_", r"^u_output\.u_fifo_ram\.", None),
    ("FIFO reads", r"^u_output\.u_fifo_ram\.", r"^fmt_", r"^u_output\.(word|fmt_data)\["),
]


class BusError(Exception):
    pass


class Master:
    __slots__ = ("width", "height", "pins", "block")

    def __init__(self):
        self.width = None
        self.height = None
        self.pins = {}
        self.block = False


def read_lef(paths, masters):
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise BusError(f"{path}: {error.strerror}")
        found = 0
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, flags=re.S | re.M):
            name, body = match.group(1), match.group(2)
            master = Master()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
            if not size:
                raise BusError(f"{path}: macro {name} has no SIZE")
            master.width, master.height = float(size.group(1)), float(size.group(2))
            origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, flags=re.M)
            shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, flags=re.M)
            master.block = bool(kind) and kind.group(1) == "BLOCK"
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                numbers = []
                for shape in re.finditer(r"\b(RECT|POLYGON)\s+([^;]*);", pin.group(2)):
                    numbers.extend(float(value) for value in shape.group(2).split())
                xs, ys = numbers[0::2], numbers[1::2]
                point = None
                if xs:
                    point = ((min(xs) + max(xs)) / 2 + shift[0], (min(ys) + max(ys)) / 2 + shift[1])
                master.pins[pin.group(1)] = (direction.group(1) if direction else None, point)
            masters[name] = master
            found += 1
        if not found:
            raise BusError(f"{path}: no MACRO")


def orient_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.components = {}
        self.ports = {}
        self.nets = {}


def unescape(name):
    return name.replace("\\", "")


def statements(path):
    buffer = []
    start = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if not buffer:
                start = number
            buffer.append(text)
            if text.endswith(";") or text.startswith("END "):
                yield start, " ".join(buffer)
                buffer = []
    if buffer:
        raise BusError(f"{path}:{start}: statement not ended before the end of the file")


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")


def read_def(path):
    design = Design()
    section = None
    ended = set()
    try:
        for number, text in statements(path):
            where = f"{path}:{number}"
            word = text.split()[0]
            if section is None:
                if word == "DESIGN":
                    design.name = text.split()[1]
                elif word == "UNITS":
                    match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
                    if not match:
                        raise BusError(f"{where}: cannot read '{text}'")
                    design.units = int(match.group(1))
                elif word == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise BusError(f"{where}: DIEAREA is not a rectangle")
                    design.die = values
                elif word in ("COMPONENTS", "PINS", "NETS"):
                    section = word
                elif word == "END" and text.split()[1:2] == ["DESIGN"]:
                    ended.add("DESIGN")
                elif word in ("SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS", "FILLS",
                              "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS"):
                    section = "skip " + word
                continue
            if word == "END":
                if text.split()[1:2] != [section.split()[-1]]:
                    raise BusError(f"{where}: '{text}' inside {section.split()[-1]}")
                ended.add(section)
                section = None
                continue
            if section.startswith("skip"):
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if not match:
                    raise BusError(f"{where}: cannot read component '{text[:80]}'")
                placement = PLACEMENT.search(match.group(3))
                place = None
                if re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\b", match.group(3)) and not placement:
                    raise BusError(f"{where}: cannot read the placement of {match.group(1)}")
                if placement:
                    place = (int(placement.group(2)), int(placement.group(3)), placement.group(4))
                design.components[unescape(match.group(1))] = (match.group(2), place)
            elif section == "PINS":
                match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
                if not match:
                    raise BusError(f"{where}: cannot read pin '{text[:80]}'")
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                placement = PLACEMENT.search(text)
                place = (int(placement.group(2)), int(placement.group(3))) if placement else None
                design.ports[unescape(match.group(1))] = (direction.group(1) if direction else None, place)
            elif section == "NETS":
                match = re.match(r"-\s+(\S+)(.*);$", text)
                if not match:
                    raise BusError(f"{where}: cannot read net '{text[:80]}'")
                head = re.split(r"\s\+\s", match.group(2) + " ", maxsplit=1)[0]
                pins = CONNECTION.findall(head)
                if re.sub(r"\s+", "", CONNECTION.sub("", head)):
                    raise BusError(f"{where}: cannot read the connections of net {match.group(1)}")
                design.nets[unescape(match.group(1))] = [(unescape(instance), unescape(pin)) for instance, pin in pins]
    except UnicodeDecodeError:
        raise BusError(f"{path}: not a text file")
    except OSError as error:
        raise BusError(f"{path}: {error.strerror}")
    missing = [name for name in ("COMPONENTS", "PINS", "NETS", "DESIGN") if name not in ended]
    if missing:
        raise BusError(f"{path}: no END of {', '.join(missing)}, the file is cut short or not a DEF")
    if section is not None:
        raise BusError(f"{path}: {section} not ended")
    if design.units is None or design.die is None:
        raise BusError(f"{path}: no UNITS or DIEAREA")
    return design


class Netlist:
    def __init__(self, design, masters, clock_pins, scan_pins):
        self.design = design
        self.masters = masters
        self.clock_pins = clock_pins
        self.scan_pins = scan_pins
        self.driver = {}
        self.pins = collections.defaultdict(list)
        unknown = sorted({master for master, _ in design.components.values() if master not in masters})
        if unknown:
            raise BusError(f"no LEF for {len(unknown)} cells, such as {', '.join(unknown[:3])}")
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in design.ports:
                        raise BusError(f"net {net}: no port {pin}")
                    if design.ports[pin][0] == "INPUT":
                        self.set_driver(net, ("PIN", pin))
                    self.pins["PIN " + pin].append((pin, net))
                    continue
                if instance not in design.components:
                    raise BusError(f"net {net}: no component {instance}")
                master = masters[design.components[instance][0]]
                if pin not in master.pins:
                    raise BusError(f"net {net}: cell {design.components[instance][0]} has no pin {pin}")
                self.pins[instance].append((pin, net))
                if master.pins[pin][0] == "OUTPUT":
                    self.set_driver(net, (instance, pin))

    def set_driver(self, net, end):
        if net in self.driver and self.driver[net] != end:
            raise BusError(f"net {net} has two drivers, {self.driver[net]} and {end}")
        self.driver[net] = end

    def register(self, instance):
        master = self.masters[self.design.components[instance][0]]
        return master.block or any(pin in master.pins for pin in self.clock_pins)

    def data_inputs(self, instance):
        master = self.masters[self.design.components[instance][0]]
        return [(pin, net) for pin, net in self.pins[instance]
                if master.pins[pin][0] != "OUTPUT" and pin not in self.clock_pins and pin not in self.scan_pins]

    def position(self, instance, pin):
        scale = self.design.units
        if instance == "PIN":
            place = self.design.ports[pin][1]
            if place is None:
                raise BusError(f"port {pin} is not placed")
            return place[0] / scale, place[1] / scale
        master_name, place = self.design.components[instance]
        if place is None:
            raise BusError(f"{instance} is not placed")
        master = self.masters[master_name]
        point = master.pins[pin][1]
        if point is None:
            point = (master.width / 2, master.height / 2)
        x, y = orient_point(point[0], point[1], master.width, master.height, place[2])
        return place[0] / scale + x, place[1] / scale + y

    def half_perimeter(self, net):
        points = [self.position(instance, pin) for instance, pin in self.design.nets[net]]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)


def names(netlist, pattern):
    # registers, register files and ports only: a bus runs from register to register
    regex = re.compile(pattern)
    found = {name for name in netlist.design.components if regex.search(name) and netlist.register(name)}
    found |= {"PIN " + name for name in netlist.design.ports if regex.search(name)}
    return found


def trace(netlist, start_net, sources, vias, depth):
    # back from one sink pin through logic, and through the bus's own registers
    level = {start_net: 0}
    inputs = {}
    reached = set()
    driven = set()
    frontier = [start_net]
    while frontier:
        net = frontier.pop()
        end = netlist.driver.get(net)
        if end is None:
            continue
        instance, pin = end
        key = "PIN " + pin if instance == "PIN" else instance
        if key in sources:
            reached.add(end)
            driven.add(net)
            continue
        if instance == "PIN" or (netlist.register(instance) and key not in vias):
            continue
        through_register = key in vias
        if not through_register and level[net] >= depth:
            continue
        next_level = 0 if through_register else level[net] + 1
        inputs[net] = [input_net for _, input_net in netlist.data_inputs(instance)]
        for input_net in inputs[net]:
            if next_level < level.get(input_net, depth + 1):
                level[input_net] = next_level
                frontier.append(input_net)
    on_bus = set(driven)
    grown = True
    while grown:
        grown = False
        for net, nets in inputs.items():
            if net not in on_bus and any(input_net in on_bus for input_net in nets):
                on_bus.add(net)
                grown = True
    return reached, on_bus


def measure(netlist, name, source, sink, via, depth):
    sources = names(netlist, source)
    sinks = names(netlist, sink)
    vias = names(netlist, via) if via else set()
    for role, pattern, found in (("source", source, sources), ("sink", sink, sinks), ("via", via, vias)):
        if pattern and not found:
            raise BusError(f"bus '{name}': {role} pattern '{pattern}' matches no register, register file or port")
    source_pins = set()
    sink_pins = []
    bus_nets = set()
    bit_lengths = []
    for sink_name in sorted(sinks):
        if sink_name.startswith("PIN "):
            port = sink_name[4:]
            ends = [(port, net) for pin, net in netlist.pins[sink_name]
                    if netlist.design.ports[port][0] != "INPUT"]
            instance = "PIN"
        else:
            ends = netlist.data_inputs(sink_name)
            instance = sink_name
        for pin, net in ends:
            reached, on_bus = trace(netlist, net, sources, vias, depth)
            if not reached:
                continue
            sink_point = netlist.position(instance, pin)
            sink_pins.append(sink_point)
            source_pins |= reached
            bus_nets |= on_bus
            points = [sink_point] + [netlist.position(*end) for end in reached]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            bit_lengths.append(max(xs) - min(xs) + max(ys) - min(ys))
    if not sink_pins:
        raise BusError(f"bus '{name}': no sink pin is reached from its sources")
    source_points = [netlist.position(*end) for end in sorted(source_pins)]
    source_centre = centroid(source_points)
    sink_centre = centroid(sink_pins)
    net_lengths = [netlist.half_perimeter(net) for net in bus_nets]
    xs = [x for x, _ in sink_pins]
    ys = [y for _, y in sink_pins]
    return {
        "bus": name,
        "sources": len(source_points),
        "sinks": len(sink_pins),
        "source centre": source_centre,
        "sink centre": sink_centre,
        "distance": abs(source_centre[0] - sink_centre[0]) + abs(source_centre[1] - sink_centre[1]),
        "bit mean": sum(bit_lengths) / len(bit_lengths),
        "bit max": max(bit_lengths),
        "nets": len(net_lengths),
        "net mean": sum(net_lengths) / len(net_lengths),
        "net max": max(net_lengths),
        "sink span": (max(xs) - min(xs), max(ys) - min(ys)),
    }


def centroid(points):
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def table(rows):
    header = ("bus", "source pins", "sink pins", "source centre", "sink centre", "distance",
              "bit mean", "bit max", "nets", "net mean", "net max", "sink span")
    body = []
    for row in rows:
        body.append((row["bus"], str(row["sources"]), str(row["sinks"]),
                     "{:.1f}, {:.1f}".format(*row["source centre"]), "{:.1f}, {:.1f}".format(*row["sink centre"]),
                     f"{row['distance']:.1f}", f"{row['bit mean']:.1f}", f"{row['bit max']:.1f}",
                     str(row["nets"]), f"{row['net mean']:.1f}", f"{row['net max']:.1f}",
                     "{:.1f} x {:.1f}".format(*row["sink span"])))
    widths = [max(len(cells[column]) for cells in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(cells) for cells in body] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bus", nargs=3, action="append", metavar=("NAME", "SOURCE", "SINK"),
                        help="replaces the built-in buses")
    parser.add_argument("--via", nargs=2, action="append", metavar=("NAME", "PATTERN"), default=[])
    parser.add_argument("--depth", type=int, default=20, help="cells of logic between two registers")
    parser.add_argument("--clock-pins", default="CLK,wclk,rclk")
    parser.add_argument("--scan-pins", default="SE,SI")
    args = parser.parse_args()

    try:
        if args.bus:
            vias = dict(args.via)
            unknown = set(vias) - {name for name, _, _ in args.bus}
            if unknown:
                raise BusError(f"--via names no bus: {', '.join(sorted(unknown))}")
            buses = [(name, source, sink, vias.get(name)) for name, source, sink in args.bus]
        else:
            if args.via:
                raise BusError("--via needs --bus")
            buses = BUSES
        for bus in buses:
            for pattern in bus[1:]:
                if pattern is not None:
                    try:
                        re.compile(pattern)
                    except re.error as error:
                        raise BusError(f"bus '{bus[0]}': pattern '{pattern}': {error}")
        masters = {}
        read_lef(args.lef, masters)
        design = read_def(args.def_file)
        netlist = Netlist(design, masters, set(args.clock_pins.split(",")), set(args.scan_pins.split(",")))
        rows = [measure(netlist, *bus, args.depth) for bus in buses]
    except BusError as error:
        sys.exit(f"bus_lengths: FAIL {error}")

    die = design.die
    print(f"bus_lengths: {args.def_file}, design {design.name}, die "
          f"{(die[2] - die[0]) / design.units:.2f} x {(die[3] - die[1]) / design.units:.2f} um\n")
    print(table(rows))
    print("\nlengths and centres in um")
    print("distance: source centroid to sink centroid, Manhattan")
    print("bit: half-perimeter of the box round one sink pin and the source pins that reach it")
    print("net: half-perimeter of each net on those paths, all its pins counted")
    print("sink span: width and height of the box round the sink pins")


if __name__ == "__main__":
    main()
