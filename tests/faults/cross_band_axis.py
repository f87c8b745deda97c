import re
import sys

# an outline's bands read across the axis that it cuts them along
path = sys.argv[1]

text = open(path).read()
found = re.search(r"^set band_axis ([xy])$", text, re.M)
if not found:
    sys.exit(f"cross_band_axis: no band_axis x or y in {path}")
axis = "y" if found.group(1) == "x" else "x"
text = text[:found.start(1)] + axis + text[found.end(1):]
open(path, "w").write(text)
print(f"cross_band_axis: band axis {found.group(1)} read as {axis} in {path}")
