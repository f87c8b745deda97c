import re
import sys

# clk_1x slid 5 um along its edge, out of its two-um region
path = sys.argv[1]
port = "clk_1x"
slide = 5000

text = open(path).read()
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
pin = re.search(r"^\s*- " + re.escape(port) + r" \+ NET .*?\+ PLACED \( (\d+) (\d+) \)", text, re.M | re.S)
if not die or not pin:
    sys.exit(f"slide_pin: no die area or no placed pin {port} in {path}")

# along x on the south and north edges, along y on the west and east ones
x, y = int(pin.group(1)), int(pin.group(2))
if min(y, int(die.group(2)) - y) < min(x, int(die.group(1)) - x):
    x += slide
else:
    y += slide
text = text[:pin.start(1)] + f"{x} {y}" + text[pin.end(2):]
open(path, "w").write(text)
print(f"slide_pin: {port} moved from {pin.group(1)} {pin.group(2)} to {x} {y} in {path}")
