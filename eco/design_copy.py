#!/usr/bin/env python3
"""Prints design.json with its RTL and testbench files taken from a patched copy.

usage: design_copy.py design.json COPY_DIR
"""

import json
import sys

design = json.load(open(sys.argv[1]))
copy = sys.argv[2].rstrip("/")


def moved(path):
    return f"{copy}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path + "/").rstrip("/") for path in design["bench"]["inc"]]
json.dump(design, sys.stdout, indent=2)
print()
