import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS to a small PNG with the platform's layer colours.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--layers", nargs="+", default=["20/0", "30/0", "40/0", "50/0", "60/0", "70/0"],
                        help="layer/datatype pairs to draw, lowest first; the signal metals by default")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)
    view.max_hier()

    # Implants, wells and the supply mesh would cover the picture, so only
    # the named layers are drawn, each in a solid colour of its own.
    colours = [0x3060ff, 0x20c0c0, 0x40c040, 0xe0c020, 0xff6020, 0xe02080]
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        name = f"{properties.source_layer}/{properties.source_datatype}"
        properties.visible = name in args.layers
        if properties.visible:
            colour = colours[args.layers.index(name) % len(colours)]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 1
        view.set_layer_properties(layers, properties)
        layers.next()
    view.zoom_fit()

    # Aspect of the die, so that the picture has no empty margin.
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"PICTURE {args.out}: {args.width} x {height} px")


if __name__ == "__main__":
    main()
