#!/usr/bin/env python3
"""usage: scripts/vt_share.py DEF [LIMIT_PCT]"""

import re
import sys

LIMIT_PCT = 35.0
STATEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    path = sys.argv[1]
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else LIMIT_PCT
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"vt_share: FAIL {path}: {error.strerror}")

    body = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        sys.exit(f"vt_share: FAIL {path}: no COMPONENTS section")
    statements = re.findall(r"^\s*- .*?;", body.group(2), re.S | re.M)
    if len(statements) != int(body.group(1)):
        sys.exit(f"vt_share: FAIL {path}: COMPONENTS declares {body.group(1)} and holds {len(statements)}")

    # fill and taps aside, as the stage reports count
    instances = 0
    slvt = 0
    for statement in statements:
        match = STATEMENT.match(statement)
        if not match:
            sys.exit(f"vt_share: FAIL {path}: cannot read '{statement[:80]}'")
        master = match.group(2)
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        instances += 1
        if master.endswith("_SL"):
            slvt += 1
    if instances == 0:
        sys.exit(f"vt_share: FAIL {path}: no instances")

    share = 100.0 * slvt / instances
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"vt_share: {verdict} {slvt} SLVT of {instances} instances, {share:.1f}% against {limit:.0f}% ({path})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
