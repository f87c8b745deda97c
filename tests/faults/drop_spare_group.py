import re
import sys

# the block's DEF and one group unless told: a DEF path, then a pattern of group names
path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/3_3_place.def"
group = sys.argv[2] if len(sys.argv) > 2 else "spare_g05"

text = open(path).read()

# the group's cells and its two tie nets, each statement up to its semicolon
counts = {}
for section in ("COMPONENTS", "NETS"):
    body = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}", text, re.S | re.M)
    if not body:
        sys.exit(f"drop_spare_group: no {section} in {path}")
    statements = re.findall(r"^\s*- .*?;\n", body.group(2), re.S | re.M)
    kept = [statement for statement in statements if not re.match(rf"\s*- {group}_\S+ ", statement)]
    counts[section] = len(statements) - len(kept)
    start, end = body.span(2)
    text = text[:start] + "".join(kept) + text[end:]
    text = re.sub(rf"^{section} \d+ ;", f"{section} {len(kept)} ;", text, count=1, flags=re.M)

if counts["COMPONENTS"] == 0:
    sys.exit(f"drop_spare_group: no {group} cells in {path}")
open(path, "w").write(text)
print(f"drop_spare_group: {counts['COMPONENTS']} cells and {counts['NETS']} nets of {group} taken out of {path}")
