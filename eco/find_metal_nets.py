#!/usr/bin/env python3
"""Find the nets of the spare revision's netlist that the metal-only ECO joins.

As for the victim-lock ECO, only registers keep their names, so every wanted
net is found by what it computes: the cones of the registers that the change
touches are simulated from random register states, and a net is taken when
its values follow a wanted function, or its complement, over all patterns.
"""

import argparse
import random
import re
import sys

from find_nets import PATTERNS, Simulator, escape, find_register, read_functions, read_netlist, \
    register_output, support

ADDR_ID = 0
ADDR_CTRL = 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the nets found")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells, ports = read_netlist(args.netlist)
    functions = read_functions(args.lib)
    for master, _ in cells.values():
        if master not in functions and not Simulator.is_register(master):
            functions[master] = {}
    sim = Simulator(cells, ports, functions)
    rng = random.Random(args.seed)
    mask = (1 << PATTERNS) - 1
    found = []

    def register(pattern):
        return find_register(sim, pattern)

    def output(name):
        return register_output(sim, name)

    def true_value(values, name):
        """The RTL value of a register from its output net's values."""
        master, pins = sim.cells[name]
        net = output(name)
        return values[net] if "Q" in pins else mask & ~values[net]

    # Register states: the access address takes ID and CTRL often, so that
    # the decodes are exercised, and every other register is random.
    addr_names = [register(r"u_reg\.access_addr\[%d\]\$\S*" % bit) for bit in range(6)]
    addr_nets = {output(name): bit for bit, name in enumerate(addr_names)}
    addresses = [rng.choice((ADDR_ID, ADDR_CTRL, rng.randrange(64))) for _ in range(PATTERNS)]
    addr_bits = []
    for bit in range(6):
        value = 0
        for index, address in enumerate(addresses):
            value |= ((address >> bit) & 1) << index
        addr_bits.append(value)

    def random_sources(nets):
        values = {}
        # a fixed order, so that the same netlist always gives the same patterns
        for net in sorted(nets):
            master = sim.cells[sim.driver[net][0]][0] if net in sim.driver else ""
            if master.startswith("TIEHI"):
                values[net] = mask
            elif master.startswith("TIELO"):
                values[net] = 0
            elif net in addr_nets:
                true = addr_bits[addr_nets[net]]
                # the flops hold the true value with QN as their output
                values[net] = true if "Q" in sim.cells[sim.driver[net][0]][1] else mask & ~true
            else:
                values[net] = rng.getrandbits(PATTERNS)
        return values

    def simulate(names):
        data = [sim.cells[name][1]["D"] for name in names]
        order = sim.cone(data)
        values = sim.run(order, random_sources(sim.sources(order, data)), mask)
        nets = [sim.cells[cell][1][pin] for cell in order for pin in sim.functions[sim.cells[cell][0]]
                if pin in sim.cells[cell][1]]
        return values, nets, order

    def find_function(label, wanted, values, nets):
        """First net, from the registers backwards, that carries wanted or its complement."""
        for net in reversed(nets):
            if net not in values:
                continue
            if values[net] == wanted:
                polarity = 1
            elif values[net] == mask & ~wanted:
                polarity = 0
            else:
                continue
            found.append("set metal_net(%s) {%s}" % (label, net))
            found.append("set metal_polarity(%s) %d" % (label, polarity))
            print("%s: %s (true at %d)" % (label, net, polarity))
            return net
        print("%s: no net" % label)
        found.append("set metal_net(%s) {}" % label)
        return None

    # Register port: write enable and decodes of the CTRL and ID addresses
    reg_names = [name for name in sim.cells if name.startswith("u_reg.") and Simulator.is_register(sim.cells[name][0])
                 and "D" in sim.cells[name][1]]
    values, nets, _ = simulate(reg_names)
    request = true_value(values, register(r"u_reg\.u_request_sync\.stage2\$\S*"))
    ack = true_value(values, register(r"u_reg\.ack_clk\$\S*"))
    write = true_value(values, register(r"u_reg\.access_write\$\S*"))
    access = request & ~ack & mask
    is_id = mask
    is_ctrl = mask
    for bit, name in enumerate(addr_names):
        value = true_value(values, name)
        is_id &= ~value
        is_ctrl &= value if (ADDR_CTRL >> bit) & 1 else ~value
    is_id &= mask
    is_ctrl &= mask
    find_function("access", access, values, nets)
    find_function("is_id", is_id, values, nets)
    find_function("is_ctrl", is_ctrl, values, nets)
    find_function("read_id", access & is_id, values, nets)
    find_function("read_ctrl", access & is_ctrl, values, nets)
    find_function("write_ctrl", access & write & is_ctrl, values, nets)
    reset_name = register(r"u_clk\.u_rst_clk\.chain\[3\]\$\S*")
    find_function("reset", true_value(values, reset_name), values, nets)

    # Registers whose D inputs the change takes
    for label, pattern in (("hold_0", r"u_reg\.read_hold\[0\]\$\S*"), ("hold_1", r"u_reg\.read_hold\[1\]\$\S*"),
                           ("hold_4", r"u_reg\.read_hold\[4\]\$\S*"), ("alloc", r"u_trk\.lk_alloc_ok_q\$\S*")):
        name = register(pattern)
        found.append("set metal_register(%s) {%s}" % (label, escape(name)))
    wdata = register(r"u_reg\.access_wdata\[4\]\$\S*")
    found.append("set metal_net(wdata_4) {%s}" % output(wdata))
    found.append("set metal_polarity(wdata_4) %d" % (1 if "Q" in sim.cells[wdata][1] else 0))
    found.append("set metal_register(wdata_4) {%s}" % escape(wdata))

    # Tracker: the set match of each writeback-buffer entry. Synthesis merged
    # each entry's match with its way decode, so no net carries the match
    # alone; the ECO takes the compare of the entry's six set bits with the
    # looked-up line and the entry's valid bit, and joins them. The compare is
    # the net that depends on those six line bits and on no other bit of the
    # buffer, is true in about one pattern of 64, and, with the valid bit,
    # locks the entry's way in the reserved mask. Where synthesis merged the
    # compare with the valid bit as well, the net that depends on the six line
    # bits and the valid bit alone, true in about one pattern of 128, serves
    # in its place, since the change joins it with the valid bit again.
    valid_names = [register(r"u_trk\.w_valid\[%d\]\$\S*" % e) for e in range(2)]
    line_names = [[register(r"u_trk\.w_line\[%d\]\[%d\]\$\S*" % (e, k)) for k in range(27)] for e in range(2)]
    ways = [[register(r"u_trk\.w_way\[%d\]\[%d\]\$\S*" % (e, k)) for k in range(2)] for e in range(2)]
    reserved = [register(r"u_trk\.lk_reserved_q\[%d\]\$\S*" % way) for way in range(4)]
    alloc = register(r"u_trk\.lk_alloc_ok_q\$\S*")
    values, nets, order = simulate(reserved + [alloc])
    reserved_d = [values[sim.cells[name][1]["D"]] for name in reserved]
    # the clk reset clears the mask whatever the match
    in_reset = true_value(values, reset_name) if output(reset_name) in values else 0
    memo = {}
    watched = {output(name) for name in valid_names + [n for e in range(2) for n in line_names[e]]
               + [n for e in range(2) for n in ways[e]]}
    for e in range(2):
        valid = true_value(values, valid_names[e])
        find_function("valid_%d" % e, valid, values, nets)
        way_bits = [true_value(values, ways[e][k]) for k in range(2)]
        locked_reserved = 0
        for index in range(4):
            selected = mask
            for k in range(2):
                selected &= way_bits[k] if (index >> k) & 1 else ~way_bits[k]
            locked_reserved |= selected & reserved_d[index]
        wanted_support = {output(name) for name in line_names[e][:6]}
        compare = None
        for extra, low, high in ((set(), 0.011, 0.021), ({output(valid_names[e])}, 0.004, 0.011)):
            for net in reversed(nets):
                if support(sim, net, memo) & watched != wanted_support | extra:
                    continue
                for polarity, true in ((1, values[net]), (0, mask & ~values[net])):
                    rate = bin(true).count("1") / PATTERNS
                    if low < rate < high and true & valid & ~locked_reserved & ~in_reset & mask == 0:
                        compare = (net, polarity)
                        break
                if compare:
                    break
            if compare:
                break
        if compare is None:
            sys.exit("find_metal_nets: no net carries the set compare of entry %d" % e)
        found.append("set metal_net(compare_%d) {%s}" % (e, compare[0]))
        found.append("set metal_polarity(compare_%d) %d" % (e, compare[1]))
        print("compare_%d: %s (true at %d)" % (e, compare[0], compare[1]))

    with open(args.out, "w") as handle:
        handle.write("# Nets of the spare revision's netlist that the metal-only ECO joins, by eco/find_metal_nets.py\n")
        handle.write("\n".join(found) + "\n")


if __name__ == "__main__":
    main()
