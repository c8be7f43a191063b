#!/usr/bin/env python3
"""Write the signal pins of a layout's DEF as a pin table for the floorplan."""

import argparse
import re
import sys

PIN = re.compile(r"^- (\S+) \+ NET \S+ .*?\+ USE SIGNAL.*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                 r"\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;", re.S)


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not units or not section:
        sys.exit("pin_table: %s has no distance units or no PINS section" % path)
    dbu = int(units.group(1))
    rows = []
    for entry in re.split(r"\n\s*(?=- )", section.group(2).strip()):
        if "+ USE SIGNAL" not in entry:
            continue
        match = PIN.match(" ".join(entry.split()))
        if not match:
            sys.exit("pin_table: cannot read the pin entry: %s" % entry[:120])
        name, layer, x0, y0, x1, y1, status, x, y = match.groups()
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        rows.append((name, layer, (x + (x0 + x1) / 2) / dbu, (y + (y0 + y1) / 2) / dbu,
                     (x1 - x0) / dbu, (y1 - y0) / dbu, status))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="the released layout's DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", help="how the table's header names its layout")
    args = parser.parse_args()

    rows = read_pins(args.def_file)
    with open(args.out, "w") as handle:
        handle.write("# Signal pins of %s, written by flow/pin_table.py\n" % (args.source or args.def_file))
        handle.write("# port, layer, centre x and y, width and height (um), placement status\n")
        for name, layer, x, y, width, height, status in rows:
            handle.write("%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%s\n" % (name, layer, x, y, width, height, status))
    print("pin_table: %d pins of %s" % (len(rows), args.def_file))


if __name__ == "__main__":
    main()
