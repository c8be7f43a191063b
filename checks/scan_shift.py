#!/usr/bin/env python3
"""Scan shift through every chain of a netlist: the harness before the simulation, the verdict after it."""

import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

HARNESS = "scan_tb.sv"
STIMULUS = "scan_in.hex"
LOG = "scan_shift.log"
HARNESS_TOP = "mdc_scan_tb"
PERIOD_NS = 10
SCAN_FLOP_PREFIX = "SDF"

# Inputs held in shift: both test pins at 1 and both resets inactive
HELD_HIGH = ("scan_en", "scan_mode", "rst_n", "cfg_rst_n")

# A diagnosis needs this many compared bits before it names a length.
DIAGNOSIS_OVERLAP = 32

# Every chain flop is printed in the last cycles, so that a flop out of place differs from
# its neighbours in at least one of them.
SNAPSHOTS = 16


class CheckError(Exception):
    pass


def read_chains(path):
    """Chain number to (clock, instances in shift order) from the stitcher's chain file, and its text."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"chain file: {error}")
    lines = text.splitlines()
    if not lines:
        raise CheckError(f"chain file {path} is empty")
    header = lines[0].split("\t")
    for column in ("chain", "position", "instance", "clock"):
        if column not in header:
            raise CheckError(f"chain file {path}: no column '{column}' in the header")
    chain_column = header.index("chain")
    position_column = header.index("position")
    instance_column = header.index("instance")
    clock_column = header.index("clock")

    flops = {}
    clocks = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[chain_column].isdigit() \
                or not fields[position_column].isdigit():
            raise CheckError(f"chain file {path}, line {number}: cannot read '{line}'")
        chain = int(fields[chain_column])
        clock = fields[clock_column]
        if clocks.setdefault(chain, clock) != clock:
            raise CheckError(f"chain file {path}, line {number}: chain {chain} changes clock to {clock}")
        # The stitcher escapes brackets; the netlist does not.
        instance = re.sub(r"\\(.)", r"\1", fields[instance_column])
        flops.setdefault(chain, []).append((int(fields[position_column]), instance))

    if not flops:
        raise CheckError(f"chain file {path} lists no flop")
    if sorted(flops) != list(range(len(flops))):
        raise CheckError(f"chain file {path}: chains {sorted(flops)} are not numbered from 0 without gaps")
    chains = {}
    for chain, entries in flops.items():
        entries.sort()
        if [position for position, _ in entries] != list(range(len(entries))):
            raise CheckError(f"chain file {path}: positions of chain {chain} are not 0 to {len(entries) - 1}")
        chains[chain] = (clocks[chain], [instance for _, instance in entries])
    return chains, text


def read_netlist(netlist, top):
    """Ports of the top module, name to (direction, width), and its instances, name to master."""
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        raise CheckError(f"netlist: {error}")
    match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"netlist {netlist} has no module {top}")
    body = match.group(1)

    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(body):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise CheckError(f"netlist {netlist}: no port declarations in module {top}")

    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    instances = {name.lstrip("\\"): master for master, name in instance.findall(body)}
    return ports, instances


def pattern_bits(chains, cycles, seed):
    """One random bit stream a chain; each chain draws its own."""
    generator = random.Random(seed)
    return {chain: [generator.getrandbits(1) for _ in range(cycles)] for chain in sorted(chains)}


def harness(ports, top, chains, chain_text, width, cycles, stimulus):
    clocks = sorted({clock for clock, _ in chains.values()})
    connections = []
    for name, (direction, port_width) in ports.items():
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            value = "1'b1" if name in HELD_HIGH else f"{port_width}'d0"
            connections.append(f".{name}({value})")
    connection_text = ",\n    ".join(connections)
    clock_lines = "\n".join(f"  logic {clock} = 1'b0;" for clock in clocks)
    rise = " ".join(f"{clock} = 1'b1;" for clock in clocks)
    fall = " ".join(f"{clock} = 1'b0;" for clock in clocks)
    half = PERIOD_NS // 2
    digest = hashlib.sha256(chain_text.encode()).hexdigest()
    chain_wires = []
    chain_prints = []
    for chain, (_, instances) in sorted(chains.items()):
        outputs = ",\n      ".join(f"dut.\\{instance} .QN" for instance in instances)
        chain_wires.append(f"  wire [0:{len(instances) - 1}] chain{chain} = {{\n      {outputs}}};")
        chain_prints.append(f'        $display("CHAIN %0d {chain} %b", cycle, chain{chain});')
    chain_wire_text = "\n".join(chain_wires)
    chain_print_text = "\n".join(chain_prints)
    return f"""`timescale 1ns/1ps
// Scan shift at {1000 // PERIOD_NS} MHz: scan_in changes after the falling edge, and scan_out is
// printed just before it. Every chain flop's output is printed in the last {SNAPSHOTS} cycles.
module {HARNESS_TOP};
{clock_lines}
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{cycles - 1}];

  {top} dut (
    {connection_text}
  );

  // chain flops, position 0 first
{chain_wire_text}

  initial begin
    $display("SCAN CHAINS {digest}");
    $readmemh("{stimulus}", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #1 scan_in = pattern[cycle];
      #{half - 1} {rise}
      #{half - 1} $display("SCAN %0d %b", cycle, scan_out);
      if (cycle >= {cycles - SNAPSHOTS}) begin
{chain_print_text}
      end
      #1 {fall}
    end
    $display("SCAN END %0d", {cycles});
    $finish;
  end
endmodule
"""


def prepare(arguments):
    chains, chain_text = read_chains(arguments.chains)
    ports, instances = read_netlist(arguments.netlist, arguments.top)
    for name in ("scan_in", "scan_out"):
        if name not in ports:
            raise CheckError(f"netlist: module {arguments.top} has no port {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width or width != len(chains):
        raise CheckError(f"{len(chains)} chains in the chain file, but scan_in has {width} bits "
                         f"and scan_out {ports['scan_out'][1]}")
    for clock, flops in chains.values():
        if ports.get(clock, ("",))[0] != "input":
            raise CheckError(f"chain clock {clock} is not an input of {arguments.top}")
        for instance in flops:
            master = instances.get(instance)
            if master is None or not master.startswith(SCAN_FLOP_PREFIX):
                raise CheckError(f"chain flop {instance} is not a scan flop of the netlist "
                                 f"({master or 'no such instance'})")

    if arguments.margin < max(SNAPSHOTS, DIAGNOSIS_OVERLAP):
        raise CheckError(f"a margin of {arguments.margin} cycles is too short to judge the chains")
    cycles = max(len(flops) for _, flops in chains.values()) + arguments.margin
    bits = pattern_bits(chains, cycles, arguments.seed)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    digits = (width + 3) // 4
    with open(out / STIMULUS, "w") as handle:
        for cycle in range(cycles):
            word = sum(bits[chain][cycle] << chain for chain in bits)
            handle.write(f"{word:0{digits}x}\n")
    (out / HARNESS).write_text(harness(ports, arguments.top, chains, chain_text, width, cycles,
                                       (out / STIMULUS).resolve()))
    print(f"scan shift: {len(chains)} chains, longest {cycles - arguments.margin} flops, {cycles} cycles")


def read_stimulus(path, width):
    try:
        words = Path(path).read_text().split()
    except OSError as error:
        raise CheckError(f"stimulus: {error}")
    return [[(int(word, 16) >> chain) & 1 for chain in range(width)] for word in words]


def read_log(path, cycles, digest):
    """scan_out by cycle, as strings with bit 0 last, and the chain flops by cycle and chain."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"simulation log: {error}")
    samples = {}
    snapshots = {}
    started = ended = False
    for line in lines:
        words = line.split()
        if not words or words[0] not in ("SCAN", "CHAIN"):
            continue
        if re.fullmatch(r"SCAN \d+ [01xz]+", line):
            samples[int(words[1])] = words[2]
        elif re.fullmatch(r"CHAIN \d+ \d+ [01xz]+", line):
            snapshots[(int(words[1]), int(words[2]))] = words[3]
        elif line == f"SCAN CHAINS {digest}":
            started = True
        elif line == f"SCAN END {cycles}":
            ended = True
        else:
            raise CheckError(f"simulation log: cannot read '{line}'")
    if not started:
        raise CheckError(f"simulation log {path} was not made from this chain file")
    if not ended:
        raise CheckError(f"simulation log {path} has no end line: the simulation did not finish")
    missing = [cycle for cycle in range(cycles) if cycle not in samples]
    if missing:
        raise CheckError(f"simulation log {path}: {len(missing)} cycles missing, first {missing[0]}")
    return [samples[cycle] for cycle in range(cycles)], snapshots


def diagnose(observed, sent):
    """The length and inversion that explain what came out, if any."""
    cycles = len(sent)
    for length in range(1, cycles - DIAGNOSIS_OVERLAP + 2):
        window = observed[length - 1:]
        if any(bit not in "01" for bit in window):
            continue
        for inverted in (0, 1):
            if all(int(bit) == sent[cycle] ^ inverted for cycle, bit in enumerate(window)):
                return f"acts as {length} flops with {'odd' if inverted else 'even'} inversion"
    return "matches no chain length"


def judge(arguments):
    chains, chain_text = read_chains(arguments.chains)
    out = Path(arguments.out)
    width = len(chains)
    stimulus = read_stimulus(out / STIMULUS, width)
    cycles = len(stimulus)
    samples, snapshots = read_log(out / LOG, cycles, hashlib.sha256(chain_text.encode()).hexdigest())
    if any(len(sample) != width for sample in samples):
        raise CheckError(f"simulation log: scan_out is not {width} bits wide")

    failures = 0
    for chain, (clock, flops) in sorted(chains.items()):
        length = len(flops)
        if length > cycles:
            raise CheckError(f"chain {chain} has {length} flops, more than the {cycles} cycles simulated")
        sent = [stimulus[cycle][chain] for cycle in range(cycles)]
        observed = [sample[width - 1 - chain] for sample in samples]

        # The kit's scan flops have QN only, so scan_out gives what went in a chain length
        # earlier, inverted once a flop.
        inverted = length % 2
        wrong = []
        for cycle in range(length - 1, cycles):
            bit = observed[cycle]
            if bit not in "01" or int(bit) != sent[cycle - length + 1] ^ inverted:
                wrong.append(cycle)
        compared = cycles - length + 1

        # After the edge of cycle k, the flop at position j holds what was sent at cycle
        # k - j, inverted j + 1 times.
        misplaced = set()
        for cycle in range(cycles - SNAPSHOTS, cycles):
            snapshot = snapshots.get((cycle, chain))
            if snapshot is None or len(snapshot) != length:
                raise CheckError(f"simulation log: no {length} flop values of chain {chain} in cycle {cycle}")
            for position, bit in enumerate(snapshot):
                if bit != str(sent[cycle - position] ^ ((position + 1) % 2)):
                    misplaced.add(position)

        summary = f"chain {chain} ({clock}, {length} flops)"
        if wrong or misplaced:
            failures += 1
            if wrong:
                unknown = sum(observed[cycle] not in "01" for cycle in wrong)
                print(f"FAIL {summary}: {len(wrong)} of {compared} bits at scan_out wrong, {unknown} unknown, "
                      f"first at cycle {wrong[0]}; {diagnose(observed, sent)}")
            if misplaced:
                first = min(misplaced)
                print(f"FAIL {summary}: {len(misplaced)} flops hold the wrong bits, first at position {first} "
                      f"({flops[first]})")
        else:
            print(f"PASS {summary}: {compared} bits at scan_out as sent, "
                  f"{'inverted' if inverted else 'not inverted'}, and every flop in order")
    print(f"scan shift: {width - failures} of {width} chains pass")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare", help="write the harness and the scan_in pattern")
    first.add_argument("--netlist", required=True)
    first.add_argument("--chains", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--top", default="mdc")
    first.add_argument("--margin", type=int, default=128, help="cycles beyond the longest chain")
    first.add_argument("--seed", type=int, default=1)
    second = steps.add_parser("judge", help="compare the simulation log with the chains")
    second.add_argument("--chains", required=True)
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            prepare(arguments)
            return 0
        return judge(arguments)
    except CheckError as error:
        print(f"FAIL could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
