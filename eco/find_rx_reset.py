#!/usr/bin/env python3
"""Pins of the release 1.3 ECO, found in the released chip's final netlist by connectivity.

Usage: find_rx_reset.py NETLIST LIBERTY OUTPUT.tcl

The receive reset reaches the FIFO's write side through a tree of buffers and inverters. Release
1.3 keeps it on rx_clear's D logic alone and holds the write pointer, its Gray copy and the
storage enables at the reset's inactive level. The reset pin of rx_clear's gate moves to the net
where the tree first fans out near the FIFO, and every other load of that net is tied off. The
plan is checked by simulation before it is written as Tcl for the ECO stage.
"""

import random
import sys

from find_nets import fail, python_expression, read_liberty, read_netlist

FIFO = "u_core.u_fail.u_fifo."
RESET_SYNC = "u_core.u_clocking.u_rx_reset_sync.synced_n"
WRITE_SIDE = ("write_pointer[", "write_gray[", "storage[")
SAMPLES = 2048
DEPTH = 12


def main():
    if len(sys.argv) != 4:
        fail("usage: find_rx_reset.py NETLIST LIBERTY OUTPUT.tcl")
    netlist, liberty, output = sys.argv[1:]
    cells = read_liberty(liberty)
    instances = read_netlist(netlist)

    driver = {}
    loads = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell is not None and pin in cell["outputs"]:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def sequential(name):
        cell = cells.get(instances[name][0])
        return cell is None or cell["sequential"]

    def output_net(name):
        master, pins = instances[name]
        for pin in cells[master]["outputs"]:
            if pin in pins:
                return pins[pin]
        return None

    def repeater(name):
        master = instances[name][0]
        return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_")

    def register_base(name):
        return name.split("$")[0]

    # Registers reached by a gate's output, through combinational logic
    def endpoints(name):
        reached = set()
        seen = {name}
        frontier = [name]
        for _ in range(DEPTH):
            following = []
            for gate in frontier:
                for load, _pin in loads.get(output_net(gate), []):
                    if sequential(load):
                        reached.add(register_base(load))
                    elif load not in seen:
                        seen.add(load)
                        following.append(load)
            frontier = following
        if frontier:
            fail("the cone of %s is deeper than %d gates" % (name, DEPTH))
        return reached

    def write_side(register):
        return register.startswith(FIFO) and register[len(FIFO):].startswith(WRITE_SIDE)

    # rx_clear's gate and its reset pin
    clear = [name for name in instances if register_base(name) == FIFO + "rx_clear"]
    if len(clear) != 1:
        fail("%s matches %d instances" % (FIFO + "rx_clear", len(clear)))
    clear_d = instances[clear[0]][1]["D"]
    if clear_d not in driver or sequential(driver[clear_d][0]):
        fail("rx_clear's D net %s has no combinational driver" % clear_d)
    clear_gate = driver[clear_d][0]

    # Receive reset tree: nets that equal the reset (polarity 0) or its complement (1), from the
    # first gate after the synchronizer, which selects the pin in scan mode
    def tree_from(root):
        polarity = {root: 0}
        parent = {}
        frontier = [root]
        while frontier:
            net = frontier.pop()
            for load, pin in loads.get(net, []):
                if not sequential(load) and repeater(load):
                    out = output_net(load)
                    polarity[out] = polarity[net] ^ instances[load][0].startswith("sg13g2_inv_")
                    parent[out] = (load, net)
                    frontier.append(out)
        return polarity, parent

    roots = set()
    for load, _pin in loads.get(RESET_SYNC, []):
        if not sequential(load):
            roots.add(output_net(load))
    candidates = []
    for first in roots:
        for load, _pin in loads.get(first, []):
            if not sequential(load) and not repeater(load):
                candidates.append(output_net(load))
    root = None
    for net in candidates:
        polarity, parent = tree_from(net)
        if any(pin_net in polarity for pin_net in instances[clear_gate][1].values()):
            if root is not None:
                fail("rx_clear's gate is reached from more than one reset net")
            root = net
    if root is None:
        fail("no receive reset tree reaches rx_clear's gate %s" % clear_gate)
    polarity, parent = tree_from(root)

    clear_pins = [pin for pin, net in instances[clear_gate][1].items()
                  if net in polarity and pin in cells[instances[clear_gate][0]]["inputs"]]
    if len(clear_pins) != 1:
        fail("rx_clear's gate %s takes the reset on %d pins" % (clear_gate, len(clear_pins)))
    clear_pin = clear_pins[0]
    clear_net = instances[clear_gate][1][clear_pin]

    # Every load of the tree other than rx_clear's gate must reach the write side alone
    tree_loads = []
    for net in polarity:
        for load, pin in loads.get(net, []):
            if sequential(load) or not repeater(load):
                tree_loads.append((load, pin, net))
    for load, pin, net in tree_loads:
        if load == clear_gate:
            continue
        if sequential(load):
            fail("the reset tree reaches register %s directly" % load)
        reached = endpoints(load)
        if not reached or not all(write_side(register) for register in reached):
            fail("%s on the reset tree reaches %s" % (load, sorted(reached - {r for r in reached if write_side(r)})))

    # Net where the tree first fans out, on the way from the root to rx_clear's gate
    path = [clear_net]
    while path[-1] != root:
        path.append(parent[path[-1]][1])
    path.reverse()
    branch = next((net for net in path if len(loads.get(net, [])) > 1), None)
    if branch is None:
        fail("the reset tree does not fan out on its way to rx_clear's gate")
    if polarity[branch] != polarity[clear_net]:
        fail("the fan-out net %s has the other polarity than rx_clear's reset pin" % branch)

    # Plan: rx_clear's pin to the fan-out net, the net's other loads to the inactive level
    ties = []
    for load, pin in loads[branch]:
        if (load, pin) == (clear_gate, clear_pin):
            continue
        ties.append((load, pin, 1 ^ polarity[branch]))
    moved = clear_net != branch

    # Check by simulation, from random register values and inputs: rx_clear's D still follows the
    # reset and is 1 while it is active, every write-side D equals its value with the reset
    # inactive, and some of them did depend on it
    generator = random.Random(13)
    full = (1 << SAMPLES) - 1
    leaf_values = {}

    def simulate(root_value, rewired):
        cache = {root: root_value}

        def value(net):
            if net in cache:
                return cache[net]
            source = driver.get(net)
            if source is None or sequential(source[0]):
                if net not in leaf_values:
                    leaf_values[net] = generator.getrandbits(SAMPLES)
                cache[net] = leaf_values[net]
                return cache[net]
            master, pins = instances[source[0]]
            pin_values = {}
            for pin, pin_net in pins.items():
                if pin in cells[master]["inputs"]:
                    change = rewired.get((source[0], pin))
                    if change is None:
                        pin_values[pin] = value(pin_net)
                    elif change[0] == "net":
                        pin_values[pin] = value(change[1])
                    else:
                        pin_values[pin] = change[1]
            cache[net] = eval(python_expression(cells[master]["outputs"][source[1]]),
                              {"values": pin_values}) & full
            return cache[net]
        return value

    sys.setrecursionlimit(20000)
    targets = {}
    for name, (master, pins) in instances.items():
        base = register_base(name)
        if base == FIFO + "rx_clear" or write_side(base):
            if "D" not in pins:
                fail("register %s has no D net" % name)
            targets[name] = pins["D"]
    rewired = {(load, pin): ("const", full if level else 0) for load, pin, level in ties}
    if moved:
        rewired[(clear_gate, clear_pin)] = ("net", branch)
    reset_value = generator.getrandbits(SAMPLES)
    original = simulate(reset_value, {})
    patched = simulate(reset_value, rewired)
    inactive = simulate(full, {})
    active = simulate(0, {})
    mismatches = []
    depended = 0
    for name, net in sorted(targets.items()):
        if register_base(name) == FIFO + "rx_clear":
            if active(net) != full:
                fail("rx_clear's D is not 1 while the reset net %s is low" % root)
            expected = original(net)
        else:
            expected = inactive(net)
            depended += original(net) != expected
        if patched(net) != expected:
            mismatches.append(name)
    if mismatches:
        fail("the plan gives %d register inputs a wrong value, first %s" % (len(mismatches), mismatches[0]))
    if depended == 0:
        fail("no write-side register input depends on the reset")

    with open(output, "w") as out:
        out.write("# Written by eco/find_rx_reset.py from %s\n" % netlist)
        out.write("set reset_net {%s}\n" % branch)
        out.write("set clear_pin {%s %s}\n" % (clear_gate, clear_pin))
        out.write("set clear_pin_net {%s}\n" % clear_net)
        out.write("set tie_high_pins {%s}\n" % " ".join("{%s %s}" % (load, pin) for load, pin, level in ties if level))
        out.write("set tie_low_pins {%s}\n" % " ".join("{%s %s}" % (load, pin) for load, pin, level in ties if not level))
    print("Receive reset tree from %s: %d nets, %d loads" % (root, len(polarity), len(tree_loads)))
    print("rx_clear's gate %s pin %s on %s, moves to %s" % (clear_gate, clear_pin, clear_net, branch))
    for load, pin, level in ties:
        print("  tie %s.%s (%s) %s" % (load, pin, instances[load][0], "high" if level else "low"))
    print("Checked by simulation: %d register inputs, %d of them depended on the reset" % (len(targets), depended))


if __name__ == "__main__":
    main()
