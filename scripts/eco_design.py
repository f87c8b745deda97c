#!/usr/bin/env python3
"""Write a design description whose RTL and bench come from other folders."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--rtl", required=True, help="folder that takes the place of rtl/")
parser.add_argument("--bench", required=True, help="folder that takes the place of tb/")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path, folder, prefix):
    if not path.startswith(prefix):
        raise SystemExit(f"eco_design: {path} is not under {prefix}")
    return folder.rstrip("/") + "/" + path[len(prefix):]


design["files"] = [moved(path, args.rtl, "rtl/") for path in design["files"]]
design["bench"]["files"] = [moved(path, args.bench, "tb/") for path in design["bench"]["files"]]
print(json.dumps(design, indent=2))
