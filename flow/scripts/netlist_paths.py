#!/usr/bin/env python3
"""Writes a synthesized netlist with its source paths relative to the checkout.

    python3 flow/scripts/netlist_paths.py NETLIST OUTPUT SYNTH_DIR PROJECT_DIR

Yosys names each source file in the src attributes as it was given, relative to the folder that
synthesis ran in, so the same RTL in two clones gave netlists that differ in those paths alone.
A path inside the checkout (or inside its build folder, wherever that points) becomes relative to
the checkout; other paths, the tool's own among them, stay as they are.
"""
import os
import re
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__)
netlist, output, synth_dir, project = sys.argv[1:]
roots = [(os.path.realpath(os.path.join(project, "build")), "build/"), (os.path.realpath(project), "")]


def relative(item):
    match = re.fullmatch(r"(.*?)((?::[0-9.\-]+)?)", item)
    path, position = match.group(1), match.group(2)
    full = os.path.realpath(os.path.join(synth_dir, path))
    for root, prefix in roots:
        if full.startswith(root + os.sep):
            return prefix + os.path.relpath(full, root) + position
    return item


count = 0


def rewrite(match):
    global count
    count += 1
    return match.group(1) + "|".join(relative(item) for item in match.group(2).split("|")) + match.group(3)


with open(netlist) as handle:
    text = handle.read()
text = re.sub(r'(\(\* src = ")([^"]*)(" \*\))', rewrite, text)
if count == 0:
    sys.exit(f"{netlist}: no src attribute found")
with open(output, "w") as handle:
    handle.write(text)
print(f"{output}: {count} src attributes, paths relative to the checkout")
