#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_design.py     design description of the patched ECO sources
# -----------------------------------------------------------------------------
"""Writes design.json with the RTL, bench and model taken from a patched copy."""

import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    if path.startswith(("rtl/", "tb/", "sim/")) or path == "tb":
        return f"{copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
