#!/usr/bin/env python3
"""Draws a placed or routed mdc DEF as a PNG, cells coloured by unit."""

import argparse
import fnmatch
import os
import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import LEF_FILES, Def, Lef  # noqa: E402

UNIT_COLOURS = [
    ("u_fe", 0x4e79a7),
    ("u_l1", 0xf28e2b),
    ("u_l2", 0x76b7b2),
    ("u_codec", 0xe15759),
    ("u_trk", 0x59a14f),
    ("u_east", 0xedc948),
    ("u_reg", 0xb07aa1),
    ("u_scrub", 0xff9da7),
    ("u_clk", 0x000000),
]
OTHER_COLOUR = 0xb0b0b0
MACRO_COLOUR = 0x2f3e56
PIN_COLOUR = 0xd62728
MESH_COLOUR = 0x8c564b


def add_text(png_file, key, text):
    """Puts a tEXt chunk right after the PNG header."""
    with open(png_file, "rb") as image:
        data = image.read()
    body = key.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 4 + 4 + 13 + 4
    with open(png_file, "wb") as image:
        image.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--highlight", nargs="*", default=[],
                        help="instance name patterns drawn in black on top, such as the cells of an ECO")
    parser.add_argument("--zoom", help="x0,y0,x1,y1 in um: draw this window only")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()

    lef = Lef([os.path.join(args.lef_dir, name) for name in LEF_FILES])
    design = Def(args.def_file)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mdc")
    layers = {}

    def layer(name, number):
        if name not in layers:
            layers[name] = layout.layer(kdb.LayerInfo(number, 0, name))
        return layers[name]

    def box(x0, y0, x1, y1):
        return kdb.DBox(x0, y0, x1, y1)

    top.shapes(layer("die", 1)).insert(box(*design.die))
    for x, y, length in design.rows:
        top.shapes(layer("rows", 2)).insert(box(x, y, x + length, y + 0.27))

    for name, (master, _, location, _) in design.components.items():
        if location is None:
            continue
        shape = box(*design.box(name, lef))
        if lef.is_macro(master):
            top.shapes(layer("macros", 3)).insert(shape)
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.highlight):
            top.shapes(layer("highlight", 6)).insert(shape)
            continue
        unit = next((u for u, _ in UNIT_COLOURS if name.startswith(u + ".") or name.startswith(u + "/")), "other")
        top.shapes(layer(unit, 10 + [u for u, _ in UNIT_COLOURS].index(unit) if unit != "other" else 9)).insert(shape)

    for name, (net, pin_layers, location) in design.pins.items():
        if location is None or name in ("VDD", "VSS"):
            continue
        x, y = location
        top.shapes(layer("pins", 4)).insert(box(x - 0.6, y - 0.6, x + 0.6, y + 0.6))

    for net, strap_layer, width, x0, y0, x1, y1 in design.special_shapes:
        if strap_layer not in ("M8", "M9"):
            continue
        half = width / 2
        top.shapes(layer("mesh", 5)).insert(box(min(x0, x1) - half, min(y0, y1) - half,
                                               max(x0, x1) + half, max(y0, y1) + half))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = {"die": (0x000000, 1), "rows": (0xf2f2f2, 0), "macros": (MACRO_COLOUR, 0),
              "pins": (PIN_COLOUR, 0), "mesh": (MESH_COLOUR, 1), "other": (OTHER_COLOUR, 0),
              "highlight": (0x000000, 0)}
    styles.update({unit: (colour, 0) for unit, colour in UNIT_COLOURS})
    order = ["rows", "other"] + [u for u, _ in UNIT_COLOURS] + ["macros", "mesh", "pins", "highlight", "die"]
    for name in order:
        if name not in layers:
            continue
        colour, dither = styles[name]
        node = klay.LayerPropertiesNode()
        info = layout.get_info(layers[name])
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        node.transparent = name == "mesh"
        view.insert_layer(view.end_layers(), node)
    window = [float(value) for value in args.zoom.split(",")] if args.zoom else list(design.die)
    view.zoom_box(box(*window).enlarged(2.0, 2.0))
    height = int(args.width * (window[3] - window[1] + 4) / (window[2] - window[0] + 4))
    view.save_image(args.png_file, args.width, height)
    add_text(args.png_file, "Comment", "generated by checks/layout_picture.py from %s" % os.path.basename(args.def_file))
    print("layout picture: %s (%d x %d)" % (args.png_file, args.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
