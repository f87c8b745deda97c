#!/usr/bin/env python3
"""usage: tests/rf_clocks/rf_pins.py OUT_FILE rtl RTL_FILE...
       tests/rf_clocks/rf_pins.py OUT_FILE netlist NETLIST"""

import re
import sys

BENCH = "zanzibar_prml_tb.dut"
TOP = "zanzibar_prml"

WRAPPERS = [
    ("u_detector.u_surv_ram0", "clk_h"),
    ("u_detector.u_surv_ram1", "clk_h"),
    ("u_detector.u_surv_ram2", "clk_h"),
    ("u_detector.u_surv_ram3", "clk_h"),
    ("u_delay.u_dly_ram0", "clk_h"),
    ("u_delay.u_dly_ram1", "clk_h"),
    ("u_levels.u_hist_ram0", "clk_q"),
    ("u_levels.u_hist_ram1", "clk_q"),
    ("u_output.u_fifo_ram", "clk_q"),
]

# clock pin, enable pin, gate
PORTS = [
    ("rclk", "ren_in", "u_gate_r"),
    ("wclk", "wen_in", "u_gate_w"),
]

MACRO = "u_macro"
NONE = "1'b0"

# the divided clocks at the clock generator, against which each pin's cycles are counted
DOMAINS = [("clk_h", "u_clkgen.u_gate_h.u_icg"), ("clk_q", "u_clkgen.u_gate_q.u_icg")]


class Probe:
    def __init__(self, wrapper, domain, pin, enable):
        self.name = f"{wrapper} {pin}"
        self.domain = domain
        self.clock = None
        self.enable = None
        self.edge = None
        self.missing = None


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# module bodies and the instances in each, from the RTL text
def rtl_modules(files):
    modules = {}
    for path in files:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def rtl_instance(body, name):
    match = re.search(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b" + re.escape(name) + r"\s*\(", body)
    if not match:
        return None, ""
    start = match.end()
    depth = 1
    index = start
    while depth and index < len(body):
        depth += {"(": 1, ")": -1}.get(body[index], 0)
        index += 1
    return match.group(1), body[start:index]


def connects(pins_text, pin):
    return re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", pins_text) is not None


def rtl_domains(files):
    modules = rtl_modules(files)
    domains = []
    for name, _ in DOMAINS:
        declared = re.search(r"\blogic\b[^;]*\b" + name + r"\b", modules.get(TOP, ""))
        domains.append((name, f"{BENCH}.{name}" if declared else None))
    return domains


def rtl_probes(files):
    modules = rtl_modules(files)
    probes = []
    for wrapper, domain in WRAPPERS:
        module = TOP
        missing = None
        for level in wrapper.split("."):
            if module not in modules:
                missing = f"no module {module} in the RTL"
                break
            module, _ = rtl_instance(modules[module], level)
            if module is None:
                missing = f"no instance {level} on the path {wrapper}"
                break
        macro_pins = ""
        if missing is None:
            if module not in modules:
                missing = f"no module {module} in the RTL"
            else:
                cell, macro_pins = rtl_instance(modules[module], MACRO)
                if cell is None:
                    missing = f"no {MACRO} in {module}"
                elif not re.search(r"\binput\b[^;,)]*\bclk\b", modules[module]):
                    missing = f"{module} has no clk input"
        for pin, enable, _ in PORTS:
            probe = Probe(wrapper, domain, pin, enable)
            probe.missing = missing
            if missing is None:
                for name in (pin, enable):
                    if not connects(macro_pins, name):
                        probe.missing = f"{MACRO} of {module} leaves {name} open"
            if probe.missing is None:
                probe.clock = f"{BENCH}.{wrapper}.clk"
                probe.enable = f"{BENCH}.{wrapper}.{MACRO}.{enable}"
                probe.edge = f"{BENCH}.{wrapper}.{MACRO}.{pin}"
            probes.append(probe)
    return probes


# instances of the flat netlist, each with its cell and the pins it connects
def netlist_instances(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+\\(\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = set(re.findall(r"\.(\w+)\s*\(", match.group(3)))
        instances[match.group(2)] = (match.group(1), pins)
    return instances


def netlist_domains(instances):
    domains = []
    for name, icg in DOMAINS:
        found = icg in instances and "GCLK" in instances[icg][1]
        domains.append((name, f"{BENCH}.\\{icg} .GCLK" if found else None))
    return domains


def netlist_probes(instances):
    probes = []
    for wrapper, domain in WRAPPERS:
        macro = f"{wrapper}.{MACRO}"
        for pin, enable, gate in PORTS:
            probe = Probe(wrapper, domain, pin, enable)
            icg = f"{wrapper}.{gate}.u_icg"
            cell, pins = instances.get(macro, (None, set()))
            if cell is None:
                probe.missing = f"no instance {macro}"
            elif not cell.startswith("fakeregfile_"):
                probe.missing = f"{macro} is a {cell}"
            elif not {pin, enable} <= pins:
                probe.missing = f"{macro} leaves {pin} or {enable} open"
            elif icg not in instances:
                probe.missing = f"no instance {icg}"
            elif not instances[icg][0].startswith("ICG"):
                probe.missing = f"{icg} is a {instances[icg][0]}"
            elif "CLK" not in instances[icg][1]:
                probe.missing = f"{icg} leaves CLK open"
            else:
                probe.clock = f"{BENCH}.\\{icg} .CLK"
                probe.enable = f"{BENCH}.\\{macro} .{enable}"
                probe.edge = f"{BENCH}.\\{macro} .{pin}"
            probes.append(probe)
    return probes


def write(path, probes, domains):
    count = len(probes)
    domain_names = [name for name, _ in domains]
    found = "".join("0" if probe.missing else "1" for probe in reversed(probes))
    domains_found = "".join("1" if probe else "0" for _, probe in reversed(domains))
    names = ",\n    ".join(f'"{probe.name}"' for probe in probes)
    reasons = ",\n    ".join(f'"{probe.missing or ""}"' for probe in probes)
    indices = ", ".join(str(domain_names.index(probe.domain)) for probe in probes)
    quoted = ", ".join(f'"{name}"' for name in domain_names)
    with open(path, "w") as out:
        out.write(f"localparam int PINS = {count};\n")
        out.write(f"localparam int DOMAINS = {len(domains)};\n")
        out.write(f"localparam bit [PINS-1:0] FOUND = {count}'b{found};\n")
        out.write(f"localparam string PIN_NAME [PINS] = '{{\n    {names}\n}};\n")
        out.write(f"localparam string MISSING [PINS] = '{{\n    {reasons}\n}};\n")
        out.write(f"localparam int PIN_DOMAIN [PINS] = '{{{indices}}};\n")
        out.write(f"localparam string DOMAIN_NAME [DOMAINS] = '{{{quoted}}};\n")
        out.write(f"localparam bit [DOMAINS-1:0] DOMAIN_FOUND = {len(domains)}'b{domains_found};\n\n")

        out.write("wire [PINS-1:0] pin_clock;\n")
        out.write("wire [PINS-1:0] pin_enable;\n")
        out.write("wire [PINS-1:0] pin_edge;\n")
        out.write("wire [DOMAINS-1:0] domain_clock;\n\n")

        for index, (_, probe) in enumerate(domains):
            out.write(f"assign domain_clock[{index}] = {probe or NONE};\n")
        for index, probe in enumerate(probes):
            out.write(f"assign pin_clock[{index}] = {probe.clock or NONE};\n")
            out.write(f"assign pin_enable[{index}] = {probe.enable or NONE};\n")
            out.write(f"assign pin_edge[{index}] = {probe.edge or NONE};\n")


def main():
    if len(sys.argv) < 4 or sys.argv[2] not in ("rtl", "netlist") or (sys.argv[2] == "netlist" and len(sys.argv) != 4):
        print(__doc__.strip())
        sys.exit(2)
    out_file, kind, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
    if kind == "rtl":
        probes, domains = rtl_probes(sources), rtl_domains(sources)
    else:
        instances = netlist_instances(sources[0])
        probes, domains = netlist_probes(instances), netlist_domains(instances)
    write(out_file, probes, domains)
    found = sum(1 for probe in probes if not probe.missing)
    print(f"rf_pins: {found} of {len(probes)} register-file clock pins found in the {kind}, probes in {out_file}")
    for probe in probes:
        if probe.missing:
            print(f"rf_pins: {probe.name} not found: {probe.missing}")
    for name, probe in domains:
        if not probe:
            print(f"rf_pins: {name} not found at the clock generator")


if __name__ == "__main__":
    main()
