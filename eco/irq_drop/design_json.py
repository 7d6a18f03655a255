#!/usr/bin/env python3
"""design.json of the patched copy, with every path taken from the project root into the copy."""

import json
import sys

copy = sys.argv[1].rstrip("/")
with open(f"{copy}/design.json") as handle:
    design = json.load(handle)


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
# The bench reads its case data relative to the project root unless told otherwise
design["bench"]["plusargs"] = [f"{run} +case_root={copy}/tests/cases" for run in design["bench"]["plusargs"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
