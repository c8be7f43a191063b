#!/usr/bin/env python3
"""Find the nets of the base netlist that the victim-lock ECO joins.

The base netlist is flat and its combinational nets have no RTL names, so the
nets that the ECO needs are found by what they compute. Every combinational
cone is simulated from random register states, and each wanted net is the one
whose values follow its RTL meaning over all patterns.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

REGISTER_PREFIXES = ("SDF", "DFF", "ICG")
PATTERNS = 1 << 14


# Netlist

def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    ports = set()
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]*);", module, re.M):
        for name in names.split(","):
            ports.add(name.strip())
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(module):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells, ports


# Cell functions from Liberty

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(expression):
    text = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    body = re.sub(r"[A-Za-z_]\w*", lambda m: "v['%s']" % m.group(0), text)
    return names, eval("lambda v, mask: (%s) & mask" % body)


class Simulator:
    def __init__(self, cells, ports, functions):
        self.cells = cells
        self.ports = ports
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        self.compiled = {}
        for name, (master, pins) in cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or self.is_register(master) and pin in ("QN", "Q", "GCLK"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def is_register(master):
        return master.startswith(REGISTER_PREFIXES)

    def is_source(self, net):
        if net not in self.driver:
            return True
        master = self.cells[self.driver[net][0]][0]
        return self.is_register(master) or master.startswith("TIE")

    def cone(self, nets):
        """Combinational cells behind the nets, in evaluation order."""
        order = []
        seen = set()
        stack = [(net, False) for net in nets]
        while stack:
            net, done = stack.pop()
            if self.is_source(net):
                continue
            cell = self.driver[net][0]
            if done:
                if cell not in seen:
                    seen.add(cell)
                    order.append(cell)
                continue
            if cell in seen:
                continue
            stack.append((net, True))
            master, pins = self.cells[cell]
            outputs = self.functions[master]
            for pin, input_net in pins.items():
                if pin not in outputs:
                    stack.append((input_net, False))
        return order

    def sources(self, order, nets):
        found = set()
        for cell in order:
            master, pins = self.cells[cell]
            for pin, net in pins.items():
                if pin not in self.functions[master] and self.is_source(net):
                    found.add(net)
        for net in nets:
            if self.is_source(net):
                found.add(net)
        return found

    def run(self, order, values, mask):
        for cell in order:
            master, pins = self.cells[cell]
            for pin, expression in self.functions[master].items():
                if pin not in pins:
                    continue
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(expression)
                names, function = self.compiled[key]
                inputs = {name: values[pins[name]] for name in names}
                values[pins[pin]] = function(inputs, mask)
        return values


def register_output(sim, name):
    master, pins = sim.cells[name]
    return pins.get("QN") or pins.get("Q")


def find_register(sim, pattern):
    # the tie cell that synthesis gives a register's set or reset pin carries
    # the register's name with a suffix, so only registers are taken
    found = [name for name in sim.cells if re.fullmatch(pattern, name) and Simulator.is_register(sim.cells[name][0])]
    if len(found) != 1:
        sys.exit("find_nets: %d registers match %s" % (len(found), pattern))
    return found[0]


def support(sim, net, memo):
    """Register and port nets that a net depends on."""
    if net in memo:
        return memo[net]
    if sim.is_source(net):
        memo[net] = frozenset([net])
        return memo[net]
    stack = [net]
    result = set()
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if sim.is_source(current):
            result.add(current)
            continue
        cell = sim.driver[current][0]
        master, pins = sim.cells[cell]
        for pin, input_net in pins.items():
            if pin not in sim.functions[master]:
                stack.append(input_net)
    memo[net] = frozenset(result)
    return memo[net]


def escape(name):
    """Instance name as the database holds it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the nets found")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells, ports = read_netlist(args.netlist)
    functions = read_functions(args.lib)
    for master, _ in cells.values():
        base = master
        if base not in functions and not Simulator.is_register(base) and not base.startswith(
                ("FILLER", "DECAP", "TAPCELL", "fakeram")):
            functions.setdefault(base, {})
    sim = Simulator(cells, ports, functions)
    rng = random.Random(args.seed)
    mask = (1 << PATTERNS) - 1
    found = []

    def random_sources(nets):
        values = {}
        for net in nets:
            if net in sim.driver and sim.cells[sim.driver[net][0]][0].startswith("TIEHI"):
                values[net] = mask
            elif net in sim.driver and sim.cells[sim.driver[net][0]][0].startswith("TIELO"):
                values[net] = 0
            else:
                values[net] = rng.getrandbits(PATTERNS)
        return values

    # Writeback-buffer registers, kept by name
    valid = [register_output(sim, find_register(sim, r"u_trk\.w_valid\[%d\]\$\S*" % e)) for e in range(2)]
    line = [[register_output(sim, find_register(sim, r"u_trk\.w_line\[%d\]\[%d\]\$\S*" % (e, k)))
             for k in range(27)] for e in range(2)]
    set_bits = [set(line[e][:6]) for e in range(2)]
    tag_bits = set(line[0][6:] + line[1][6:])

    # Allocation condition and its set-match term
    alloc = find_register(sim, r"u_trk\.lk_alloc_ok_q\$\S*")
    alloc_d = sim.cells[alloc][1]["D"]
    order = sim.cone([alloc_d])
    values = sim.run(order, random_sources(sim.sources(order, [alloc_d])), mask)
    memo = {}
    nets = [sim.cells[cell][1][pin] for cell in order for pin in sim.functions[sim.cells[cell][0]]
            if pin in sim.cells[cell][1]]

    def w_support(net):
        return support(sim, net, memo) & (set(valid) | set_bits[0] | set_bits[1] | tag_bits)

    def rate(net):
        return bin(values[net]).count("1") / PATTERNS

    # Set match of each entry (valid bit included): a net that depends on the
    # entry's valid bit and the six set bits of its line, on no other line bit,
    # that is true in about one pattern of 128 and, when true, stops the
    # allocation. The lock takes it as it is, and the allocation gets the
    # whole line's match in its place.
    in_cone = set(order)
    for e in range(2):
        wanted = {valid[e]} | set_bits[e]
        match = None
        for net in reversed(nets):
            if w_support(net) != wanted:
                continue
            if rate(net) < 0.03 and values[net] & values[alloc_d] == 0:
                match = (net, 1)
            elif rate(net) > 0.97 and (mask & ~values[net]) & values[alloc_d] == 0:
                match = (net, 0)
            if match:
                break
        if match is None:
            sys.exit("find_nets: no net carries the set match of entry %d" % e)
        loads = [(cell, pin) for cell, pin in sim.loads[match[0]] if cell in in_cone]
        found.append("set eco_match_net(%d) {%s}" % (e, match[0]))
        found.append("set eco_match_value(%d) %d" % (e, match[1]))
        found.append("set eco_match_loads(%d) {%s}" % (e, " ".join("{%s %s}" % (escape(cell), pin) for cell, pin in loads)))
        print("entry %d set match %s (true at %d), %d loads in the allocation cone" % (e, match[0], match[1], len(loads)))

    # Capture enable of each entry's line: the net that, when off, holds the line
    for e in range(2):
        register = find_register(sim, r"u_trk\.w_line\[%d\]\[0\]\$\S*" % e)
        data = sim.cells[register][1]["D"]
        order_e = sim.cone([data])
        values_e = sim.run(order_e, random_sources(sim.sources(order_e, [data])), mask)
        stored = mask & ~values_e[line[e][0]]
        enable = None
        for cell in reversed(order_e):
            master, pins = sim.cells[cell]
            for pin, net in pins.items():
                if pin in sim.functions[master] or net not in values_e:
                    continue
                for polarity in (1, 0):
                    off = (mask & ~values_e[net]) if polarity else values_e[net]
                    if off and (values_e[data] ^ stored) & off == 0 and off != mask:
                        enable = (net, polarity)
                        break
                if enable:
                    break
            if enable:
                break
        if enable is None:
            sys.exit("find_nets: no capture enable found for entry %d" % e)
        found.append("set eco_capture_net(%d) {%s}" % (e, enable[0]))
        found.append("set eco_capture_value(%d) %d" % (e, enable[1]))
        print("entry %d capture enable %s (on at %d)" % (e, enable[0], enable[1]))

    # Reset of the lookup's reserved-way register: a net that follows only the
    # reset register and, when on, clears it
    register = find_register(sim, r"u_trk\.lk_reserved_q\[0\]\$\S*")
    data = sim.cells[register][1]["D"]
    order_r = sim.cone([data])
    values_r = sim.run(order_r, random_sources(sim.sources(order_r, [data])), mask)
    reset = None
    for cell in reversed(order_r):
        master, pins = sim.cells[cell]
        for pin, net in pins.items():
            if pin in sim.functions[master]:
                continue
            origin = support(sim, net, memo)
            if len(origin) != 1:
                continue
            source = next(iter(origin))
            if source not in sim.driver or "rst" not in sim.driver[source][0]:
                continue
            run_values = values_r.get(net)
            if run_values is None:
                continue
            for polarity in (1, 0):
                active = run_values if polarity else mask & ~run_values
                if active and values_r[data] & active == 0:
                    reset = (net, polarity)
                    break
            if reset:
                break
        if reset:
            break
    if reset is None:
        sys.exit("find_nets: no reset net found for the reserved-way register")
    found.append("set eco_reset_net {%s}" % reset[0])
    found.append("set eco_reset_value %d" % reset[1])
    print("reset %s (active at %d)" % reset)

    # Bits of the looked-up line (lk_line[29:9]) that the tag compare needs.
    # The base compares them with the tracker's entry lines, so each reaches
    # the lookup registers as another input of a gate that takes an entry's
    # line bit (an XOR, or an AND-OR that takes both polarities). Bit 10 is
    # taken as the reference: its cone, fed with the registers of another bit,
    # gives that bit, so every bit's net and its polarity against the
    # reference follow by simulation.
    lookup = []
    for name in sim.cells:
        if re.match(r"u_trk\.lk_(alloc_ok_q|pre_q|reserved_q)", name) and Simulator.is_register(sim.cells[name][0]):
            lookup.append(name)
    lookup_d = [sim.cells[name][1]["D"] for name in lookup]
    order_l = sim.cone(lookup_d)
    sources_l = sim.sources(order_l, lookup_d)
    values_l = sim.run(order_l, random_sources(sources_l), mask)
    register_name = {}
    for net in sources_l:
        if net in sim.driver:
            register_name[net] = sim.driver[net][0]
    by_name = {name: register_output(sim, name) for name in sim.cells if Simulator.is_register(sim.cells[name][0])}
    def holds_entry_line(net):
        return any(re.match(r"u_trk\.e_line\[", register_name.get(origin, ""))
                   for origin in support(sim, net, memo))

    partner = {}
    for cell in order_l:
        master, pins = sim.cells[cell]
        inputs = [net for pin, net in pins.items() if pin not in sim.functions[master]]
        for net in inputs:
            origin = support(sim, net, memo)
            if len(origin) != 1:
                continue
            source = register_name.get(next(iter(origin)), "")
            match = re.match(r"u_trk\.e_line\[\d+\]\[(\d+)\]", source)
            if match:
                for other in inputs:
                    if other != net and not holds_entry_line(other):
                        partner.setdefault(int(match.group(1)), other)
    reference_bit = 7
    if reference_bit not in partner:
        sys.exit("find_nets: no net of lk_line[%d] found" % (reference_bit + 3))
    reference = partner[reference_bit]
    reference_order = sim.cone([reference])
    reference_sources = sim.sources(reference_order, [reference])

    def shifted(net, bit):
        name = sim.driver[net][0] if net in sim.driver else net
        match = re.match(r"(.*)\[(\d+)\](\$\S*)$", name)
        if not match:
            return net
        index = int(match.group(2))
        offset = {reference_bit + 3: 3, reference_bit + 9: 9}.get(index)
        if offset is None:
            return net
        prefix = match.group(1) + "[%d]" % (bit + offset)
        found_names = [other for other in by_name if other.startswith(prefix + "$")]
        if len(found_names) != 1:
            sys.exit("find_nets: no register %s for bit %d" % (prefix, bit))
        return by_name[found_names[0]]

    # polarity of the reference against the RTL: it follows its source
    # registers, each of which holds the true value with its output inverted
    agreement = []
    for net in reference_sources:
        name = register_name.get(net, "")
        if re.search(r"\[%d\]\$" % (reference_bit + 3), name) or re.search(r"\[%d\]\$" % (reference_bit + 9), name):
            same = bin(values_l[reference] ^ values_l[net]).count("1") / PATTERNS
            agreement.append(same)
    if not agreement:
        sys.exit("find_nets: the reference bit has no line register behind it")
    strongest = max(agreement, key=lambda value: abs(value - 0.5))
    if abs(strongest - 0.5) < 0.1:
        sys.exit("find_nets: the polarity of the reference bit is unclear")
    reference_inverted = 0 if strongest > 0.5 else 1
    candidates_by_support = defaultdict(list)
    for cell in order_l:
        master, pins = sim.cells[cell]
        for pin, net in pins.items():
            if pin in sim.functions[master]:
                candidates_by_support[support(sim, net, memo)].append(net)
    # The set bits check the polarity: where an entry's set match is true, its
    # line's set bits equal the looked-up line's
    set_match = {}
    for line_ in found:
        match = re.match(r"set eco_match_(net|value)\((\d)\) \{?([^}]*)\}?$", line_)
        if match:
            set_match.setdefault(int(match.group(2)), {})[match.group(1)] = match.group(3)
    for bit in range(0, 6):
        mapping = {net: shifted(net, bit) for net in reference_sources}
        values_b = {net: values_l.get(target) for net, target in mapping.items()}
        if any(value is None for value in values_b.values()):
            sys.exit("find_nets: set bit %d has a register outside the lookup cones" % bit)
        expected = sim.run(reference_order, dict(values_b), mask)[reference]
        for e in range(2):
            net = set_match[e]["net"]
            if net not in values_l:
                continue
            true = values_l[net] if set_match[e]["value"] == "1" else mask & ~values_l[net]
            stored = mask & ~values_l[line[e][bit]]
            lookup_bit = expected ^ (mask if reference_inverted else 0)
            if true and (stored ^ lookup_bit) & true:
                sys.exit("find_nets: set bit %d of entry %d disagrees with the reference's polarity" % (bit, e))
    print("set bits agree with the reference's polarity")

    for bit in range(6, 27):
        mapping = {net: shifted(net, bit) for net in reference_sources}
        wanted_support = frozenset(mapping.values())
        values_b = {net: values_l[target] if target in values_l else None for net, target in mapping.items()}
        if any(value is None for value in values_b.values()):
            sys.exit("find_nets: bit %d has a register outside the lookup cones" % bit)
        expected = sim.run(reference_order, dict(values_b), mask)[reference]
        chosen = None
        candidates = ([partner[bit]] if bit in partner else []) + candidates_by_support.get(wanted_support, [])
        for net in candidates:
            if values_l[net] == expected:
                chosen = (net, reference_inverted)
                break
            if values_l[net] == mask & ~expected:
                chosen = (net, 1 - reference_inverted)
                break
        if chosen is None:
            sys.exit("find_nets: no net carries lk_line[%d]" % (bit + 3))
        found.append("set eco_line_net(%d) {%s}" % (bit, chosen[0]))
        found.append("set eco_line_inverted(%d) %d" % (bit, chosen[1]))
    print("lk_line[29:9] found, reference inverted %d (agreement %.2f)" % (reference_inverted, strongest))

    with open(args.out, "w") as handle:
        handle.write("# Nets of the base netlist that the victim-lock ECO joins, by eco/find_nets.py\n")
        handle.write("\n".join(found) + "\n")


if __name__ == "__main__":
    main()
