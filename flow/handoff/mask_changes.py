#!/usr/bin/env python3
"""Mask layers that differ between two GDS files of one block, by a KLayout XOR per layer."""

import argparse
import os
import re
import sys

import klayout.db as kdb


def layer_names(path):
    """{(layer, datatype): name} from a KLayout layer properties file."""
    names = {}
    if not path:
        return names
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("mask_changes: %s" % error)
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@\d+</source>", text):
        layer, datatype = (int(value) for value in source.split("/"))
        names[(layer, datatype)] = " ".join(name.split("/")[-1].split()[1:]) or name.strip()
    return names


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit("mask_changes: cannot read %s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("mask_changes: %s has %d top cells, one expected" % (path, len(tops)))
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the revision that the change starts from")
    parser.add_argument("after", help="GDS of the changed revision")
    parser.add_argument("--layers", help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--out", required=True, help="table of every layer, written as TSV")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.layers)
    before, before_top = read(args.before)
    after, after_top = read(args.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit("mask_changes: database units differ (%g and %g)" % (before.dbu, after.dbu))

    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    rows = []
    for layer, datatype in keys:
        # The XOR runs flat in tiles of 50 um, side by side; a polygon that
        # crosses a tile edge counts once in each tile.
        processor = kdb.TilingProcessor()
        processor.threads = args.threads
        processor.tile_size(50, 50)
        for name, layout, top in (("before", before, before_top), ("after", after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                index = layout.layer(layer, datatype)
            processor.input(name, layout, top.cell_index(), index)
        difference = kdb.Region()
        processor.output("difference", difference)
        processor.queue("_output(difference, before ^ after)")
        processor.execute("XOR of %d/%d" % (layer, datatype))
        count = difference.count()
        area = difference.area() * before.dbu * before.dbu
        rows.append((layer, datatype, names.get((layer, datatype), ""), count, area))
        print("%3d/%-3d %-18s %s" % (layer, datatype, names.get((layer, datatype), ""),
                                     "changed: %d polygons, %.4f um2" % (count, area) if count else "same"))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("# Layers of %s against %s, by flow/handoff/mask_changes.py\n"
                     % (os.path.basename(args.after), os.path.basename(args.before)))
        handle.write("layer\tdatatype\tname\tchanged\txor_polygons\txor_area_um2\n")
        for layer, datatype, name, count, area in rows:
            handle.write("%d\t%d\t%s\t%s\t%d\t%.4f\n" % (layer, datatype, name, "yes" if count else "no", count, area))
    changed = sorted({names.get((layer, datatype), "%d/%d" % (layer, datatype)).split()[0]
                      for layer, datatype, _, count, _ in rows if count})
    print("layers that change: %s" % (", ".join(changed) if changed else "none"))


if __name__ == "__main__":
    main()
