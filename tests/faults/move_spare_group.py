import re
import sys

# every cell of spare_g00, the first group of the ADC band, moved 168 rows up the core,
# into the next band along the derivative's band axis; an even count of rows keeps each
# cell's flip
path = sys.argv[1]
group = "spare_g00"
lift = 168 * 270

text = open(path).read()
cells = 0


def move(cell):
    global cells
    cells += 1
    return f"{cell.group(1)}{cell.group(2)} {int(cell.group(3)) + lift}{cell.group(4)}"


text = re.sub(r"^(\s*- " + group + r"_\S+ \S+ \+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \))", move, text, flags=re.M)
if cells == 0:
    sys.exit(f"move_spare_group: no placed cell of {group} in {path}")
open(path, "w").write(text)
print(f"move_spare_group: {cells} cells of {group} moved {lift / 1000:.2f} um north in {path}")
