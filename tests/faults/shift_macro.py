import re
import sys

# a register file moved by DX and DY um, its orientation kept
path = sys.argv[1]
macro = sys.argv[2]
dx, dy = (round(float(value) * 1000) for value in sys.argv[3:5])

text = open(path).read()
found = re.search(r"^(\s*- " + re.escape(macro) + r" \S+ \+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \))", text, re.M)
if not found:
    sys.exit(f"shift_macro: no placed {macro} in {path}")
x, y = int(found.group(2)) + dx, int(found.group(3)) + dy
text = text[:found.start(2)] + f"{x} {y}" + text[found.end(3):]
open(path, "w").write(text)
print(f"shift_macro: {macro} moved from {found.group(2)} {found.group(3)} to {x} {y} in {path}")
