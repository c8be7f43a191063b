#!/usr/bin/env python3
"""Holds a placed mdc DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

MACRO_GROUPS = [
    # name, master, instance pattern, count, halo setting, flush edge
    ("L1 data", "fakeram_256x128", r"u_l1[./]u_data[0-3][./]u_ram", 4, "pin_halo_l1", "south"),
    ("L1 parity", "fakeram_256x64", r"u_l1[./]u_parity[./]u_ram", 1, "pin_halo_l1", "south"),
    ("L1 tags", "fakeram7_64x28", r"u_l1[./]u_tag[0-3][./]u_ram", 4, "pin_halo_tags", None),
    ("L2 data", "fakeram7_128x64", r"u_l2[./]u_data[0-7][./]u_ram", 8, "pin_halo_l2", "north"),
    ("L2 parity", "fakeram7_128x64", r"u_l2[./]u_parity[./]u_ram", 1, "pin_halo_l2", "north"),
    ("L2 tags", "fakeram7_64x28", r"u_l2[./]u_tag[0-1][./]u_ram", 2, "pin_halo_tags", "east"),
]

LEF_FILES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
    "fakeram7_64x28.lef",
]

PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
EDGE_TOLERANCE = 1.0


class Lef:
    """Sizes, classes and pin directions of the cells and macros."""

    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.direction = defaultdict(dict)
        for path in paths:
            self._read(path)

    def _read(self, path):
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    self.kind[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    self.direction[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def area(self, master):
        width, height = self.size[master]
        return width * height

    def is_macro(self, master):
        return self.kind.get(master, "").startswith("BLOCK")


class Def:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = tuple(v / self.scale for v in box)
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, _orient, count, _, step, _ = match.groups()
            self.rows.append((int(x) / self.scale, int(y) / self.scale, int(count) * int(step) / self.scale))
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = defaultdict(set)
        self.special_shapes = []
        self.nets = {}
        self.routed_layers = defaultdict(set)
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._blockages(self._section(text, "BLOCKAGES"))
        self._special(self._section(text, "SPECIALNETS"))
        self._nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip()]

    def _components(self, statements):
        for statement in statements:
            words = statement.split()
            name, master = words[1], words[2]
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if placed:
                status, x, y, orient = placed.groups()
                location = (int(x) / self.scale, int(y) / self.scale)
            else:
                status, location, orient = "UNPLACED", None, None
            self.components[name] = (master, status, location, orient)

    def _pins(self, statements):
        for statement in statements:
            name = statement.split()[1]
            net = re.search(r"\+ NET (\S+)", statement)
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            location = None
            if placed:
                location = (int(placed.group(2)) / self.scale, int(placed.group(3)) / self.scale)
            self.pins[name] = (net.group(1) if net else None, layers, location)

    def _blockages(self, statements):
        for statement in statements:
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if rect and "PLACEMENT" in statement:
                partial = re.search(r"PARTIAL (\S+)", statement)
                box = tuple(int(v) / self.scale for v in rect.groups())
                self.blockages.append((box, float(partial.group(1)) if partial else 100.0))

    def _special(self, statements):
        for statement in statements:
            name = statement.split()[1]
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
                self.special[name].add(layer)
                if layer in ("M8", "M9", "M5", "M6"):
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    self.special_shapes.append((name, layer, int(width) / self.scale,
                                                int(x0) / self.scale, int(y0) / self.scale,
                                                int(x1) / self.scale, int(y1) / self.scale))

    def _nets(self, statements):
        for statement in statements:
            name = statement.split()[1]
            head = statement.split("+")[0]
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            self.nets[name] = connections
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", statement):
                self.routed_layers[layer].add(name)

    def box(self, name, lef):
        master, _, location, orient = self.components[name]
        width, height = lef.size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (location[0], location[1], location[0] + width, location[1] + height)


def read_settings(path):
    script = 'source {%s}\nforeach name [lsort [info globals]] {\n' \
             '    if {[array exists ::$name]} continue\n' \
             '    puts "$name\\x1f[string map {\\n { }} [set ::$name]]"\n}\n' % path
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError("settings: tclsh failed: " + result.stderr.strip())
    settings = {}
    for line in result.stdout.splitlines():
        if "\x1f" in line:
            name, value = line.split("\x1f", 1)
            settings[name] = value
    return settings


def words(value):
    return value.replace("{", " ").replace("}", " ").split()


def read_netlist_area(path, lef):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    cells = 0.0
    macros = 0.0
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match or match.group(1) in keywords:
                continue
            master = match.group(1)
            if master not in lef.size:
                continue
            if lef.is_macro(master):
                macros += lef.area(master)
            else:
                cells += lef.area(master)
    return cells, macros


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1


def check_outline(report, design, lef, settings, netlist):
    xs = [r[0] for r in design.rows] + [r[0] + r[2] for r in design.rows]
    ys = [r[1] for r in design.rows] + [r[1] + 0.27 for r in design.rows]
    core = (min(xs), min(ys), max(xs), max(ys))
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    fixed = (float(settings["core_width"]), float(settings["core_height"]))
    report.item(abs(width - fixed[0]) < 0.01 and abs(height - fixed[1]) < 0.01, "fixed outline",
                "core %.2f x %.2f um (settings %.2f x %.2f)" % (width, height, fixed[0], fixed[1]))
    target = float(settings["core_aspect"])
    report.item(abs(aspect - target) <= 0.03 * target, "outline",
                "core %.2f x %.2f um, %.3f:1 (target %.2f:1)" % (width, height, aspect, target))
    cells, macros = read_netlist_area(netlist, lef)
    utilization = (cells + macros) / (width * height)
    target = float(settings["core_utilization"])
    report.item(abs(utilization - target) <= 0.01, "utilization",
                "%.1f%% of the core (synthesized cells %.0f um2, macros %.0f um2; target %.0f%%)"
                % (100 * utilization, cells, macros, 100 * target))
    margin = float(settings["core_margin"])
    report.item(abs(core[0] - margin) < 0.01 and abs(core[1] - margin) < 0.01, "core margin",
                "core starts at (%.3f, %.3f), margin %.3f um" % (core[0], core[1], margin))
    return core


def row_boxes(design):
    return [(x, y, x + length, y + 0.27) for x, y, length in design.rows]


def check_macros(report, design, lef, settings, core):
    macros = {n: c for n, c in design.components.items() if lef.is_macro(c[0])}
    report.item(len(macros) == 20, "macro count", "%d macros" % len(macros))
    groups = {}
    for label, master, pattern, count, halo_name, flush in MACRO_GROUPS:
        found = sorted(n for n, c in macros.items() if c[0] == master and re.fullmatch(pattern, n))
        report.item(len(found) == count, "macros " + label, "%d of %d found" % (len(found), count))
        groups[label] = (found, float(settings[halo_name]), flush)
    rows = row_boxes(design)
    cells = [(n, design.box(n, lef)) for n, c in design.components.items()
             if c[2] is not None and not lef.is_macro(c[0])]
    boxes = {n: design.box(n, lef) for n in macros if design.components[n][2] is not None}
    for label, (found, halo, flush) in groups.items():
        for name in found:
            master, status, location, orient = design.components[name]
            if location is None:
                report.item(False, "macro " + name, "not placed")
                continue
            box = boxes[name]
            problems = []
            if orient not in ("N", "FN"):
                problems.append("orientation %s is not R0 or MY" % orient)
            if status not in ("FIXED", "FIRM"):
                problems.append("status %s" % status)
            if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
                problems.append("outside the core")
            edge = {"south": abs(box[1] - core[1]), "north": abs(box[3] - core[3]),
                    "east": abs(box[2] - core[2]), None: 0.0}[flush]
            if edge > 1e-3:
                problems.append("%.3f um off the %s core edge" % (edge, flush))
            if round(box[1] * 1000) % 48 != 0:
                problems.append("M4 pins off track (y %.3f)" % box[1])
            # Pin side keep-out
            if orient == "N":
                keepout = (box[0] - halo, box[1], box[0], box[3])
            else:
                keepout = (box[2], box[1], box[2] + halo, box[3])
            if keepout[0] < core[0] - 1e-3 or keepout[2] > core[2] + 1e-3:
                problems.append("pin side faces the core edge")
            for other, other_box in boxes.items():
                if other != name and overlap(box, other_box) > 1e-6:
                    problems.append("overlaps %s" % other)
                if other != name and overlap(keepout, other_box) > 1e-6:
                    problems.append("pin side blocked by %s" % other)
            if any(overlap(keepout, r) > 1e-6 for r in rows):
                problems.append("rows inside the pin-side halo")
            intruders = [n for n, b in cells if overlap(keepout, b) > 1e-6]
            if intruders:
                problems.append("%d cells inside the pin-side halo (%s)" % (len(intruders), intruders[0]))
            # Other sides keep rows near wherever they face open core
            sides = [("west", (box[0] - 0.6, box[1], box[0], box[3])),
                     ("east", (box[2], box[1], box[2] + 0.6, box[3])),
                     ("south", (box[0], box[1] - 0.6, box[2], box[1])),
                     ("north", (box[0], box[3], box[2], box[3] + 0.6))]
            pin_side = "west" if orient == "N" else "east"
            for side, strip in sides:
                if side == pin_side:
                    continue
                if strip[0] < core[0] - 1e-3 or strip[1] < core[1] - 1e-3 or strip[2] > core[2] + 1e-3 or strip[3] > core[3] + 1e-3:
                    continue
                covered = sum(overlap(strip, b) for o, b in boxes.items() if o != name)
                if covered >= 0.5 * (strip[2] - strip[0]) * (strip[3] - strip[1]):
                    continue
                if not any(overlap(strip, r) > 1e-6 for r in rows):
                    problems.append("keep-out on its %s side, which has no pins" % side)
            report.item(not problems, "macro " + name,
                        "%s %s at (%.3f, %.3f), halo %.1f um on the %s side%s"
                        % (master, "R0" if orient == "N" else "MY" if orient == "FN" else orient,
                           box[0], box[1], halo, pin_side, "; " + "; ".join(problems) if problems else ""))
    return groups, boxes


def check_pins(report, design, settings, groups, boxes):
    die = design.die
    side_of = {}
    for prefix in words(settings["west_prefixes"]):
        side_of[prefix] = "west"
    for prefix in words(settings["east_prefixes"]):
        side_of[prefix] = "east"
    for prefix in words(settings["north_prefixes"]):
        side_of[prefix] = "north"
    for prefix in words(settings["south_prefixes"]):
        side_of[prefix] = "south"
    l2_row = [boxes[n][0] for n in groups["L2 data"][0] + groups["L2 parity"][0] if n in boxes]
    l2_start = min(l2_row, default=die[2])
    tags = [boxes[n][2] for n in groups["L1 tags"][0] if n in boxes]
    l1_row = [boxes[n][2] for n in groups["L1 data"][0] if n in boxes]
    band = (max(tags, default=die[0]), max(l1_row, default=die[2]))
    wrong = []
    counted = defaultdict(int)
    for name, (net, layers, location) in sorted(design.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        if location is None:
            wrong.append("%s unplaced" % name)
            continue
        x, y = location
        distance, side = min((abs(x - die[0]), "west"), (abs(x - die[2]), "east"),
                             (abs(y - die[1]), "south"), (abs(y - die[3]), "north"))
        if distance > EDGE_TOLERANCE:
            side = "inside"
        expected = None
        for prefix, prefix_side in side_of.items():
            if name.startswith(prefix):
                expected = prefix_side
        if name in words(settings["north_west_ports"]):
            expected = "north"
        if name in words(settings["north_centre_ports"]):
            expected = "north"
            if not band[0] <= x <= band[1]:
                wrong.append("%s at x %.1f is not above the band (%.1f to %.1f)" % (name, x, band[0], band[1]))
        elif expected == "north" and x > l2_start:
            wrong.append("%s at x %.1f is over the L2 row, not the register port" % (name, x))
        if expected is None:
            wrong.append("%s has no side" % name)
        elif side != expected:
            wrong.append("%s on the %s side, not %s" % (name, side, expected))
        if any(layer in ("M8", "M9") for layer in layers):
            wrong.append("%s on %s" % (name, "/".join(layers)))
        counted[side] += 1
    report.item(not wrong, "port sides",
                ", ".join("%d %s" % (counted[s], s) for s in ("west", "east", "north", "south"))
                + ("; " + "; ".join(wrong[:8]) + (" and %d more" % (len(wrong) - 8) if len(wrong) > 8 else "") if wrong else ""))


def check_layers(report, design, settings):
    order = ["M%d" % i for i in range(1, 10)]
    problems = []
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name].split("-")
        if order.index(high) > order.index("M7") or order.index(low) < 0:
            problems.append("%s %s reaches above M7" % (name, settings[name]))
    if sorted(words(settings["supply_layers"])) != ["M8", "M9"]:
        problems.append("supply layers %s" % settings["supply_layers"])
    for net, layers in design.special.items():
        if net not in ("VDD", "VSS") and layers & {"M8", "M9"}:
            problems.append("special net %s on M8/M9" % net)
    for net in ("VDD", "VSS"):
        missing = {"M1", "M2", "M5", "M6", "M8", "M9"} - design.special.get(net, set())
        if missing:
            problems.append("%s has no %s" % (net, "/".join(sorted(missing))))
    for layer in ("M8", "M9"):
        signals = design.routed_layers.get(layer, set())
        if signals:
            problems.append("%d signal nets routed on %s (%s)" % (len(signals), layer, sorted(signals)[0]))
    report.item(not problems, "layers",
                "signals %s, clocks %s, supply mesh %s" % (settings["signal_layers"], settings["clock_layers"],
                                                          settings["supply_layers"])
                + ("; " + "; ".join(problems) if problems else ""))


class Netlist:
    """Pin-level connectivity of the DEF, with buffers and inverters seen through."""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net

    def master(self, component):
        return self.design.components[component][0]

    def loads(self, net):
        """Every load reached from a net, through buffers and inverters."""
        seen = set()
        result = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.design.nets.get(current, []):
                if component == "PIN":
                    result.append((component, pin))
                    continue
                direction = self.lef.direction[self.master(component)].get(pin)
                if direction != "INPUT":
                    continue
                if PASS_THROUGH.match(self.master(component)):
                    output = self.net_of.get((component, "Y"))
                    if output:
                        stack.append(output)
                else:
                    result.append((component, pin))
        return result

    def clock_root(self, net, cache):
        start = net
        for _ in range(64):
            if net in cache:
                cache[start] = cache[net]
                return cache[net]
            driver = None
            for component, pin in self.design.nets.get(net, []):
                if component == "PIN":
                    if pin in ("clk", "cfg_clk"):
                        cache[start] = pin
                        return pin
                    continue
                if self.lef.direction[self.master(component)].get(pin) == "OUTPUT":
                    driver = component
            if driver is None:
                break
            master = self.master(driver)
            if master.startswith("ICG"):
                net = self.net_of.get((driver, "CLK"))
            elif PASS_THROUGH.match(master):
                net = self.net_of.get((driver, "A"))
            else:
                break
            if net is None:
                break
        cache[start] = None
        return None


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[0] != "chain":
            raise RuntimeError("%s: no chain header" % path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            chains[int(fields[0])].append((int(fields[1]), fields[2], fields[3]))
    return {c: [name for _, name, _ in sorted(flops)] for c, flops in chains.items()}


def check_scan(report, design, lef, settings, chains_path):
    netlist = Netlist(design, lef)
    exempt = set(words(settings["scan_exempt"]))

    def base(master):
        return master.split("_ASAP7")[0]

    flops = {n for n, c in design.components.items() if "SI" in lef.direction[c[0]]}
    left = sorted(n for n, c in design.components.items()
                  if re.match(r"(DFF|DHL|DLL)", c[0]) and base(c[0]) not in exempt)
    exempt_count = sum(1 for c in design.components.values() if base(c[0]) in exempt)
    report.item(not left, "scan flops", "%d scan flops, %d exempt reset synchronizer flops, %d plain flops left%s"
                % (len(flops), exempt_count, len(left), " (%s)" % left[0] if left else ""))

    chains = read_chains(chains_path)
    count = int(settings["scan_chains"])
    clk_chains = int(settings["scan_chains_clk"])
    report.item(sorted(chains) == list(range(count)), "chain count", "%d chains" % len(chains))

    listed = [name for names in chains.values() for name in names]
    missing = flops - set(listed)
    doubled = len(listed) - len(set(listed))
    report.item(not missing and doubled == 0 and set(listed) <= flops, "chain membership",
                "%d flops in chains, %d scan flops in none, %d listed twice"
                % (len(listed), len(missing), doubled))

    sizes = [len(chains.get(c, [])) for c in range(clk_chains)]
    spread = (max(sizes) - min(sizes)) / max(sizes) if sizes and max(sizes) else 1.0
    report.item(spread <= 0.05, "chain balance", "chains 0 to %d hold %d to %d flops (%.1f%% apart, limit 5%%)"
                % (clk_chains - 1, min(sizes), max(sizes), 100 * spread))

    cache = {}
    wrong_clock = []
    for chain, names in chains.items():
        want = "clk" if chain < clk_chains else "cfg_clk"
        for name in names:
            net = netlist.net_of.get((name, "CLK"))
            root = netlist.clock_root(net, cache) if net else None
            if root != want:
                wrong_clock.append("%s in chain %d is on %s" % (name, chain, root))
    cfg_flops = {n for n in flops
                 if netlist.net_of.get((n, "CLK")) and netlist.clock_root(netlist.net_of[(n, "CLK")], cache) == "cfg_clk"}
    outside = cfg_flops - set(chains.get(count - 1, []))
    report.item(not wrong_clock and not outside, "chain clocks",
                "chain %d holds the %d cfg_clk flops%s"
                % (count - 1, len(cfg_flops), "; " + "; ".join((wrong_clock + sorted(outside))[:5]) if wrong_clock or outside else ""))

    broken = []
    for chain, names in sorted(chains.items()):
        source = netlist.net_of.get(("PIN", "scan_in[%d]" % chain))
        for name in names:
            if source is None or (name, "SI") not in netlist.loads(source):
                broken.append("chain %d breaks before %s" % (chain, name))
                break
            source = netlist.net_of.get((name, "QN"))
        else:
            if source is None or ("PIN", "scan_out[%d]" % chain) not in netlist.loads(source):
                broken.append("chain %d does not reach scan_out[%d]" % (chain, chain))
    report.item(not broken, "chain wiring", "every chain runs from scan_in to scan_out"
                if not broken else "; ".join(broken[:5]))

    pattern = re.compile(settings["sync_first_stage"])
    ends = ["chain %d ends on %s" % (c, names[-1]) for c, names in chains.items() if names and pattern.search(names[-1])]
    report.item(not ends, "chain ends", "no chain ends on a synchronizer's first stage"
                if not ends else "; ".join(ends))

    enable = netlist.net_of.get(("PIN", "scan_en"))
    reached = set(netlist.loads(enable)) if enable else set()
    gates = [n for n, c in design.components.items() if c[0].startswith("ICG")]
    off = [n for n in sorted(flops) + gates if (n, "SE") not in reached]
    report.item(not off, "scan enable", "SE of %d flops and %d clock gates on scan_en%s"
                % (len(flops), len(gates), "; %d not, such as %s" % (len(off), off[0]) if off else ""))
    unbuffered = len([1 for c, p in design.nets.get(enable, [])]) if enable else 0
    report.item(0 < unbuffered <= 64, "scan enable tree", "scan_en's own net has %d pins" % unbuffered)


def check_gate_bank(report, design, lef, settings, groups, boxes, core):
    pattern = re.compile(settings["gate_bank_pattern"].replace("?", "[./]").replace("*", ".*"))
    gates = [n for n, c in design.components.items() if c[0].startswith("ICG") and pattern.match(n)]
    if not gates or not groups["L1 data"][0] or not groups["L2 data"][0]:
        report.item(False, "clock gate bank", "no root clock gates or no macro rows found")
        return
    band = (max(boxes[n][3] for n in groups["L1 data"][0]), min(boxes[n][1] for n in groups["L2 data"][0]))
    centre = ((core[0] + core[2]) / 2, (band[0] + band[1]) / 2)
    far = []
    for name in sorted(gates):
        box = design.box(name, lef)
        distance = max(abs((box[0] + box[2]) / 2 - centre[0]), abs((box[1] + box[3]) / 2 - centre[1]))
        if distance > 10.0:
            far.append("%s %.1f um off" % (name, distance))
    report.item(not far, "clock gate bank", "%d root gates within 10 um of (%.1f, %.1f)%s"
                % (len(gates), centre[0], centre[1], "; " + "; ".join(far) if far else ""))


def check_tag_stage(report, design, lef, settings, groups, boxes):
    tags = groups["L1 tags"][0]
    if not tags or not groups["L1 data"][0] or not groups["L2 data"][0]:
        report.item(False, "tag stage density", "no L1 tags or data rows to find the tag stage by")
        return
    band_bottom = max(boxes[n][3] for n in groups["L1 data"][0])
    band_top = min(boxes[n][1] for n in groups["L2 data"][0])
    west = min(boxes[n][0] for n in tags) - float(settings["pin_halo_tags"]) - 10.0
    east = max(boxes[n][2] for n in tags)
    region = (west, band_bottom, east, band_top)
    free = sum(overlap(region, r) for r in row_boxes(design))
    used = 0.0
    for name, (master, _, location, _) in design.components.items():
        if location is None or lef.is_macro(master) or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        used += overlap(region, design.box(name, lef))
    density = used / free if free else 1.0
    limit = float(settings["tag_stage_density"]) / 100 + 0.05
    report.item(density <= limit, "tag stage density",
                "%.0f%% of the rows around the L1 tags (%.1f to %.1f um by %.1f to %.1f um), limit %.0f%%"
                % (100 * density, west, east, band_bottom, band_top, 100 * limit))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", help="placed DEF")
    parser.add_argument("--def", dest="def_option", help="placed DEF, as an option")
    parser.add_argument("--netlist", default="build/synth/mdc.v", help="synthesized netlist")
    parser.add_argument("--chains", help="chain order (default: scan_chains.tsv beside the DEF)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()
    args.def_file = args.def_file or args.def_option
    if not args.def_file:
        parser.error("no DEF given")
    chains = args.chains or os.path.join(os.path.dirname(args.def_file), "scan_chains.tsv")
    report = Report()

    # A check that cannot run fails, and the others still run.
    def attempt(name, function, *arguments):
        try:
            return function(*arguments)
        except Exception as error:
            report.item(False, name, "could not run: %s: %s" % (type(error).__name__, error))
            return None

    settings = attempt("settings", read_settings, args.settings)
    lef = attempt("LEF", Lef, [os.path.join(args.lef_dir, name) for name in LEF_FILES])
    design = attempt("DEF", Def, args.def_file)
    if settings is not None and lef is not None and design is not None:
        core = attempt("outline", check_outline, report, design, lef, settings, args.netlist)
        placed = attempt("macros", check_macros, report, design, lef, settings, core) if core else None
        if placed:
            attempt("port sides", check_pins, report, design, settings, *placed)
            attempt("tag stage density", check_tag_stage, report, design, lef, settings, *placed)
            attempt("clock gate bank", check_gate_bank, report, design, lef, settings, *placed, core)
        attempt("layers", check_layers, report, design, settings)
        attempt("scan", check_scan, report, design, lef, settings, chains)
    print("floorplan check: %s (%d failed)" % ("PASS" if report.failed == 0 else "FAIL", report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
