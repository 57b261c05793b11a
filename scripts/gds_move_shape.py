import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="A copy of a GDS with the first shape of some layers moved in the top cell")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--move", nargs=4, action="append", required=True, metavar=("LAYER", "DATATYPE", "DX", "DY"),
                        help="layer, datatype and the move in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds-move-shape: no cell {args.top} in {args.gds}")
    for layer, datatype, dx, dy in args.move:
        index = layout.find_layer(int(layer), int(datatype))
        shape = next(iter(top.shapes(index).each()), None) if index is not None else None
        if shape is None:
            sys.exit(f"gds-move-shape: no shape on {layer}/{datatype} in {args.top}")
        before = str(shape)
        shape.transform(db.DTrans(float(dx), float(dy)).to_itype(layout.dbu))
        print(f"{layer}/{datatype}: {before} moved to {shape}")
    layout.write(args.out)


if __name__ == "__main__":
    main()
