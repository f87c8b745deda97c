import re
import sys

# every other standard cell of the DEF taken to its SLVT twin, which puts the share near 55%
path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/6_final.def"

text = open(path).read()
body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if not body:
    sys.exit(f"raise_slvt: no COMPONENTS in {path}")

swapped = 0


def swap(match):
    global swapped
    swapped += 1
    if swapped % 2:
        return match.group(0)
    return f"{match.group(1)}_SL "


part = re.sub(r"(\S+_ASAP7_75t)_(?:R|L) ", swap, body.group(1))
if swapped == 0:
    sys.exit(f"raise_slvt: no RVT or LVT cells in {path}")
start, end = body.span(1)
open(path, "w").write(text[:start] + part + text[end:])
print(f"raise_slvt: {swapped // 2} of {swapped} RVT and LVT components of {path} (fill and taps among them) swapped to SLVT")
