#!/usr/bin/env python3
# ============================================================================
# design.py  Design description of the patched source copy
# ============================================================================

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="patched copy of the project's sources")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(os.path.join(args.source, "designs/dpf_top.json")) as handle:
    design = json.load(handle)


# Paths that the copy holds are taken from it, every other path stays
def moved(path):
    copy = os.path.join(args.source, path)
    return copy if os.path.exists(copy) else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
