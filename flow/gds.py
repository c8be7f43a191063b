#!/usr/bin/env python3
"""Streams the final mdc DEF to GDS with the kit's cell layouts."""

import argparse
import glob
import os
import sys

import klayout.db as kdb

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def lef_macros(path):
    """{macro name: LEF class} of one LEF file."""
    macros, name = {}, None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = ""
            elif name and len(words) >= 2 and words[0] == "CLASS":
                macros[name] = words[1]
                name = None
    return macros


def default_lefs(platform, def_file):
    """Technology LEF, the three cell LEFs, and the LEF of every other master that the DEF places."""
    lef_dir = os.path.join(platform, "lef")
    files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")]
    known = set()
    for path in files[1:]:
        known.update(lef_macros(path))
    masters = set()
    with open(def_file) as design:
        in_components = False
        for line in design:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    for master in sorted(masters - known):
        path = os.path.join(lef_dir, master + ".lef")
        if not os.path.exists(path):
            raise SystemExit("gds: no LEF for %s in %s" % (master, lef_dir))
        files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="mdc")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--lef", default=os.environ.get("LEF_FILES", ""),
                        help="technology LEF first, then cells and macros (default: from the platform and the DEF)")
    parser.add_argument("--gds", default="",
                        help="cell layouts (default: every GDS file of the platform)")
    args = parser.parse_args()

    technology_file = os.path.join(args.platform, "KLayout", "asap7.lyt")
    for path in (args.def_file, technology_file):
        if not os.path.exists(path):
            raise SystemExit("gds: missing %s" % path)
    lefs = [os.path.abspath(path) for path in args.lef.split()] or default_lefs(args.platform, args.def_file)
    gds_files = args.gds.split() or sorted(glob.glob(os.path.join(args.platform, "gds", "*.gds")))
    for path in lefs + gds_files:
        if not os.path.exists(path):
            raise SystemExit("gds: missing %s" % path)

    # DEF with the platform's layer map
    # The technology's LEF paths count from the DEF's folder, so every LEF is
    # given here by its full path, or the wires lose their vias.
    technology = kdb.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        raise SystemExit("gds: the DEF has no cell %s" % args.top)
    top = layout.cell(args.top)

    # Cells from their layouts
    # Every master is emptied of its LEF abstract and then filled from the
    # GDS files, which merge into cells of the same name.
    masters = {}
    for path in lefs[1:]:
        masters.update(lef_macros(path))
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for name in placed & masters.keys():
        layout.cell(name).clear()
    for path in gds_files:
        layout.read(path)

    # Only the top's tree goes out.
    out = kdb.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(args.top)
    out_top.copy_tree(top)

    # The kit ships no layout for the SRAM macros, which stay empty cells and
    # are taken as their LEF pins. Any other empty master is an error.
    black_boxes, missing = [], []
    for cell in out.each_cell():
        if cell.cell_index() == out_top.cell_index() or not cell.is_empty():
            continue
        if masters.get(cell.name) == "BLOCK":
            black_boxes.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        raise SystemExit("gds: no layout for %s" % ", ".join(sorted(missing)))

    # Port shapes also on the drawn datatype, where the DRC deck reads metal
    pins = 0
    for index in out.layer_indexes():
        info = out.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = out.layer(info.layer, DRAWN_DATATYPE)
        for shape in out_top.shapes(index).each():
            if not shape.is_text():
                out_top.shapes(drawn).insert(shape)
                pins += 1

    out_top_cells = [cell.name for cell in out.top_cells()]
    if out_top_cells != [args.top]:
        raise SystemExit("gds: top cells %s" % ", ".join(out_top_cells))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    out.write(args.out)

    instances = sum(1 for _ in out_top.each_inst())
    print("gds: %s, %d instances, %d cells, %d pin shapes copied to datatype %d" %
          (args.out, instances, out.cells() - 1, pins, DRAWN_DATATYPE))
    if black_boxes:
        print("gds: no layout in the kit for %s, kept as empty cells" % ", ".join(sorted(black_boxes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
