#!/usr/bin/env python3
"""Threshold flavours of mdc's standard cells, and its starting utilization."""
import argparse
import os
import re
import sys
from collections import Counter

# The specification's limits
SLVT_LIMIT_PERCENT = 28.0
UTILIZATION_PERCENT = 52.0
UTILIZATION_TOLERANCE = 1.0
FLAVOURS = ("R", "L", "SL")
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Tap, fill and decap cells carry no logic and stay out of the count.
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")
KIT_LEF_FILES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
    "fakeram7_64x28.lef",
]
NETLIST_KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
    "wand", "wor", "parameter", "localparam", "defparam", "genvar", "timeunit", "timeprecision",
}


class CheckError(Exception):
    pass


class Lef:
    """Sizes and classes of the cells, macros and sites."""

    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.site = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError("LEF: %s" % error)
        name = None
        section = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                # A macro names its site in a statement that ends with a semicolon.
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    section, name = words[0], words[1]
                elif name is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if section == "SITE":
                        self.site[name] = size
                    else:
                        self.size.setdefault(name, size)
                elif words[0] == "CLASS" and section == "MACRO" and name not in self.kind:
                    self.kind[name] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and words[1:] == [name]:
                    name = None

    def is_macro(self, master):
        return self.kind.get(master, "").startswith("BLOCK")

    def is_physical(self, master):
        return self.kind.get(master, "").startswith(PHYSICAL_CLASSES)

    def area(self, master):
        width, height = self.size[master]
        return width * height


def netlist_masters(path):
    """Master of every instance in a flat gate netlist, one entry per instance."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("netlist: %s" % error)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\S", text)
    masters = []
    modules = []
    statement = []
    for token in tokens + [";"]:
        if token != ";":
            statement.append(token)
            continue
        while statement and statement[0] == "endmodule":
            statement.pop(0)
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            modules.append(statement[1] if len(statement) > 1 else "?")
        elif head not in NETLIST_KEYWORDS:
            if len(statement) < 3 or not re.match(r"[A-Za-z_\\]", statement[1]) or statement[2] != "(":
                raise CheckError("netlist %s: cannot read the statement starting '%s'"
                                 % (path, " ".join(statement[:6])))
            masters.append(head)
        statement = []
    if len(modules) != 1:
        raise CheckError("netlist %s: %d modules, a flat netlist has one" % (path, len(modules)))
    return masters


class Def:
    """Components and the core of a DEF, in microns."""

    def __init__(self, path, lef):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError("DEF: %s" % error)
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
        section = re.search(r"^\s*COMPONENTS (\d+) ;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
        if not units or not section:
            raise CheckError("DEF %s: no units or no COMPONENTS section" % path)
        scale = float(units.group(1))
        components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
        self.names = [name for name, _ in components]
        self.masters = [master for _, master in components]
        if len(self.masters) != int(section.group(1)):
            raise CheckError("DEF %s: COMPONENTS declares %s, %d read"
                             % (path, section.group(1), len(self.masters)))
        boxes = []
        for match in re.finditer(r"^\s*ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                 text, re.M):
            site, x, y, across, up, step_x, step_y = match.groups()
            if site not in lef.site:
                raise CheckError("DEF %s: row site %s is not in the LEF" % (path, site))
            width, height = lef.site[site]
            x0, y0 = int(x) / scale, int(y) / scale
            boxes.append((x0, y0,
                          x0 + (int(across) - 1) * int(step_x) / scale + width,
                          y0 + (int(up) - 1) * int(step_y) / scale + height))
        if not boxes:
            raise CheckError("DEF %s: no rows" % path)
        # The placer takes the bounding box of the rows as the core.
        self.core = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                     max(b[2] for b in boxes), max(b[3] for b in boxes))


def flavour_counts(masters, lef, source):
    counts = Counter()
    physical = 0
    for master in masters:
        if master not in lef.kind:
            raise CheckError("%s: master %s is in no LEF" % (source, master))
        if lef.is_macro(master):
            continue
        if lef.is_physical(master):
            physical += 1
            continue
        match = FLAVOUR_SUFFIX.search(master)
        if not match:
            raise CheckError("%s: master %s has no threshold flavour suffix" % (source, master))
        counts[match.group(1)] += 1
    return counts, physical


def describe(counts):
    total = sum(counts.values())
    return ", ".join("%s %d (%.1f%%)" % (flavour, counts[flavour], 100.0 * counts[flavour] / total)
                     for flavour in FLAVOURS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="netlist (.v) or DEF whose cells are counted by flavour")
    parser.add_argument("--netlist", default="build/synth/mdc.v", help="synthesized netlist")
    parser.add_argument("--core", help="DEF whose rows give the core (default: the layout, when a DEF)")
    parser.add_argument("--lef", nargs="+", help="technology, cell and macro LEF files")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT_PERCENT)
    parser.add_argument("--utilization", type=float, default=UTILIZATION_PERCENT)
    parser.add_argument("--spares", metavar="PREFIX",
                        help="count the layout's cells named PREFIX* into the starting utilization")
    args = parser.parse_args()
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lef_files = args.lef or [os.path.join(kit, name) for name in KIT_LEF_FILES]
    core_def = args.core or (args.layout if args.layout.endswith(".def") else None)

    failed = 0

    def item(ok, name, detail):
        nonlocal failed
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        failed += 0 if ok else 1

    # A part that cannot run fails, and the other still runs.
    lef = None
    try:
        lef = Lef(lef_files)
    except CheckError as error:
        item(False, "cell views", "could not run: %s" % error)

    if lef is not None:
        try:
            if args.layout.endswith(".def"):
                masters = Def(args.layout, lef).masters
            else:
                masters = netlist_masters(args.layout)
            counts, physical = flavour_counts(masters, lef, args.layout)
            total = sum(counts.values())
            if total == 0:
                raise CheckError("%s: no standard cells" % args.layout)
            print("%s: %d cells, %s; %d tap, fill and decap cells left out"
                  % (args.layout, total, describe(counts), physical))
            share = 100.0 * counts["SL"] / total
            item(share <= args.slvt_limit, "SLVT share",
                 "%.1f%% of %d cells (limit %.0f%%)" % (share, total, args.slvt_limit))
        except CheckError as error:
            item(False, "SLVT share", "could not run: %s" % error)

        try:
            if core_def is None:
                raise CheckError("no DEF to take the core from (--core)")
            x0, y0, x1, y1 = Def(core_def, lef).core
            cells = macros = 0.0
            for master in netlist_masters(args.netlist):
                if master not in lef.size:
                    raise CheckError("%s: master %s is in no LEF" % (args.netlist, master))
                if lef.is_macro(master):
                    macros += lef.area(master)
                else:
                    cells += lef.area(master)
            # Spare cells are added at placement, so they come from the layout.
            spares = 0.0
            spare_count = 0
            if args.spares:
                if not args.layout.endswith(".def"):
                    raise CheckError("spares are counted from a DEF layout")
                layout = Def(args.layout, lef)
                for name, master in zip(layout.names, layout.masters):
                    if name.startswith(args.spares):
                        spares += lef.area(master)
                        spare_count += 1
                if spare_count == 0:
                    raise CheckError("%s: no cell named %s*" % (args.layout, args.spares))
            core = (x1 - x0) * (y1 - y0)
            utilization = 100.0 * (cells + spares + macros) / core
            spare_text = " and %d spare cells of %.1f um2" % (spare_count, spares) if args.spares else ""
            item(abs(utilization - args.utilization) <= UTILIZATION_TOLERANCE, "starting utilization",
                 "%.2f%%: synthesized cells %.1f um2%s and macros %.1f um2 over a core of %.2f x %.2f um "
                 "(target %.0f%%, within %.0f point)"
                 % (utilization, cells, spare_text, macros, x1 - x0, y1 - y0, args.utilization,
                    UTILIZATION_TOLERANCE))
        except CheckError as error:
            item(False, "starting utilization", "could not run: %s" % error)

    print("cell mix check: %s (%d failed)" % ("PASS" if failed == 0 else "FAIL", failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
