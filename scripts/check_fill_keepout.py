import argparse
import sys

import klayout.db as db


def stop(message):
    print(f"check-fill-keepout: ERROR {message}")
    sys.exit(2)


def read_boxes(path):
    boxes = {}
    with open(path) as source:
        header = source.readline().split()
        if len(header) != 2 or header[0] != "units":
            stop(f"{path} does not start with its units")
        units = int(header[1])
        for number, line in enumerate(source, start=2):
            fields = line.split()
            if len(fields) != 5:
                stop(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                x1, y1, x2, y2 = (int(value) for value in fields[1:])
            except ValueError:
                stop(f"{path}:{number}: unparsed line: {line.strip()}")
            boxes.setdefault(fields[0], db.Region()).insert(db.Box(x1, y1, x2, y2))
    return units, boxes


def main():
    parser = argparse.ArgumentParser(description="Fill shapes against the keep-out around the recurrence's wires")
    parser.add_argument("--fill", required=True, help="fill shapes, 'LAYER x1 y1 x2 y2' after 'units N'")
    parser.add_argument("--wires", required=True, help="the keep-out nets' wires in the same format")
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers, bottom up")
    parser.add_argument("--front-layers", nargs="*", default=[], help="front-end fill layers, kept from the lowest layer's wires")
    parser.add_argument("--keepout", type=float, required=True, help="um on the wire's own layer")
    parser.add_argument("--adjacent", type=float, required=True, help="um on the layers above and below")
    args = parser.parse_args()

    fill_units, fill = read_boxes(args.fill)
    wire_units, wires = read_boxes(args.wires)
    if fill_units != wire_units:
        stop(f"units differ: {fill_units} and {wire_units}")
    if not fill:
        stop(f"no fill shape in {args.fill}")
    if not wires:
        stop(f"no keep-out wire in {args.wires}")
    unknown = sorted(set(fill) - set(args.layers) - set(args.front_layers))
    if unknown:
        stop(f"fill on layers that are not checked: {' '.join(unknown)}")

    # ZONES
    # Square corners, so the zone is never smaller than the distance asked.
    zones = {}
    for index, layer in enumerate(args.layers):
        if layer not in wires:
            continue
        zone = wires[layer].merged().sized(round(args.keepout * fill_units))
        zones.setdefault(layer, db.Region()).insert(zone)
        near = wires[layer].merged().sized(round(args.adjacent * fill_units))
        for other in (index - 1, index + 1):
            if 0 <= other < len(args.layers):
                zones.setdefault(args.layers[other], db.Region()).insert(near)
        if index == 0:
            for other in args.front_layers:
                zones.setdefault(other, db.Region()).insert(near)

    for layer in zones:
        zones[layer].merge()
    failed = 0
    print(f"{'layer':10} {'wires':>8} {'fill':>8} {'inside':>7}")
    for layer in args.layers + args.front_layers:
        shapes = fill.get(layer, db.Region())
        zone = zones.get(layer, db.Region())
        overlap = shapes & zone
        count = overlap.count()
        print(f"{layer:10} {wires.get(layer, db.Region()).count():8d} {shapes.count():8d} {count:7d}")
        for polygon in list(overlap.each())[:3]:
            box = polygon.bbox()
            print(f"  {layer} fill in the keep-out at ({box.left / fill_units:.3f}, {box.bottom / fill_units:.3f})")
        failed += count
    if failed:
        print(f"check-fill-keepout: FAIL {failed} overlaps")
        sys.exit(1)
    print("check-fill-keepout: PASS")


if __name__ == "__main__":
    main()
