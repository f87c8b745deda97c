#!/usr/bin/env python3
"""usage: tests/div_sync/netlist_cells.py NETLIST OUT_FILE"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_shift import kit_outputs, parse_netlist, write_cells  # noqa: E402


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        sys.exit(2)
    netlist, out_file = sys.argv[1:]

    # kit models with their specify blocks, so that SDF can land on them
    _, instances = parse_netlist(netlist)
    _, models = kit_outputs()
    used = {cell for cell, _ in instances.values()}
    os.makedirs(os.path.dirname(out_file) or ".", exist_ok=True)
    write_cells(out_file, used, models)
    print(f"netlist_cells: {len(instances)} instances of {len(used)} cells, models in {out_file}")


if __name__ == "__main__":
    main()
