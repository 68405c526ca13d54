#!/usr/bin/env python3
"""RTL file list for synthesis."""

import glob
import json
import os
import sys

# Take the list from the design description where it exists
if os.path.isfile("design.json"):
    with open("design.json") as handle:
        files = json.load(handle)["files"]
else:
    files = sorted(glob.glob("rtl/*.sv"), key=lambda path: (not path.endswith("_pkg.sv"), path))
if not files:
    sys.exit("no RTL files found")
print(" ".join(files))
