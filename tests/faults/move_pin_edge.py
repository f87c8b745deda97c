import re
import sys

# fmt_valid taken to the middle of the east edge, where the block keeps it, on the layer
# that the east edge takes
path = sys.argv[1]
port = "fmt_valid"
layer = "M4"

text = open(path).read()
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
pin = re.search(r"^(\s*- " + re.escape(port) + r" \+ NET .*?\+ LAYER )\S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                r"(\s*\+ PLACED \( )(\d+) (\d+)( \) \w+ ;)", text, re.M | re.S)
if not die or not pin:
    sys.exit(f"move_pin_edge: no die area or no placed pin {port} in {path}")

# a horizontal shape, its outer end on the edge
half_length = max(abs(int(value)) for value in pin.group(2, 3, 4, 5))
half_width = min(abs(int(value)) for value in pin.group(2, 3, 4, 5))
x = int(die.group(1)) - half_length
y = int(die.group(2)) // 2
text = (text[:pin.start()] + pin.group(1)
        + f"{layer} ( {-half_length} {-half_width} ) ( {half_length} {half_width} ){pin.group(6)}{x} {y} ) N ;"
        + text[pin.end():])
open(path, "w").write(text)
print(f"move_pin_edge: {port} moved from {pin.group(7)} {pin.group(8)} to {x} {y} on {layer} in {path}")
