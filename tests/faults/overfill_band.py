import re
import sys

# the placed cells of a strip of the south band, west of the survivor register files,
# moved 76 rows north into the centre band; an even count of rows keeps each cell's flip
path = sys.argv[1]
strip = (36000, 54000)
west_of = 80000
lift = 76 * 270

text = open(path).read()
body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if not body:
    sys.exit(f"overfill_band: no COMPONENTS in {path}")

moved = 0


def move(cell):
    global moved
    x, y = int(cell.group(2)), int(cell.group(3))
    if not (strip[0] <= y < strip[1] and x < west_of):
        return cell.group(0)
    moved += 1
    return f"{cell.group(1)}{x} {y + lift}{cell.group(4)}"


start, end = body.span(1)
placed = re.sub(r"^(\s*- \S+ \S+ (?:\+ SOURCE \w+ )?\+ PLACED \( )(\d+) (\d+)( \))", move, body.group(1), flags=re.M)
if moved == 0:
    sys.exit(f"overfill_band: no placed cell in the strip in {path}")
text = text[:start] + placed + text[end:]
open(path, "w").write(text)
print(f"overfill_band: {moved} cells moved {lift / 1000:.2f} um north in {path}")
