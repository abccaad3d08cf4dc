#!/usr/bin/env python3
"""Writes the design description of a patched copy of the RTL and bench."""
import json
import sys

copy, *tests = sys.argv[1:]
with open("design.json") as source:
    design = json.load(source)


def moved(path):
    return f"{copy}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["plusargs"] += [f"+test={test}" for test in tests]
with open(f"{copy}/design.json", "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
