import re
import sys

# clk_1x pushed 1 um into the die, off its edge
path = sys.argv[1]
port = "clk_1x"
depth = 1000

text = open(path).read()
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
pin = re.search(r"^\s*- " + re.escape(port) + r" \+ NET .*?\+ PLACED \( (\d+) (\d+) \)", text, re.M | re.S)
if not die or not pin:
    sys.exit(f"sink_pin: no die area or no placed pin {port} in {path}")

# inward from the nearest edge
x, y = int(pin.group(1)), int(pin.group(2))
width, height = int(die.group(1)), int(die.group(2))
distances = {"west": x, "east": width - x, "south": y, "north": height - y}
edge = min(distances, key=distances.get)
x += {"west": depth, "east": -depth}.get(edge, 0)
y += {"south": depth, "north": -depth}.get(edge, 0)
text = text[:pin.start(1)] + f"{x} {y}" + text[pin.end(2):]
open(path, "w").write(text)
print(f"sink_pin: {port} moved from {pin.group(1)} {pin.group(2)} to {x} {y}, off the {edge} edge, in {path}")
