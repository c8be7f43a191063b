#!/usr/bin/env python3
"""Distance from every logic cell to the nearest spare cell of each function."""
import argparse
import fnmatch
import math
import re
import sys

import numpy

LIMIT_UM = 25.0
SPARE_PREFIX = "spare_"
# Cluster mix, in the order of the report
FUNCTIONS = (
    ("dff", re.compile(r"(SDF|DFF)")),
    ("nand2", re.compile(r"NAND2x")),
    ("nor2", re.compile(r"NOR2x")),
    ("inv", re.compile(r"INVx")),
    ("ao22", re.compile(r"AOI?22x")),
    ("xor2", re.compile(r"XN?OR2x")),
    ("buf", re.compile(r"BUFx")),
    ("tiehi", re.compile(r"TIEHIx")),
    ("tielo", re.compile(r"TIELOx")),
)
# Tap, fill, decap, antenna, end-cap and tie cells are not logic, so no spare has to reach them.
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "CORE TIEHIGH", "CORE TIELOW",
                    "ENDCAP")
TURNED = ("E", "W", "FE", "FW")
ORIENTATIONS = ("N", "S", "FN", "FS") + TURNED
BUCKET_UM = 10.0

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
PLACEMENT_WORD = re.compile(r"\b(PLACED|FIXED|COVER)\b")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class CheckError(Exception):
    pass


class Lef:
    """Size and class of every macro in the LEF files."""

    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError("LEF: %s" % error)
        name = None
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    try:
                        if len(words) < 4 or words[2] != "BY":
                            raise ValueError
                        size = (float(words[1]), float(words[3]))
                    except ValueError:
                        raise CheckError("LEF %s line %d: cannot read '%s'" % (path, number, line.strip()))
                    self.size.setdefault(name, size)
                elif words[0] == "CLASS" and name not in self.kind:
                    self.kind[name] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and words[1:] == [name]:
                    name = None

    def is_macro(self, master):
        return self.kind.get(master, "").startswith("BLOCK")

    def is_physical(self, master):
        return self.kind.get(master, "").startswith(PHYSICAL_CLASSES)


def spare_function(master):
    for function, pattern in FUNCTIONS:
        if pattern.match(master):
            return function
    return None


class Layout:
    """Placed cell centres of a DEF, in microns, sorted into logic cells and spares."""

    def __init__(self, path, lef, drop_patterns):
        self.path = path
        self.logic_names = []
        self.logic_centres = []
        self.spares = {function: ([], []) for function, _ in FUNCTIONS}
        self.macros = self.physical = self.unplaced = 0
        self.dropped = {pattern: 0 for pattern in drop_patterns}
        self.scale = None
        self.die = None
        self.roles = {}
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError("DEF: %s" % error)
        with handle:
            self._read(handle, lef)

    def _read(self, handle, lef):
        declared = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                self.scale = float(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                if len(points) < 2:
                    raise CheckError("DEF %s: cannot read '%s'" % (self.path, line.strip()))
                self.die = (min(p[0] for p in points), min(p[1] for p in points),
                            max(p[0] for p in points), max(p[1] for p in points))
            elif words[0] == "COMPONENTS":
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise CheckError("DEF %s: cannot read '%s'" % (self.path, line.strip()))
                declared = int(words[1])
                break
        if declared is None:
            raise CheckError("DEF %s: no COMPONENTS section" % self.path)
        if self.scale is None or self.die is None:
            raise CheckError("DEF %s: no UNITS or no DIEAREA ahead of COMPONENTS" % self.path)
        self.die_um = tuple(value / self.scale for value in self.die)

        # Components, one statement up to its semicolon
        read = 0
        statement = []
        closed = False
        for line in handle:
            if line.split()[:2] == ["END", "COMPONENTS"]:
                closed = True
                break
            statement.append(line)
            if ";" in line:
                self._component(" ".join(statement), lef)
                statement = []
                read += 1
        if not closed:
            raise CheckError("DEF %s: COMPONENTS has no END" % self.path)
        if statement and "".join(statement).strip():
            raise CheckError("DEF %s: cannot read '%s'" % (self.path, " ".join(statement).strip()[:80]))
        if read != declared:
            raise CheckError("DEF %s: COMPONENTS declares %d, %d read" % (self.path, declared, read))
        for pattern, count in self.dropped.items():
            if count == 0:
                raise CheckError("--drop %s matches no spare" % pattern)

    def _component(self, statement, lef):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise CheckError("DEF %s: cannot read the component '%s'" % (self.path, statement.strip()[:80]))
        name, master = words[1], words[2]
        if master not in self.roles:
            if master not in lef.size or master not in lef.kind:
                raise CheckError("DEF %s: master %s of %s is in no LEF" % (self.path, master, name))
            role = "macro" if lef.is_macro(master) else "physical" if lef.is_physical(master) else "logic"
            self.roles[master] = (role, *lef.size[master])
        role, width, height = self.roles[master]

        placement = PLACEMENT.search(statement)
        if placement is None:
            if PLACEMENT_WORD.search(statement):
                raise CheckError("DEF %s: cannot read the placement of %s" % (self.path, name))
            self.unplaced += 1
            return
        _, x, y, orientation = placement.groups()
        if orientation not in ORIENTATIONS:
            raise CheckError("DEF %s: unknown orientation %s of %s" % (self.path, orientation, name))
        if orientation in TURNED:
            width, height = height, width
        centre = (int(x) / self.scale + width / 2, int(y) / self.scale + height / 2)
        x0, y0, x1, y1 = self.die_um
        if not (x0 <= centre[0] <= x1 and y0 <= centre[1] <= y1):
            raise CheckError("DEF %s: %s at (%.3f, %.3f) um lies outside the die" % (self.path, name, *centre))

        if name.startswith(SPARE_PREFIX):
            function = spare_function(master)
            if function is None:
                raise CheckError("DEF %s: spare %s has master %s, of no spare function" % (self.path, name, master))
            matches = [pattern for pattern in self.dropped if fnmatch.fnmatchcase(name, pattern)]
            for pattern in matches:
                self.dropped[pattern] += 1
            if not matches:
                names, centres = self.spares[function]
                names.append(name)
                centres.append(centre)
        elif role == "macro":
            self.macros += 1
        elif role == "physical":
            self.physical += 1
        else:
            self.logic_names.append(name)
            self.logic_centres.append(centre)


def nearest(points, targets, origin):
    """Distance from every point to its nearest target, and that target's index.

    The points are grouped in square buckets. A bucket's candidates are the targets within
    the distance from its centre to the nearest target plus a whole diagonal, which holds
    the nearest target of every point in the bucket.
    """
    cells = numpy.floor((points - origin) / BUCKET_UM).astype(numpy.int64)
    keys = cells[:, 0] * (int(cells[:, 1].max()) + 1) + cells[:, 1]
    order = numpy.argsort(keys, kind="stable")
    starts = numpy.flatnonzero(numpy.diff(keys[order])) + 1
    distance = numpy.empty(len(points))
    index = numpy.empty(len(points), dtype=numpy.int64)
    diagonal = BUCKET_UM * math.sqrt(2.0)
    for group in numpy.split(order, starts):
        centre = origin + (cells[group[0]] + 0.5) * BUCKET_UM
        reach = numpy.hypot(*(targets - centre).T)
        candidates = numpy.flatnonzero(reach <= reach.min() + diagonal + 1e-9)
        offsets = points[group][:, None, :] - targets[candidates][None, :, :]
        span = numpy.hypot(offsets[..., 0], offsets[..., 1])
        best = numpy.argmin(span, axis=1)
        distance[group] = span[numpy.arange(len(group)), best]
        index[group] = candidates[best]
    return distance, index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--limit-um", type=float, default=LIMIT_UM,
                        help="largest distance from a logic cell to a spare of each function (um)")
    parser.add_argument("--drop", action="append", default=[], metavar="PATTERN",
                        help="leave out the spares whose instance names match (fnmatch, repeatable)")
    args = parser.parse_args()

    try:
        layout = Layout(args.layout, Lef(args.lef), args.drop)
        if not layout.logic_centres:
            raise CheckError("DEF %s: no placed logic cells" % args.layout)
    except CheckError as error:
        print("spare distance: FAIL (could not run: %s)" % error)
        return 1

    # Layout summary
    x0, y0, x1, y1 = layout.die_um
    spares = sum(len(names) for names, _ in layout.spares.values())
    print("%s: die %.2f x %.2f um, %d logic cells, %d spares" % (args.layout, x1 - x0, y1 - y0,
                                                                  len(layout.logic_names), spares))
    print("left out: %d macros, %d tap, fill, decap and tie cells, %d unplaced components"
          % (layout.macros, layout.physical, layout.unplaced))
    for pattern, count in layout.dropped.items():
        print("left out: %d spares matching --drop %s" % (count, pattern))

    # Worst distance by function
    print("worst Euclidean distance between centres, limit %.1f um" % args.limit_um)
    print("%-6s %6s %9s  %-40s %-18s %s" % ("spare", "count", "worst um", "logic cell", "at (um)", "nearest spare"))
    points = numpy.array(layout.logic_centres)
    origin = numpy.array([x0, y0])
    missing = []
    over = []
    for function, _ in FUNCTIONS:
        names, centres = layout.spares[function]
        if not names:
            missing.append(function)
            print("%-6s %6d %9s" % (function, 0, "-"))
            continue
        distance, index = nearest(points, numpy.array(centres), origin)
        worst = int(numpy.argmax(distance))
        if distance[worst] > args.limit_um:
            over.append("%s %.1f um" % (function, distance[worst]))
        print("%-6s %6d %9.2f  %-40s %-18s %s"
              % (function, len(names), distance[worst], layout.logic_names[worst],
                 "(%.2f, %.2f)" % tuple(points[worst]), names[index[worst]]))

    reasons = []
    if missing:
        reasons.append("no spare of function %s" % ", ".join(missing))
    if over:
        reasons.append("over %.1f um: %s" % (args.limit_um, ", ".join(over)))
    print("spare distance: %s" % ("FAIL (%s)" % "; ".join(reasons) if reasons else "PASS"))
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
