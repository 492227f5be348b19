import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

# COLOURS
BACKGROUND = 0xffffff
DIE_FRAME = 0x404040
FILL_CELLS = 0xdedacd  # fillers, decaps and taps
LOGIC_CELLS = 0xb8b09e
LARGE_MACRO = 0x2f5d8a
SMALL_MACRO = 0xc0622b
MACRO_FRAME = 0x101820
ROUTE_COLOURS = [0xd0301c, 0x16864a, 0x8c1cb8]
ROUTE_ALPHA = 0.5
MARKED_CELLS = 0x00a651
MARK_MARGIN_UM = 1.5

FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
NAME_PROPERTY = 1


def read_def(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_net_names = False
    config.instance_property_name = NAME_PROPERTY
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{def_file} gives {len(tops)} top cells")
    return layout, tops[0]


def render(view, visible, width, height, target):
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        properties.visible = properties.name in visible
        view.set_layer_properties(layers, properties)
        layers.next()
    # Resolution 1 at threefold oversampling draws every line a third of a
    # pixel wide, so dense wires come out as a tint rather than a solid fill.
    pixels = view.get_pixels_with_options(width, height, 1, 3, 1, target)
    data = numpy.frombuffer(pixels.to_bytes()[8:], dtype=numpy.uint32).reshape(height, width)
    return numpy.stack([(data >> shift) & 0xff for shift in (16, 8, 0)], axis=-1).astype(numpy.float32)


def channels(colour):
    return numpy.array([(colour >> shift) & 0xff for shift in (16, 8, 0)], dtype=numpy.float32)


def main():
    parser = argparse.ArgumentParser(description="Draw the macros, cell area and upper routes of a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--macros", nargs="+", default=["fakeram_256x128", "fakeram_32x46"],
                        help="macro masters, the large one first")
    parser.add_argument("--routes", nargs="+", default=["M5", "M6", "M7"], help="routing layers to draw")
    parser.add_argument("--mark", nargs="+", default=[], metavar="PREFIX",
                        help="instances whose names start so are drawn on top, enlarged, in green")
    parser.add_argument("--mark-pattern", default="", metavar="REGEX",
                        help="instances whose names, without escapes, match this are marked too")
    args = parser.parse_args()
    pattern = re.compile(args.mark_pattern) if args.mark_pattern else None

    missing = [path for path in [args.def_file] + args.lef if not os.path.isfile(path)]
    if missing:
        sys.exit(f"missing input: {' '.join(missing)}")

    layout, top = read_def(args.def_file, args.lef)
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    if outline is None:
        sys.exit(f"{args.def_file} gives no cell outlines")

    # SORT THE INSTANCES
    macros = [db.Region() for _ in args.macros]
    logic = db.Region()
    fill = db.Region()
    marked = db.Region()
    margin = round(MARK_MARGIN_UM / layout.dbu)
    for instance in top.each_inst():
        box = instance.bbox(outline)
        if box.empty():
            continue
        name = instance.cell.name
        instance_name = str(instance.property(NAME_PROPERTY) or "")
        plain_name = instance_name.replace("\\", "")
        if (args.mark and instance_name.startswith(tuple(args.mark))) or (pattern and pattern.search(plain_name)):
            marked.insert(box.enlarged(margin, margin))
        if name in args.macros:
            macros[args.macros.index(name)].insert(box)
        elif name.startswith(FILL_PREFIXES):
            fill.insert(box)
        else:
            logic.insert(box)

    # ROUTES
    # Wires are taken from the top cell alone, so vias are left out. Straps
    # and rails are special routing, which is not read.
    routes = []
    for name in args.routes:
        index = layout.find_layer(db.LayerInfo(name))
        routes.append(db.Region(top.shapes(index)) if index is not None else db.Region())

    counts = {"macros": sum(region.count() for region in macros), "cells": logic.count(),
              "routes": sum(region.count() for region in routes)}
    if args.mark or pattern:
        counts["marked"] = marked.count()
    empty = [group for group, count in counts.items() if count == 0]
    if empty:
        sys.exit(f"{args.def_file} has nothing to draw for: {' '.join(empty)}")

    # PICTURE LAYOUT
    # One layer per group in a flat layout, later layers drawn on top.
    die = top.bbox()
    base = [("die", db.Region(die), DIE_FRAME, None, 1),
            ("fill cells", fill.merged(), FILL_CELLS, FILL_CELLS, 1),
            ("logic cells", logic.merged(), LOGIC_CELLS, LOGIC_CELLS, 1),
            ("large macros", macros[0], MACRO_FRAME, LARGE_MACRO, 1)]
    for region in macros[1:]:
        base.append(("small macros", region, MACRO_FRAME, SMALL_MACRO, 1))
    base.append(("macro frames", sum(macros, db.Region()), MACRO_FRAME, None, 5))
    wires = [(name, region, 0x000000, None, 1) for name, region in zip(args.routes, routes)]
    marks = [("marked cells", marked.merged(), 0x000000, 0x000000, 1)] if args.mark or pattern else []

    picture = db.Layout()
    picture.dbu = layout.dbu
    cell = picture.create_cell(top.name)
    for number, (name, region, _, _, _) in enumerate(base + wires + marks, start=1):
        cell.shapes(picture.layer(number, 0, name)).insert(region)

    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for number, (name, _, frame, fill_colour, width) in enumerate(base + wires + marks, start=1):
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.name = name
        properties.frame_color = frame
        properties.fill_color = frame if fill_colour is None else fill_colour
        properties.dither_pattern = 1 if fill_colour is None else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # DRAW
    # The routes would hide the cells if drawn opaque. Each routing layer is
    # drawn alone in black, and its grey level is used as the coverage for
    # blending the layer colour over the cells and macros.
    target = die.to_dtype(layout.dbu)
    height = max(1, round(args.width * target.height() / target.width()))
    image = render(view, {group[0] for group in base}, args.width, height, target)
    for (name, _, _, _, _), colour in zip(wires, ROUTE_COLOURS * len(wires)):
        coverage = 1.0 - render(view, {name}, args.width, height, target)[..., :1] / 255.0
        alpha = ROUTE_ALPHA * coverage
        image = image * (1.0 - alpha) + channels(colour) * alpha
    # Marked cells go on top of the routes, opaque.
    if marks:
        coverage = 1.0 - render(view, {"marked cells"}, args.width, height, target)[..., :1] / 255.0
        image = image * (1.0 - coverage) + channels(MARKED_CELLS) * coverage

    # WRITE
    values = numpy.clip(image + 0.5, 0, 255).astype(numpy.uint32)
    argb = (0xff << 24) | (values[..., 0] << 16) | (values[..., 1] << 8) | values[..., 2]
    header = numpy.array([args.width, height], dtype=numpy.uint32).tobytes()
    lay.PixelBuffer.from_bytes(header + argb.astype(numpy.uint32).tobytes()).write_png(args.out)
    marked_text = f", {marked.count()} marked cells" if args.mark or pattern else ""
    print(f"PICTURE {args.out}: {args.width} x {height} px{marked_text}")


if __name__ == "__main__":
    main()
