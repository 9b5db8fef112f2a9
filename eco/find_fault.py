#!/usr/bin/env python3
"""Nets of the release 1.2 ECO, found in the released chip's final netlist by connectivity.

Usage: find_fault.py NETLIST LIBERTY OUTPUT.tcl

The receive FIFO's fault (a read that finds the FIFO empty, or six words or more) is any net whose
value, simulated over the read side's registers, equals the fault of the RTL, and its complement
any net that equals the inverse. The clear of the FIFO error is the register file's
fifo_error_clear register and the net on its D input. The result is written as Tcl for the ECO
stage.
"""

import random
import sys

from find_nets import fail, python_expression, read_liberty, read_netlist

FIFO = "u_core.u_fail.u_fifo."
CLEAR_REGISTER = "u_core.u_regfile.fifo_error_clear"
SAMPLES = 4096
FANOUT_DEPTH = 10


def main():
    if len(sys.argv) != 4:
        fail("usage: find_fault.py NETLIST LIBERTY OUTPUT.tcl")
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
        cell = cells.get(instances[name][0])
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
        pins = instances[found[0]][1]
        if "Q" not in pins or "D" not in pins:
            fail("register %s has no Q or D net" % prefix)
        return found[0], pins

    # Read side registers
    state = {}
    for bit in range(4):
        state["read_pointer", bit] = register(FIFO + "read_pointer[%d]" % bit)[1]["Q"]
        state["write_gray", bit] = register(FIFO + "g_write_pointer_sync[%d].u_sync.stage2" % bit)[1]["Q"]
    for bit in range(2):
        state["start_delay", bit] = register(FIFO + "start_delay[%d]" % bit)[1]["Q"]
    state["rx_started", 0] = register(FIFO + "rx_started")[1]["Q"]
    state["core_clear", 0] = register(FIFO + "core_clear")[1]["Q"]
    state["rx_clear_sync", 0] = register(FIFO + "u_rx_clear_sync.stage2")[1]["Q"]

    # Fault of the RTL for random register values, one sample a bit
    generator = random.Random(5)
    values = {key: generator.getrandbits(SAMPLES) for key in state}
    full = (1 << SAMPLES) - 1
    reference = 0
    for sample in range(SAMPLES):
        def bit_of(name, index=0):
            return (values[name, index] >> sample) & 1
        read_pointer = sum(bit_of("read_pointer", index) << index for index in range(4))
        write_binary = 0
        running_xor = 0
        for index in reversed(range(4)):
            running_xor ^= bit_of("write_gray", index)
            write_binary |= running_xor << index
        fill = (write_binary - read_pointer) & 15
        start_delay = bit_of("start_delay", 0) + 2 * bit_of("start_delay", 1)
        hold = bit_of("core_clear") | bit_of("rx_clear_sync")
        read_now = not hold and (bit_of("rx_started") or start_delay == 2)
        if read_now and (fill == 0 or fill >= 6):
            reference |= 1 << sample
    if reference in (0, full):
        fail("the fault is constant over the samples")

    # Combinational fan-out of the read side
    reached = set()
    frontier = list(state.values())
    for _ in range(FANOUT_DEPTH):
        following = []
        for net in frontier:
            for name, _pin in loads.get(net, []):
                if name in reached or not combinational(name):
                    continue
                reached.add(name)
                following.append(output_net(name))
        frontier = following

    simulated = {net: values[key] for key, net in state.items()}

    def simulate(net):
        if net in simulated:
            return simulated[net]
        source = driver.get(net)
        if source is None or not combinational(source[0]):
            simulated[net] = None
            return None
        master, pins = instances[source[0]]
        pin_values = {}
        for pin, pin_net in pins.items():
            if pin in cells[master]["inputs"]:
                value = simulate(pin_net)
                if value is None:
                    simulated[net] = None
                    return None
                pin_values[pin] = value
        simulated[net] = eval(python_expression(cells[master]["outputs"][source[1]]),
                              {"values": pin_values}) & full
        return simulated[net]

    sys.setrecursionlimit(20000)
    fault_nets = sorted(output_net(name) for name in reached if simulate(output_net(name)) == reference)
    complement_nets = sorted(output_net(name) for name in reached
                             if simulate(output_net(name)) == reference ^ full)
    if not fault_nets and not complement_nets:
        fail("no net of the read side equals the FIFO fault or its complement")

    # Clear register and its D net
    clear_register, clear_pins = register(CLEAR_REGISTER)
    clear_net = clear_pins["D"]
    if clear_net not in driver or not combinational(driver[clear_net][0]):
        fail("the D net of %s has no combinational driver" % clear_register)

    with open(output, "w") as out:
        out.write("# Written by eco/find_fault.py from %s\n" % netlist)
        out.write("set fault_nets {%s}\n" % " ".join("{%s}" % net for net in fault_nets))
        out.write("set complement_nets {%s}\n" % " ".join("{%s}" % net for net in complement_nets))
        out.write("set clear_register {%s}\n" % clear_register)
        out.write("set clear_net {%s}\n" % clear_net)
    print("FIFO fault, %d of %d samples set, from %d read-side registers"
          % (bin(reference).count("1"), SAMPLES, len(state)))
    for kind, nets in (("fault", fault_nets), ("complement", complement_nets)):
        for net in nets:
            print("  %s %s driven by %s (%s), %d loads" % (kind, net, driver[net][0], instances[driver[net][0]][0],
                                                         len(loads.get(net, []))))
    print("Clear register %s, D net %s driven by %s (%s)"
          % (clear_register, clear_net, driver[clear_net][0], instances[driver[clear_net][0]][0]))


if __name__ == "__main__":
    main()
