#!/usr/bin/env python3
"""Nets of the release 1.1 ECO, found in the released chip's final netlist by connectivity.

Usage: find_nets.py NETLIST LIBERTY OUTPUT.tcl

Placement and repair buffered and renamed nets, so only the registers' names are used. The
compare enable's complement is the gate that the compare-enable register feeds and whose output
reaches the D inputs of all three compare-stage registers. The complement of running is found by
simulating the fan-out of the drain counter: it is 0 whenever the counter is not zero, and follows
the pattern's busy signal when it is. The result is written as Tcl for the ECO stage.
"""

import random
import re
import sys

COMPARE_ENABLE = "u_core.u_fail.u_delay_line.read_compare"
COMPARE_STAGE = ["u_core.u_fail.u_compare.failed", "u_core.u_fail.u_compare.missed",
                 "u_core.u_fail.u_compare.update_valid"]
DRAIN = "u_core.u_regfile.drain[%d]"
DRAIN_BITS = 7
SAMPLE_WORDS = 32


def fail(message):
    print("Error: " + message)
    sys.exit(1)


def read_liberty(path):
    cells = {}
    name = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            name = match.group(1)
            cells[name] = {"inputs": [], "outputs": {}, "sequential": False}
            continue
        if name is None:
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            cells[name]["sequential"] = True
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin is not None:
            if match.group(1) == "input":
                cells[name]["inputs"].append(pin)
            elif match.group(1) == "output":
                cells[name]["outputs"][pin] = None
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and pin is not None and pin in cells[name]["outputs"]:
            cells[name]["outputs"][pin] = match.group(1)
    return cells


def python_expression(function):
    # Liberty: ! negation, * or & and, + or | or, ^ xor; values are bit-parallel integers
    text = function.replace("*", "&").replace("+", "|")
    text = re.sub(r"!", "~", text)
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", text)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for master, name, body in re.findall(r"\b(sg13g2_\w+|RM_\w+|bondpad_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                pins[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def main():
    if len(sys.argv) != 4:
        fail("usage: find_nets.py NETLIST LIBERTY OUTPUT.tcl")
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

    def combinational(name):
        master = instances[name][0]
        cell = cells.get(master)
        return cell is not None and not cell["sequential"] and len(cell["outputs"]) == 1 \
            and list(cell["outputs"].values())[0] is not None

    def output_net(name):
        master, pins = instances[name]
        for pin in cells[master]["outputs"]:
            if pin in pins:
                return pins[pin]
        return None

    def register(prefix):
        found = [name for name in instances if name.startswith(prefix + "$") or name == prefix]
        if len(found) != 1:
            fail("register %s matches %d instances" % (prefix, len(found)))
        master, pins = instances[found[0]]
        if "Q" not in pins:
            fail("register %s has no Q net" % prefix)
        return found[0], pins["Q"]

    def fanout(net, depth):
        # cells reached from a net through combinational cells, with their depth
        reached = {}
        frontier = [net]
        for level in range(1, depth + 1):
            following = []
            for current in frontier:
                for name, pin in loads.get(current, []):
                    if name in reached or not combinational(name):
                        continue
                    reached[name] = level
                    out = output_net(name)
                    if out is not None:
                        following.append(out)
            frontier = following
        return reached

    # Complement of the compare enable
    enable_register, enable_net = register(COMPARE_ENABLE)
    stage_d_nets = []
    for prefix in COMPARE_STAGE:
        name, _ = register(prefix)
        stage_d_nets.append(instances[name][1].get("D"))
    candidates = []
    for name, level in sorted(fanout(enable_net, 3).items(), key=lambda item: item[1]):
        out = output_net(name)
        reached = fanout(out, 4)
        reached_nets = {output_net(cell) for cell in reached} | {out}
        hits = 0
        for d_net in stage_d_nets:
            if d_net in reached_nets:
                hits += 1
        if hits == len(stage_d_nets):
            candidates.append((level, name))
    if not candidates:
        fail("no gate between the compare enable and all three compare-stage registers")

    # The last such gate, next to the registers, is the one whose output is the enable's complement
    compare_gate = max(candidates)[1]
    compare_net = output_net(compare_gate)

    # Cone simulation
    # A wide AND or NOR of uniform random bits is almost constant, so each third of the samples
    # sets the inputs to 1 with a probability of 1/2, 1/8 and 1/32.
    def biased_sample(generator):
        value = 0
        for word in range(SAMPLE_WORDS):
            bits = generator.getrandbits(64)
            for _ in range(2 * (3 * word // SAMPLE_WORDS)):
                bits &= generator.getrandbits(64)
            value |= bits << (64 * word)
        return value

    def cone(net, limit=4000):
        order = []
        inputs = set()
        seen = set()
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            source = driver.get(current)
            if source is None or not combinational(source[0]):
                inputs.add(current)
                continue
            stack.append((current, True))
            for pin, pin_net in instances[source[0]][1].items():
                if pin in cells[instances[source[0]][0]]["inputs"]:
                    stack.append((pin_net, False))
            if len(seen) > limit:
                return None, None
        return order, inputs

    def simulate(net, fixed):
        order, inputs = cone(net)
        if order is None:
            return None, None
        mask = (1 << (64 * SAMPLE_WORDS)) - 1
        values_of = {}
        generator = random.Random(1)
        for name in sorted(inputs):
            if name not in fixed:
                values_of[name] = biased_sample(generator)
            else:
                values_of[name] = fixed[name]
        for current in order:
            gate = driver[current][0]
            master, pins = instances[gate]
            function = cells[master]["outputs"][driver[current][1]]
            values = {pin: values_of[pin_net] for pin, pin_net in pins.items() if pin in cells[master]["inputs"]}
            values_of[current] = eval(python_expression(function)) & mask
        return values_of[net], inputs

    # The compare net must be 1 whenever the enable is 0, and must not be constant
    width = 64 * SAMPLE_WORDS
    full = (1 << width) - 1
    enable_values = random.Random(3).getrandbits(width)
    value, inputs = simulate(compare_net, {enable_net: enable_values})
    if value is None or enable_net not in inputs:
        fail("the compare enable is not in the cone of %s" % compare_net)
    if ~enable_values & ~value & full:
        fail("%s is not the complement of a compare enabled by %s" % (compare_net, enable_net))
    if value in (0, full):
        fail("%s is constant in simulation" % compare_net)

    # Complement of running
    # Half the samples hold the drain counter at zero, the other half at a random non-zero value.
    drain_nets = [register(DRAIN % bit)[1] for bit in range(DRAIN_BITS)]
    generator = random.Random(2)
    zero_half = int("01" * (width // 2), 2)
    fixed = {}
    for bit, net in enumerate(drain_nets):
        fixed[net] = generator.getrandbits(width) & ~zero_half
    nonzero = 0
    for net in drain_nets:
        nonzero |= fixed[net]
    idle = ~nonzero & ((1 << width) - 1)
    shared = None
    for net in drain_nets:
        reached = fanout(net, 16)
        shared = set(reached) if shared is None else shared & set(reached)
    running_candidates = []
    for name in sorted(shared):
        out = output_net(name)
        value, inputs = simulate(out, fixed)
        if value is None:
            continue
        if value & nonzero:
            continue
        if (value & idle) in (0, idle):
            continue
        if not set(drain_nets) <= inputs:
            continue
        running_candidates.append((len(inputs), instances[name][0].startswith("sg13g2_buf"), name))
    if not running_candidates:
        fail("no net is the complement of running")
    running_gate = min(running_candidates)[2]
    running_net = output_net(running_gate)

    # Strongest copy of running
    # The complement's own driver is a weak NOR3 whose paths into the register file have under
    # 1 ns of slack, so the long branch to the compare stage hangs on a buffered copy of running.
    running_value, _ = simulate(running_net, fixed)
    copies = []
    for name in sorted(fanout(running_net, 3)):
        if not instances[name][0].startswith(("sg13g2_buf", "sg13g2_inv")):
            continue
        out = output_net(name)
        value, _ = simulate(out, fixed)
        if value is None or value != ~running_value & ((1 << width) - 1):
            continue
        strength = int(re.search(r"_(\d+)$", instances[name][0]).group(1))
        copies.append((strength, name))
    if not copies:
        fail("no copy of running follows %s" % running_net)
    tap_gate = max(copies)[1]
    tap_net = output_net(tap_gate)

    with open(output, "w") as out:
        out.write("# Written by eco/find_nets.py from %s\n" % netlist)
        out.write("set compare_gate {%s}\n" % compare_gate)
        out.write("set compare_net {%s}\n" % compare_net)
        out.write("set running_gate {%s}\n" % running_gate)
        out.write("set running_net {%s}\n" % running_net)
        out.write("set tap_gate {%s}\n" % tap_gate)
        out.write("set tap_net {%s}\n" % tap_net)
    print("Compare enable register %s drives %s, whose output %s reaches the compare stage"
          % (enable_register, compare_gate, compare_net))
    print("Complement of running: %s (%s), %d candidates, cone of %d inputs"
          % (running_net, running_gate, len(running_candidates), min(running_candidates)[0]))
    print("Running: %s (%s %s), strongest of %d copies"
          % (tap_net, tap_gate, instances[tap_gate][0], len(copies)))


if __name__ == "__main__":
    main()
