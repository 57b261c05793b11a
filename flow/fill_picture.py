import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Picture of one layer's wires and fill in a window of a filled GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", type=int, required=True, help="GDS layer number")
    parser.add_argument("--fill-datatype", type=int, default=22)
    parser.add_argument("--window", type=float, nargs=4, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="window in um")
    parser.add_argument("--size", type=int, default=900, help="width of the picture in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.max_hier()
    view.clear_layers()

    # DRAWN METAL AND FILL
    for datatype, color, pattern in ((0, 0x1f5fbf, 0), (args.fill_datatype, 0xd08020, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{args.layer}/{datatype}@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)

    x1, y1, x2, y2 = args.window
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    height = round(args.size * (y2 - y1) / (x2 - x1))
    view.save_image(args.out, args.size, height)


if __name__ == "__main__":
    main()
