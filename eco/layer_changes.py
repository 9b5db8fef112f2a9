#!/usr/bin/env python3
"""Routing layers and cut layers whose shapes differ between two DEFs of one design.

Usage: layer_changes.py BEFORE.def AFTER.def

Each net's routed wiring is split into its segments and vias, keyed by layer, and the sets are
compared net by net. The result lists, for every layer, how many nets changed on it, so that the
masks which an ECO touched can be named. Special nets and components are compared whole.
"""

import re
import sys
from collections import defaultdict


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if match is None:
            sys.exit("Error: %s has no %s section" % (path, name))
        found[name] = match.group(1)
    return found


def net_shapes(text, vias):
    shapes = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        by_layer = defaultdict(set)
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
            tokens = segment.split()
            if not tokens:
                continue
            layer = tokens[0]
            rest = " ".join(tokens[1:])
            by_layer[layer].add(rest)
            for via in re.findall(r"\)\s+(\w+)", rest):
                if via in vias:
                    by_layer[vias[via]].add(layer + " " + rest)
        shapes[name] = by_layer
    return shapes


def via_cuts(path):
    # VIAS of the DEF, and the technology's via names by their prefix
    text = open(path).read()
    cuts = {}
    for name in set(re.findall(r"\)\s+(\w+)", text)):
        match = re.match(r"(Via\d|TopVia\d|Cont)", name)
        if match:
            cuts[name] = match.group(1)
    return cuts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layer_changes.py BEFORE.def AFTER.def")
    before, after = (sections(path) for path in sys.argv[1:])
    vias = via_cuts(sys.argv[1])
    vias.update(via_cuts(sys.argv[2]))
    print("Components %s" % ("equal" if before["COMPONENTS"] == after["COMPONENTS"] else "differ"))
    print("Special nets %s" % ("equal" if before["SPECIALNETS"] == after["SPECIALNETS"] else "differ"))

    old = net_shapes(before["NETS"], vias)
    new = net_shapes(after["NETS"], vias)
    changed = defaultdict(list)
    for name in sorted(set(old) | set(new)):
        layers = set(old.get(name, {})) | set(new.get(name, {}))
        for layer in layers:
            if old.get(name, {}).get(layer, set()) != new.get(name, {}).get(layer, set()):
                changed[layer].append(name)
    nets_changed = sorted({name for names in changed.values() for name in names})
    print("Nets with changed wiring: %d (%s%s)" % (len(nets_changed), ", ".join(nets_changed[:10]),
                                                   ", ..." if len(nets_changed) > 10 else ""))
    for layer in sorted(changed):
        names = changed[layer]
        print("  %-10s %5d nets, for example %s" % (layer, len(names), ", ".join(names[:4])))
    if not changed:
        print("  no layer changed")


if __name__ == "__main__":
    main()
