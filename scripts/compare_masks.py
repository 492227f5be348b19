import argparse
import collections
import csv
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# LAYER CLASSES
# V0 is a via but is drawn by the cells alone, so it belongs to the base.
# M1 is drawn inside the cells too, yet its mask is a metal mask.
METAL_LAYERS = {f"M{number}" for number in range(1, 10)} | {f"V{number}" for number in range(1, 10)}
# A metal-only change routes its signals on M2 to M7. M1 is the cells' own
# metal, and V7 to M9 the supply grid's, so a change there fails as well.
HELD_METAL_LAYERS = {"M1", "V7", "M8", "V8", "M9", "V9"}
BASE_LAYERS = {
    "well", "p_sub", "fin", "gate", "dummy", "gcut", "active", "nselect", "pselect",
    "sdt", "lvt", "slvt", "sramvt", "sramdrc", "lig", "lisd", "v0",
    "boundary", "text", "die area", "diearea",
}
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


def read_layer_names(lyp_path, lyt_path):
    names = {}
    for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", properties.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
        if source and label:
            names.setdefault((int(source[1]), int(source[2])), label)

    # The properties file leaves a few layers unnamed (the DEF die area on
    # 235/0), and the technology file's LEF/DEF map names them.
    if lyt_path:
        layer_map = ElementTree.parse(lyt_path).getroot().findtext("reader-options/lefdef/layer-map") or ""
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map):
            names.setdefault((int(layer), int(datatype)), name.replace(".", " ").strip())
    return names


def classify(key, label):
    if label is None:
        return f"{key[0]}/{key[1]}", "unknown"
    words = label.split()
    purpose = words[-1].lower() if len(words) > 1 and words[-1].lower() in PURPOSES else ""
    layer = " ".join(words[:-1]) if purpose else label
    name = layer if purpose in ("", "drawing") else f"{layer}.{purpose}"
    if layer.upper() in HELD_METAL_LAYERS:
        return name, "held metal"
    if layer.upper() in METAL_LAYERS:
        return name, "metal"
    if layer.lower() in BASE_LAYERS:
        return name, "base"
    return name, "unknown"


class Collector(db.TileOutputReceiver):
    def __init__(self):
        self.region = db.Region()

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.region.insert(obj)


def flat_shapes(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return top.begin_shapes_rec(index)


def flat_texts(layout, top, key):
    texts = collections.Counter()
    index = layout.find_layer(*key)
    if index is None:
        return texts
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def xor_layer(old, new, key, threads, tile_size):
    # Each tile sees whole shapes and keeps only its own part of the XOR, and
    # the parts are merged again to count a difference that spans tiles once.
    # A layer whose extent has no area (labels on one line) gets no tiles and
    # _tile is nil.
    processor = db.TilingProcessor()
    processor.dbu = old.layout.dbu
    processor.threads = threads
    processor.tile_size(tile_size, tile_size)
    processor.input("old", flat_shapes(old.layout, old.top, key))
    processor.input("new", flat_shapes(new.layout, new.top, key))
    collector = Collector()
    processor.output("difference", collector)
    processor.queue("_output(difference, _tile ? _tile & (old ^ new) : old ^ new, false)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    difference = collector.region.merged()

    old_texts = flat_texts(old.layout, old.top, key)
    new_texts = flat_texts(new.layout, new.top, key)
    text_changes = sum((old_texts - new_texts).values()) + sum((new_texts - old_texts).values())
    area = difference.area() * processor.dbu ** 2
    return area, difference.count(), text_changes


class Design:
    def __init__(self, path, top_name):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise RuntimeError(f"{path} has no cell {top_name}")


def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files layer by layer and hold the base layers to no change.",
        epilog="Exit status: 0 if only metal layers differ, 1 if a base layer differs, "
               "2 if a file or layer can't be read or a layer has no known class.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lyp", required=True, help="layer properties file that names the layers")
    parser.add_argument("--lyt", help="technology file whose LEF/DEF layer map names layers the properties file leaves out")
    parser.add_argument("--out", required=True, help="CSV with one row a layer")
    parser.add_argument("--top", default="mld_top")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    args = parser.parse_args()
    start = time.time()

    # READ
    try:
        names = read_layer_names(args.lyp, args.lyt)
        old = Design(args.old, args.top)
        new = Design(args.new, args.top)
    except (RuntimeError, OSError, ElementTree.ParseError) as error:
        print(f"MASKS FAIL {error}")
        return 2
    if old.layout.dbu != new.layout.dbu:
        print(f"MASKS FAIL database units differ: {old.layout.dbu} and {new.layout.dbu}")
        return 2

    keys = {(info.layer, info.datatype) for design in (old, new) for info in design.layout.layer_infos()}

    # COMPARE
    rows = []
    for key in sorted(keys):
        name, kind = classify(key, names.get(key))
        try:
            area, polygons, text_changes = xor_layer(old, new, key, args.threads, args.tile)
        except RuntimeError as error:
            print(f"MASKS layer {key[0]}/{key[1]} can't be compared: {error}")
            rows.append([f"{key[0]}/{key[1]}", name, kind, "", "", "", "unreadable"])
            continue
        changed = polygons > 0 or text_changes > 0
        if kind == "unknown":
            verdict = "unknown layer"
        elif not changed:
            verdict = "same"
        elif kind == "metal":
            verdict = "metal changed"
        elif kind == "held metal":
            verdict = "HELD METAL CHANGED"
        else:
            verdict = "BASE CHANGED"
        rows.append([f"{key[0]}/{key[1]}", name, kind, f"{area:.6g}", polygons, text_changes, verdict])

    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["layer", "name", "kind", "xor_area_um2", "xor_polygons", "text_changes", "verdict"])
        writer.writerows(rows)

    # SUMMARY
    differing = [row[1] for row in rows if row[4] or row[5]]
    base_changed = [row[1] for row in rows if row[6] == "BASE CHANGED"]
    held_changed = [row[1] for row in rows if row[6] == "HELD METAL CHANGED"]
    unknown = [row[1] if row[0] == row[1] else f"{row[1]} {row[0]}" for row in rows if row[6] == "unknown layer"]
    unreadable = [row[0] for row in rows if row[6] == "unreadable"]
    noun = "layer differs" if len(differing) == 1 else "layers differ"
    print(f"MASKS {len(differing)} {noun}" + (f": {', '.join(differing)}" if differing else ""))
    if unknown:
        print(f"MASKS FAIL layers of no known class: {', '.join(unknown)}")
    if unreadable:
        print(f"MASKS FAIL layers not compared: {', '.join(unreadable)}")
    if base_changed:
        print(f"MASKS FAIL base layers differ: {', '.join(base_changed)}")
    if held_changed:
        print(f"MASKS FAIL layers that the change may not touch differ: {', '.join(held_changed)}")
    seconds = time.time() - start
    if unknown or unreadable:
        return 2
    if base_changed or held_changed:
        return 1
    print(f"MASKS PASS no base layer, M1 or supply layer differs ({len(rows)} layers compared in {seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
