import re
import sys

# a register file turned about its vertical axis in place, R0 to MY or MY to R0, so that
# its pins face the other way
path = sys.argv[1]
macro = sys.argv[2]
turned = {"N": "FN", "FN": "N"}

text = open(path).read()
found = re.search(r"^(\s*- " + re.escape(macro) + r" \S+ \+ (?:FIXED|PLACED) \( \d+ \d+ \) )(\w+)( ;)", text, re.M)
if not found or found.group(2) not in turned:
    sys.exit(f"turn_macro: no {macro} in R0 or MY in {path}")
text = text[:found.start(2)] + turned[found.group(2)] + text[found.end(2):]
open(path, "w").write(text)
print(f"turn_macro: {macro} turned from {found.group(2)} to {turned[found.group(2)]} in {path}")
