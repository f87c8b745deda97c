import re
import sys

# the first lock-up latch taken out of a placed DEF or a netlist, and its scan input
# joined to the flop that it fed
path = sys.argv[1]
text = open(path).read()

if path.endswith(".def"):
    component = re.search(r"^\s*- (scan_lockup_\S+) DLL\S+ .*?;\n", text, re.M)
    if not component:
        sys.exit(f"bypass_lockup: no lock-up latch in {path}")
    latch = component.group(1)
    text = text[:component.start()] + text[component.end():]
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda count: f"COMPONENTS {int(count.group(1)) - 1} ;", text, count=1, flags=re.M)

    nets = {}
    for net in re.finditer(r"^\s*- (\S+)(.*?);\n", text, re.M | re.S):
        for pin in re.findall(r"\( " + re.escape(latch) + r" (\w+) \)", net.group(2)):
            nets[pin] = net
    if set(nets) != {"D", "CLK", "Q"}:
        sys.exit(f"bypass_lockup: {latch} has pins {sorted(nets)}")
    sinks = re.sub(r"\( " + re.escape(latch) + r" Q \)", "", nets["Q"].group(2).split("+")[0]).split()

    # the latest statement first, so that the earlier offsets hold
    for pin, net in sorted(nets.items(), key=lambda item: -item[1].start()):
        body = re.sub(r" ?\( " + re.escape(latch) + r" \w+ \)", "", net.group(0))
        if pin == "Q":
            body = ""
        elif pin == "D":
            body = body.replace(f"- {net.group(1)} ", f"- {net.group(1)} {' '.join(sinks)} ", 1)
        text = text[:net.start()] + body + text[net.end():]
    text = re.sub(r"^NETS (\d+) ;", lambda count: f"NETS {int(count.group(1)) - 1} ;", text, count=1, flags=re.M)
    joined = nets["D"].group(1)
else:
    instance = re.search(r"^\s*DLL\S+\s+(scan_lockup_\S+)\s*\((.*?)\);\n", text, re.M | re.S)
    if not instance:
        sys.exit(f"bypass_lockup: no lock-up latch in {path}")
    latch = instance.group(1)
    pins = dict(re.findall(r"\.(\w+)\((\S+?)\)", instance.group(2)))
    text = text[:instance.start()] + text[instance.end():]
    text = re.sub(r"^\s*wire " + re.escape(pins["Q"]) + r";\n", "", text, flags=re.M)
    text = re.sub(r"(?<![\w\\])" + re.escape(pins["Q"]) + r"(?![\w\[])", pins["D"], text)
    joined = pins["D"]

open(path, "w").write(text)
print(f"bypass_lockup: {latch} taken out of {path}, its scan path joined on {joined}")
