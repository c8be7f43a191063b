#!/usr/bin/env python3
"""Hand-off views of one mdc revision: each present, not empty, and consistent with the netlist's ports.

Reads the folder that `make handoff-REVISION` fills. Every port of the netlist must be a pin of the LEF
abstract and of each Liberty model, every output must have a clock-to-output arc, and that arc must be
faster at each later corner than at the one before (corners are given from slowest to fastest). The
SDC of each mode must be one file that sources nothing. Exit 0 if every check passes, 1 otherwise.
"""

import argparse
import os
import re
import sys

GDS_HEADER = b"\x00\x06\x00\x02"
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
LIBERTY_PIN = re.compile(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
LIBERTY_TABLE = re.compile(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(([^)]*)\)")
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$", re.M)
SDC_FORBIDDEN = re.compile(r"^\s*(source|read_sdc|at_mean_arrival|mean_clock_arrival)\b", re.M)


def netlist_ports(path):
    """{bit name: direction} of module mdc, from the declarations ahead of its first instance."""
    with open(path) as netlist:
        text = netlist.read()
    start = text.find("module mdc")
    if start < 0:
        raise ValueError("no module mdc")
    end = text.find("endmodule", start)
    ports = {}
    for direction, msb, lsb, names in PORT_DECLARATION.findall(text[start:end]):
        for name in (part.strip() for part in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError("module mdc declares no ports")
    return ports


INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def tied_outputs(path, ports):
    """Output bits that a tie cell drives, through buffers and inverters only."""
    with open(path) as netlist:
        text = netlist.read()
    drivers = {}
    for master, _, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        if master.startswith("TIE"):
            for net in pins.values():
                drivers[net] = None
        elif re.match(r"(BUF|INV|HB)", master) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = pins["A"]
    tied = set()
    for port, direction in ports.items():
        if direction != "output":
            continue
        net = port
        for _ in range(50):
            if net not in drivers:
                break
            if drivers[net] is None:
                tied.add(port)
                break
            net = drivers[net]
    return tied


def liberty_pins(path):
    """{pin name: text of its group}, each group cut off at the next pin."""
    with open(path) as liberty:
        text = liberty.read()
    if not re.search(r'\bcell\s*\(\s*"?mdc"?\s*\)', text):
        raise ValueError("no cell mdc")
    matches = list(LIBERTY_PIN.finditer(text))
    pins = {}
    for index, match in enumerate(matches):
        end = matches[index + 1].start() if index + 1 < len(matches) else len(text)
        pins[match.group(1)] = text[match.end():end]
    return pins


def clock_to_output(group):
    """Largest clock-to-output delay of a pin's rising_edge arcs, or None without one."""
    worst = None
    for arc in group.split("timing()")[1:]:
        if not re.search(r"timing_type\s*:\s*rising_edge", arc):
            continue
        for table in LIBERTY_TABLE.findall(arc):
            values = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", table)]
            if values:
                worst = max(values + ([worst] if worst is not None else []))
    return worst


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, passed, message):
        print("%s %s" % ("PASS" if passed else "FAIL", message))
        self.failed += not passed
        return passed


def check_present(report, folder, names):
    present = []
    for name in names:
        path = os.path.join(folder, name)
        size = os.path.getsize(path) if os.path.isfile(path) else -1
        if size < 0:
            report.result(False, "%s: missing" % name)
        elif size == 0:
            report.result(False, "%s: empty" % name)
        else:
            present.append(name)
    report.result(len(present) == len(names), "%d of %d views present and not empty" % (len(present), len(names)))
    return set(present)


def check_lef(report, path, ports):
    with open(path) as lef:
        text = lef.read()
    if not report.result(re.search(r"^\s*MACRO\s+mdc\s*$", text, re.M) is not None, "mdc.lef: macro mdc"):
        return
    pins = set(LEF_PIN.findall(text))
    missing = sorted(set(ports) - pins)
    report.result(not missing, "mdc.lef: %d of %d ports are pins%s" % (len(ports) - len(missing), len(ports),
                                                                        missing_list(missing)))
    report.result(re.search(r"^\s*OBS\s*$", text, re.M) is not None, "mdc.lef: obstructions")


def check_liberty(report, name, path, ports, tied=frozenset()):
    try:
        pins = liberty_pins(path)
    except ValueError as error:
        report.result(False, "%s: %s" % (name, error))
        return {}
    missing = sorted(set(ports) - set(pins))
    report.result(not missing, "%s: %d of %d ports are pins%s" % (name, len(ports) - len(missing), len(ports),
                                                                   missing_list(missing)))
    delays = {}
    for port, direction in ports.items():
        if direction == "output" and port in pins:
            delays[port] = clock_to_output(pins[port])
    untimed = sorted(port for port, delay in delays.items() if delay is None and port not in tied)
    constant = sum(1 for port, delay in delays.items() if delay is None and port in tied)
    report.result(not untimed, "%s: %d of %d outputs have a clock-to-output arc, %d are tied constant%s" % (
        name, len(delays) - len(untimed) - constant, len(delays), constant, missing_list(untimed)))
    return {port: delay for port, delay in delays.items() if delay is not None}


def check_corner_order(report, slower, faster, slower_delays, faster_delays):
    common = sorted(set(slower_delays) & set(faster_delays))
    if not report.result(bool(common), "clock-to-output at %s and %s: outputs to compare" % (slower, faster)):
        return
    late = [port for port in common if faster_delays[port] >= slower_delays[port]]
    worst = max(common, key=lambda port: slower_delays[port])
    report.result(not late, "clock-to-output lower at %s than at %s on %d of %d outputs (largest entry %s: %.1f against %.1f)%s" % (
        faster, slower, len(common) - len(late), len(common), worst, faster_delays[worst], slower_delays[worst],
        missing_list(late, "not lower on")))


def check_spef(report, name, path):
    """Net count and total capacitance (pF) of a SPEF file, or None if it is not mdc's."""
    nets = 0
    total = 0.0
    scale = None
    design = False
    with open(path, errors="replace") as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                fields = line.split()
                nets += 1
                total += float(fields[2]) if len(fields) > 2 else 0.0
            elif line.split()[:2] == ["*DESIGN", '"mdc"']:
                design = True
            elif line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}.get(fields[2].upper(), float("nan"))
    if not report.result(design and nets > 0 and scale is not None,
                         "%s: SPEF of mdc, %d nets, %.3f pF" % (name, nets, total * (scale or 0.0))):
        return None
    return nets, total * scale


def check_sdc(report, name, path):
    with open(path) as sdc:
        text = sdc.read()
    clocks = set(re.findall(r"create_clock\s.*-name\s+(\S+)", text))
    report.result({"clk", "cfg_clk"} <= clocks, "%s: clocks %s" % (name, " ".join(sorted(clocks)) or "none"))
    outside = SDC_FORBIDDEN.findall(text)
    report.result(not outside, "%s: self-contained%s" % (name, missing_list(sorted(set(outside)), "uses")))


def check_chains(report, path, ports):
    with open(path) as table:
        lines = table.read().splitlines()
    chains = {line.split("\t")[0] for line in lines[1:] if line.strip()}
    expected = {str(bit) for bit in range(sum(name.startswith("scan_in[") for name in ports))}
    report.result(lines[:1] and lines[0].startswith("chain\tposition\tinstance") and chains == expected,
                  "mdc_scan_chains.tsv: %d chains for %d scan inputs" % (len(chains), len(expected)))


def missing_list(names, label="missing"):
    if not names:
        return ""
    shown = ", ".join(names[:5]) + (" and %d more" % (len(names) - 5) if len(names) > 5 else "")
    return " (%s %s)" % (label, shown)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="hand-off folder of one revision")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], help="corners, slowest first")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    views = ["mdc.gds", "mdc.lef", "mdc.v", "mdc_scan_chains.tsv"]
    views += ["mdc_%s.%s" % (corner, kind) for corner in args.corners for kind in ("lib", "spef")]
    views += ["mdc_%s.sdc" % mode for mode in args.modes]
    report = Report()
    present = check_present(report, args.folder, views)

    def view(name):
        return os.path.join(args.folder, name)

    ports = {}
    tied = set()
    if "mdc.v" in present:
        try:
            ports = netlist_ports(view("mdc.v"))
            tied = tied_outputs(view("mdc.v"), ports)
            report.result(True, "mdc.v: %d port bits, %d outputs tied constant" % (len(ports), len(tied)))
        except ValueError as error:
            report.result(False, "mdc.v: %s" % error)
    if "mdc.gds" in present:
        with open(view("mdc.gds"), "rb") as gds:
            report.result(gds.read(4) == GDS_HEADER, "mdc.gds: GDSII header")
    if ports and "mdc.lef" in present:
        check_lef(report, view("mdc.lef"), ports)
    if ports and "mdc_scan_chains.tsv" in present:
        check_chains(report, view("mdc_scan_chains.tsv"), ports)

    delays = {}
    wires = {}
    for corner in args.corners:
        name = "mdc_%s.lib" % corner
        if ports and name in present:
            delays[corner] = check_liberty(report, name, view(name), ports, tied)
        name = "mdc_%s.spef" % corner
        if name in present:
            wires[corner] = check_spef(report, name, view(name))
    for slower, faster in zip(args.corners, args.corners[1:]):
        if slower in delays and faster in delays:
            check_corner_order(report, slower, faster, delays[slower], delays[faster])
        # With a single extraction model both corners carry the same wires.
        if wires.get(slower) and wires.get(faster) and wires[slower][0] == wires[faster][0] \
                and abs(wires[slower][1] - wires[faster][1]) <= 1e-4 * wires[slower][1]:
            print("note: mdc_%s.spef and mdc_%s.spef carry the same wires" % (slower, faster))

    for mode in args.modes:
        name = "mdc_%s.sdc" % mode
        if name in present:
            check_sdc(report, name, view(name))

    print("%d check(s) failed" % report.failed if report.failed else "all hand-off checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
