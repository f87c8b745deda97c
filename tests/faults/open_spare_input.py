import re
import sys

path = "build/eco/flow/6_final.def"
spare = "spare_g21_ao21_0"
pin = "B"

text = open(path).read()

# the pin comes off its net in the net's connection list, as if the change had left it open
pattern = re.compile(rf"\( {spare} {pin} \) ")
if len(pattern.findall(text)) != 1:
    sys.exit(f"open_spare_input: {spare} {pin} is not on exactly one net in {path}")
text = pattern.sub("", text)
open(path, "w").write(text)
print(f"open_spare_input: {spare}/{pin} taken off its net in {path}")
