import re
import sys

path = "build/flow/3_3_place.def"
macro = "u_delay.u_dly_ram0.u_macro"
lift = 5400

text = open(path).read()
pattern = re.compile(r"(- " + re.escape(macro) + r" \S+ \+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \))")
found = pattern.search(text)
if not found:
    sys.exit(f"lift_macro: no placed {macro} in {path}")

# off the south core edge, onto the cells above it
y = int(found.group(3)) + lift
text = text[:found.start()] + f"{found.group(1)}{found.group(2)} {y}{found.group(4)}" + text[found.end():]
open(path, "w").write(text)
print(f"lift_macro: {macro} moved from y {found.group(3)} to {y} in {path}")
