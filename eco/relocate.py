#!/usr/bin/env python3
"""Points a patched copy's design.json at the copy's own files.

Usage: relocate.py DESIGN_JSON COPY_DIR

Sign-off runs from the repository's root, so the RTL, bench and case files of the copy are named
with the copy's folder in front, and every bench run reads its cases from the copy.
"""

import json
import sys

design_path, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
with open(design_path) as handle:
    design = json.load(handle)

design["files"] = ["%s/%s" % (copy_dir, name) for name in design["files"]]
bench = design["bench"]
bench["files"] = ["%s/%s" % (copy_dir, name) for name in bench["files"]]
bench["inc"] = ["%s/%s" % (copy_dir, name) for name in bench["inc"]]
bench["data"] = ["%s/%s" % (copy_dir, name) for name in bench["data"]]
if any("+cases=" in run for run in bench["plusargs"]):
    sys.exit("Error: a bench run already names its cases")
bench["plusargs"] = ["%s +cases=%s/tests/cases" % (run, copy_dir) for run in bench["plusargs"]]

with open(design_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
