import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="cell name patterns that have no layout")
    args = parser.parse_args()

    # READ THE DEF
    # The LEF files are named here with full paths. The technology file names
    # its LEF relative to the DEF's folder, and a DEF read from elsewhere would
    # then lose its vias with no more than a warning.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    via_prefix = config.via_cellname_prefix
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.def_file} gives {len(tops)} top cells")
    top = tops[0]

    # CELL LAYOUTS
    # The DEF reader fills each cell with its LEF abstract. That is cleared,
    # and the cells' own layouts are read on top, merging by cell name. Via
    # cells come from the DEF and stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and not name.startswith(via_prefix))
    missing = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box)]
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # WRITE
    # Only the design's own tree goes out, not the rest of the cell libraries.
    # Time stamps in BGNLIB and BGNSTR are turned off, because they would make
    # two builds of one layout differ in bytes.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    save_options = db.SaveLayoutOptions()
    save_options.set_format_from_filename(args.out)
    save_options.gds2_write_timestamps = False
    result.write(args.out, save_options)
    print(f"GDS {args.out}: top {top.name}, {len(used)} cells used, black boxes: {' '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
