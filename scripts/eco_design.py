#!/usr/bin/env python3
"""Writes the design file of the patched copy with its paths counted from the project root."""
import json
import sys

source, root, target = sys.argv[1:4]
design = json.load(open(source))

def moved(path):
    return f"{root}/{path}"

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
