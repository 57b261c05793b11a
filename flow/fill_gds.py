import argparse
import json
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy of a GDS with the fill shapes of a fill trial")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--shapes", required=True, help="fill shapes, one 'LAYER x1 y1 x2 y2' a line")
    parser.add_argument("--rules", required=True, help="the fill rules that placed them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.rules) as source:
        rules = json.load(source)["layers"]

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill-gds: no cell {args.top} in {args.gds}")

    targets = {}
    counts = {}
    with open(args.shapes) as source:
        header = source.readline().split()
        if len(header) != 2 or header[0] != "units":
            sys.exit(f"fill-gds: {args.shapes} does not start with its units")
        scale = 1.0 / (float(header[1]) * layout.dbu)
        for number, line in enumerate(source, start=2):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in rules:
                sys.exit(f"fill-gds: {args.shapes}:{number}: unparsed line: {line.strip()}")
            name = fields[0]
            if name not in targets:
                layer = rules[name]
                targets[name] = layout.layer(layer["layer"], layer["non-opc"]["datatype"])
                counts[name] = 0
            x1, y1, x2, y2 = (round(int(value) * scale) for value in fields[1:])
            top.shapes(targets[name]).insert(db.Box(x1, y1, x2, y2))
            counts[name] += 1

    if not counts:
        sys.exit(f"fill-gds: no shape in {args.shapes}")
    layout.write(args.out)
    for name, count in counts.items():
        print(f"{name}: {count} fill shapes")


if __name__ == "__main__":
    main()
