import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

from floorplan_picture import (BACKGROUND, FILL_PREFIXES, LARGE_MACRO, MACRO_FRAME, MARKED_CELLS, NAME_PROPERTY,
                               channels, render)
from hold_nets import DefFile, Geometry, WiringError, read_lef, read_net_list, record_name

# COLOURS
CELL_FILL = 0xf3f1ec
FILL_CELL_FILL = 0xfcfbf9
CELL_FRAME = 0xcdcdcd
OTHER_WIRES = 0x7d90a8
OTHER_ALPHA = 0.15
UNUSED_SPARES = 0xaedfc0
DARK = 0x202020
LAYER_COLOURS = {"M1": 0x606060, "M2": 0x1f5fd0, "M3": 0xd0301c, "M4": 0xe08a00,
                 "M5": 0x8c1cb8, "M6": 0x00999e, "M7": 0x7a4a14}

# SIZES
# Line widths are in thirds of a pixel, because render() draws at threefold
# oversampling with resolution 1.
THIRDS = 3
MARGIN_UM = 5.0
ZOOM_MARGIN_UM = 1.0
ZOOM_ASPECT = 2.4                    # width over height of the cluster view
GAP = 12                             # pixels between the panels
TEXT_PIXELS = 15                     # capital height of every label
MACRO_PREFIXES = ("fakeram",)

# KLayout's stroke font, std_font, has capitals 700 units high on a 600 unit
# advance at unit magnification, and no lower case.
GLYPH_HEIGHT = 700
GLYPH_ADVANCE = 600


def plain(name):
    return name.replace("\\", "")


def read_binding(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or len(lines[0]) != 2 or lines[0][0] != "cluster":
        sys.exit(f"{path}: the first line must be 'cluster NAME'")
    roles = []
    for words in lines[1:]:
        if len(words) != 2:
            sys.exit(f"{path}: expected 'role instance', got '{' '.join(words)}'")
        roles.append((words[0], words[1]))
    instances = [instance for _, instance in roles]
    if not roles or len(set(instances)) != len(instances):
        sys.exit(f"{path}: no bound cells, or a cell bound twice")
    return lines[0][1], roles


def read_layout(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_routing = True
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.instance_property_name = NAME_PROPERTY
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{def_file} gives {len(tops)} top cells")
    return layout, tops[0]


def text(string, height, x, y):
    glyphs = db.TextGenerator.default_generator().text(string, 0.001, 1)
    return glyphs.transformed(db.ICplxTrans(height / GLYPH_HEIGHT, 0, False, x, y))


def text_width(string, height):
    return round(len(string) * GLYPH_ADVANCE * height / GLYPH_HEIGHT)


def tag(string, x, y, size):
    """A label on a framed white patch, its lower left corner at x, y."""
    pad = size // 3
    patch = db.Region(db.Box(x, y, x + text_width(string, size) + 2 * pad, y + size + 2 * pad))
    return [(patch, BACKGROUND, 1.0, 1, True), (patch, DARK, 1.0, 1, False),
            (text(string, size, x + pad, y + pad), DARK, 1.0, 1, True)]


def scale_bar(window, scale, dbu):
    """A bar of a round length near an eighth of the window width, in its lower right corner."""
    length_um = 0.1
    for candidate in (0.1, 0.2, 0.5, 1, 2, 5, 10, 20, 50, 100):
        if candidate / dbu <= window.width() / 8:
            length_um = candidate
    length = round(length_um / dbu)
    size = round(TEXT_PIXELS * scale)
    pad = size // 3
    right = window.right - size
    bottom = window.bottom + size
    string = f"{length_um:g} UM"
    width = max(length, text_width(string, size)) + 2 * pad
    patch = db.Region(db.Box(right - width, bottom, right, bottom + 2 * size + 3 * pad))
    bar = db.Region(db.Box(right - pad - length, bottom + pad, right - pad, bottom + pad + round(3 * scale)))
    label = text(string, size, right - pad - text_width(string, size), bottom + 2 * pad + size)
    return [(patch, BACKGROUND, 1.0, 1, True), (patch, DARK, 1.0, 1, False),
            (bar, DARK, 1.0, 1, True), (label, DARK, 1.0, 1, True)]


def paint(groups, dbu, target, width, height):
    """Draws each group alone in black and blends its colour over the image by coverage.

    A group is (region, colour, alpha, line width, filled), drawn in order."""
    picture = db.Layout()
    picture.dbu = dbu
    cell = picture.create_cell("PICTURE")
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for number, (region, _, _, line_width, filled) in enumerate(groups, start=1):
        cell.shapes(picture.layer(number, 0)).insert(region)
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.name = str(number)
        properties.frame_color = 0x000000
        properties.fill_color = 0x000000
        properties.dither_pattern = 0 if filled else 1
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    image = numpy.empty((height, width, 3), dtype=numpy.float32)
    image[...] = channels(BACKGROUND)
    for number, (region, colour, alpha, _, _) in enumerate(groups, start=1):
        if region.is_empty():
            continue
        coverage = 1.0 - render(view, {str(number)}, width, height, target)[..., :1] / 255.0
        image = image * (1.0 - alpha * coverage) + channels(colour) * alpha * coverage
    return image


def layout_groups(window, scale, cells, others, wires, vias, wire_width, marker_pixels):
    """Cells, other wiring and the change inside one window. scale is database units per pixel."""
    area = db.Region(window)
    fill, logic, macros, unused, bound = (region & area for region in cells)
    half = round(marker_pixels * scale / 2)
    markers = {layer: db.Region([db.Box(point, point).enlarged(half, half) for point in points]) & area
               for layer, points in vias.items()}
    groups = [(fill, FILL_CELL_FILL, 1.0, 1, True),
              (logic, CELL_FILL, 1.0, 1, True),
              (fill + logic, CELL_FRAME, 1.0, 1, False),
              (macros, LARGE_MACRO, 1.0, 1, True),
              (macros, MACRO_FRAME, 1.0, 2 * THIRDS, False),
              (others & area, OTHER_WIRES, OTHER_ALPHA, 1, True),
              (unused, UNUSED_SPARES, 1.0, 1, True),
              (bound, MARKED_CELLS, 1.0, 1, True),
              (unused + bound, DARK, 1.0, THIRDS, False)]
    for layer, colour in LAYER_COLOURS.items():
        groups.append((wires[layer] & area, colour, 1.0, wire_width, True))
    for layer, colour in LAYER_COLOURS.items():
        groups.append((markers[layer], colour, 1.0, 1, True))
    groups.append((sum(markers.values(), db.Region()), DARK, 1.0, THIRDS, False))
    return groups


def legend_groups(width, layers, roles):
    """Colour key and the numbered roles, in a layout where one unit is one pixel."""
    unit = 1000
    size = TEXT_PIXELS * unit
    row = 2 * size
    swatch = round(1.4 * size)
    entries = [(f"{layer} WIRE, VIA", LAYER_COLOURS[layer], True) for layer in layers]
    entries += [("BOUND CELL", MARKED_CELLS, False), ("UNUSED SPARE", UNUSED_SPARES, False),
                ("OTHER CELL", CELL_FILL, False), ("OTHER WIRING", OTHER_WIRES, False)]
    entries += [(f"{number} {role.upper()}", None, False) for number, role in enumerate(roles, start=1)]
    column = max(swatch + size // 2 + text_width(label, size) for label, _, _ in entries) + 2 * size
    columns = max(1, (width * unit - size) // column)
    rows = -(-len(entries) // columns)
    height = rows * row + size
    labels = db.Region()
    swatches = []
    for index, (label, colour, is_wire) in enumerate(entries):
        x = size + (index % columns) * column
        y = height - (index // columns + 1) * row
        if colour is not None:
            box = db.Box(x, y, x + swatch, y + size)
            if is_wire:
                box = db.Box(x, y + size // 3, x + swatch, y + 2 * size // 3)
            alpha = OTHER_ALPHA * 4 if colour == OTHER_WIRES else 1.0
            swatches.append((db.Region(box), colour, alpha, 1, True))
            swatches.append((db.Region(box), DARK, 1.0, 1, False))
            labels += text(label, size, x + swatch + size // 2, y)
        else:
            labels += text(label, size, x, y)
    return swatches + [(labels, DARK, 1.0, 1, True)], height // unit


def main():
    parser = argparse.ArgumentParser(description="Draw the spare cells and nets that a metal-only change touches.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--binding", required=True, help="'cluster NAME', then 'role instance' lines")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    missing = [path for path in [args.def_file, args.nets, args.binding] + args.lef if not os.path.isfile(path)]
    if missing:
        sys.exit(f"missing input: {' '.join(missing)}")
    cluster, roles = read_binding(args.binding)
    nets = read_net_list(args.nets)

    # CHANGED NETS
    # KLayout tags wires with their net but not vias, so the changed nets are
    # read from the DEF records with the parser that the wiring compare uses.
    def_file = DefFile(args.def_file)
    components = {plain(record_name(record)) for _, _, record in def_file.records("COMPONENTS")}
    absent = [instance for _, instance in roles if plain(instance) not in components]
    if absent:
        sys.exit(f"bound cells missing from {args.def_file}: {' '.join(absent)}")
    records = {}
    for _, _, record in def_file.records("NETS"):
        name = record_name(record)
        if name in nets:
            records[name] = record
    absent = sorted(nets - set(records))
    if absent:
        sys.exit(f"changed nets missing from {args.def_file}: {' '.join(absent)}")

    wires = {layer: db.Region() for layer in LAYER_COLOURS}
    vias = {layer: [] for layer in LAYER_COLOURS}
    drawn = set()
    try:
        geometry = Geometry(read_lef(args.lef, def_file.units), def_file)
        for name, record in records.items():
            for item in geometry.net_items(record, False):
                if item[0] == "VIA":
                    _, via, x, y = item
                    _, layer = geometry.tech.via_layers(via, geometry.vias)
                    if layer in vias:
                        vias[layer].append(db.Point(x, y))
                else:
                    layer, x1, y1, x2, y2 = item
                    if layer in wires:
                        wires[layer].insert(db.Box(x1, y1, x2, y2))
                if layer not in LAYER_COLOURS:
                    sys.exit(f"net {name} has wiring on {layer}, which is not drawn")
                drawn.add(name)
    except WiringError as error:
        sys.exit(f"{args.def_file}: {error}")

    # CELLS AND OTHER WIRING
    layout, top = read_layout(args.def_file, args.lef)
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    if outline is None:
        sys.exit(f"{args.def_file} gives no cell outlines")
    numbers = {plain(instance): number for number, (_, instance) in enumerate(roles, start=1)}
    placed = {}
    for instance in top.each_inst():
        name = str(instance.property(NAME_PROPERTY) or "")
        if name in numbers:
            placed[name] = instance.bbox(outline)
    if len(placed) != len(numbers):
        sys.exit(f"KLayout places {len(placed)} of the {len(numbers)} bound cells")

    # WINDOWS
    cluster_box = db.Box()
    for box in placed.values():
        cluster_box += box
    change = db.Box(cluster_box)
    for region in wires.values():
        change += region.bbox()
    for points in vias.values():
        for point in points:
            change += point
    margin = round(MARGIN_UM / layout.dbu)
    die = top.bbox()
    window = change.enlarged(margin, margin) & die

    # The cluster view is widened or heightened to a fixed aspect, so a
    # tall cluster cannot make the picture run long.
    margin = round(ZOOM_MARGIN_UM / layout.dbu)
    zoom = cluster_box.enlarged(margin, margin)
    zoom_width = max(zoom.width(), round(zoom.height() * ZOOM_ASPECT))
    zoom_height = max(zoom.height(), round(zoom.width() / ZOOM_ASPECT))
    zoom = db.Box(zoom.center().x - zoom_width // 2, zoom.center().y - zoom_height // 2,
                  zoom.center().x + zoom_width // 2, zoom.center().y + zoom_height // 2)

    # SORT THE INSTANCES
    spare_prefix = f"spare_{cluster}_"
    fill, logic, macros, unused, bound = (db.Region() for _ in range(5))
    for instance in top.each_overlapping_inst(window + zoom):
        box = instance.bbox(outline)
        if box.empty():
            continue
        master = instance.cell.name
        name = str(instance.property(NAME_PROPERTY) or "")
        if name in numbers:
            bound.insert(box)
        elif name.startswith(spare_prefix):
            unused.insert(box)
        elif master.startswith(MACRO_PREFIXES):
            macros.insert(box)
        elif master.startswith(FILL_PREFIXES):
            fill.insert(box)
        else:
            logic.insert(box)
    cells = (fill, logic, macros, unused, bound)

    others = db.Region()
    for name in LAYER_COLOURS:
        index = layout.find_layer(db.LayerInfo(name))
        if index is not None:
            others += db.Region(top.shapes(index)) & db.Region(window + zoom)

    # CHANGE PANEL
    width = args.width
    height = max(1, round(width * window.height() / window.width()))
    scale = window.width() / width
    groups = layout_groups(window, scale, cells, others, wires, vias, 3 * THIRDS, 7)
    frame = db.Region(zoom & window) - db.Region((zoom & window).enlarged(round(-2 * scale), round(-2 * scale)))
    groups.append((frame, DARK, 1.0, 1, True))
    size = round(TEXT_PIXELS * scale)
    y = zoom.top + round(3 * scale)
    if y + 2 * size > window.top:
        y = zoom.bottom - round(3 * scale) - 2 * size
    groups += tag(f"CLUSTER {cluster.upper()}", zoom.left, y, size)
    groups += scale_bar(window, scale, layout.dbu)
    panels = [paint(groups, layout.dbu, window.to_dtype(layout.dbu), width, height)]

    # CLUSTER PANEL
    # Wires keep their drawn width here, and each bound cell carries its
    # number from the binding on a white patch.
    zoom_pixels = max(1, round(width / ZOOM_ASPECT))
    scale = zoom.width() / width
    groups = layout_groups(zoom, scale, cells, others, wires, vias, THIRDS, 11)
    patches = db.Region()
    labels = db.Region()
    size = round(TEXT_PIXELS * scale)
    for name, box in placed.items():
        string = str(numbers[name])
        x = box.center().x - text_width(string, size) // 2
        y = box.center().y - size // 2
        patches.insert(db.Box(x, y, x + text_width(string, size), y + size).enlarged(size // 3, size // 3))
        labels += text(string, size, x, y)
    groups += [(patches, BACKGROUND, 1.0, 1, True), (patches, DARK, 1.0, 1, False), (labels, DARK, 1.0, 1, True)]
    groups += tag(f"CLUSTER {cluster.upper()}", zoom.left + size, zoom.top - 2 * size, size)
    groups += scale_bar(zoom, scale, layout.dbu)
    panels.append(paint(groups, layout.dbu, zoom.to_dtype(layout.dbu), width, zoom_pixels))

    # LEGEND
    layers = [layer for layer in LAYER_COLOURS if not wires[layer].is_empty() or vias[layer]]
    groups, legend_height = legend_groups(width, layers, [role for role, _ in roles])
    panels.append(paint(groups, 0.001, db.DBox(0, 0, width, legend_height), width, legend_height))

    # WRITE
    gap = numpy.empty((GAP, width, 3), dtype=numpy.float32)
    gap[...] = channels(BACKGROUND)
    image = numpy.concatenate([panels[0], gap, panels[1], gap, panels[2]])
    values = numpy.clip(image + 0.5, 0, 255).astype(numpy.uint32)
    argb = (0xff << 24) | (values[..., 0] << 16) | (values[..., 1] << 8) | values[..., 2]
    header = numpy.array([width, image.shape[0]], dtype=numpy.uint32).tobytes()
    lay.PixelBuffer.from_bytes(header + argb.astype(numpy.uint32).tobytes()).write_png(args.out)

    unwired = sorted(nets - drawn)
    if unwired:
        print(f"changed nets without wiring: {' '.join(unwired)}")
    box = window.to_dtype(layout.dbu)
    print(f"PICTURE {args.out}: window {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
          f"{len(placed)} bound cells, {len(drawn)} changed nets drawn")


if __name__ == "__main__":
    main()
