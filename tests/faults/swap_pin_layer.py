import re
import sys

# clk_1x left where it is, on the other pin layer
path = sys.argv[1]
port = "clk_1x"
other = {"M4": "M5", "M5": "M4"}

text = open(path).read()
pin = re.search(r"^(\s*- " + re.escape(port) + r" \+ NET .*?\+ LAYER )(\S+)", text, re.M | re.S)
if not pin or pin.group(2) not in other:
    sys.exit(f"swap_pin_layer: no pin {port} on M4 or M5 in {path}")
layer = other[pin.group(2)]
text = text[:pin.start(2)] + layer + text[pin.end(2):]
open(path, "w").write(text)
print(f"swap_pin_layer: {port} moved from {pin.group(2)} to {layer} in {path}")
