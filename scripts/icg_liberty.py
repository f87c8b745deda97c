#!/usr/bin/env python3
import os
import re
import sys

OPEN = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
RELATED_CLK = re.compile(r'^\s*related_pin\s*:\s*"CLK"\s*;', re.M)
WHEN = re.compile(r"^\s*when\s*:")


# The kit's ICG cells have their rising CLK to GCLK arc only in the timing group
# without a condition. OpenSTA disables that group once a conditional group is
# true, as SE at 1 makes it in shift mode, so the copy drops the conditions.
def patch(lines):
    output = []
    stack = []
    group = None
    removed = {}
    for line in lines:
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                if RELATED_CLK.search("".join(group)):
                    kept = [entry for entry in group if not WHEN.match(entry)]
                    removed[cell] += len(group) - len(kept)
                    group = kept
                output.extend(group)
                group = None
            continue

        match = OPEN.match(line)
        name = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
        if (name[0] == "timing" and len(stack) == 3 and stack[1][0] == "cell"
                and stack[1][1].startswith("ICG") and stack[2] == ("pin", "GCLK")):
            cell = stack[1][1]
            removed.setdefault(cell, 0)
            group = [line]
            depth = line.count("{") - line.count("}")
            continue

        output.append(line)
        for index in range(line.count("{")):
            stack.append(name if index == 0 else ("", ""))
        for _ in range(line.count("}")):
            if not stack:
                sys.exit(f"icg_liberty: unbalanced braces at \"{line.strip()}\"")
            stack.pop()

    if stack or group is not None:
        sys.exit("icg_liberty: the file ends inside a group")
    return output, removed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: icg_liberty.py KIT_LIBERTY COPY")
    source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()
    output, removed = patch(lines)

    # each clock gate of the kit has two conditional CLK to GCLK groups
    cells = [line for line in lines if re.match(r'\s*cell\s*\(\s*"?ICG', line)]
    if not cells or len(removed) != len(cells):
        sys.exit(f"icg_liberty: {source}: CLK to GCLK timing in {len(removed)} of {len(cells)} ICG cells")
    other = sorted(cell for cell, count in removed.items() if count != 2)
    if other:
        sys.exit(f"icg_liberty: {source}: not two conditions removed in {', '.join(other)}")

    temporary = target + ".tmp"
    with open(temporary, "w") as handle:
        handle.writelines(output)
    os.replace(temporary, target)
    print(f"icg_liberty: {target}: {sum(removed.values())} conditions removed in {len(cells)} ICG cells")


if __name__ == "__main__":
    main()
