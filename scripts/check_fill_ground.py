import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")


def stop(message):
    print(f"check-fill-ground: ERROR {message}")
    sys.exit(2)


def read_fill(path, layers):
    boxes = Counter()
    with open(path) as source:
        header = source.readline().split()
        if len(header) != 2 or header[0] != "units":
            stop(f"{path} does not start with its units")
        for number, line in enumerate(source, start=2):
            fields = line.split()
            if len(fields) != 5:
                stop(f"{path}:{number}: unparsed line: {line.strip()}")
            if fields[0] in layers:
                boxes[(fields[0], *(int(value) for value in fields[1:]))] += 1
    return int(header[1]), boxes


def wire_box(layer, width, points):
    (x1, y1), (x2, y2) = points
    half = width // 2
    if y1 == y2:
        return (layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    if x1 == x2:
        return (layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    return None


def read_net(path, name):
    units = None
    net_type = None
    boxes = Counter()
    statement = None
    with open(path) as source:
        section = None
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = int(fields[3])
            elif fields[0] == "SPECIALNETS":
                section = "special"
            elif fields[:2] == ["END", "SPECIALNETS"]:
                break
            elif section == "special":
                if fields[0] == "-":
                    statement = [] if fields[1] == name else None
                if statement is not None:
                    statement.append(line.strip())
                    if line.rstrip().endswith(";"):
                        break
    if statement is None:
        stop(f"no special net {name} in {path}")
    text = " ".join(statement)
    match = re.search(r"\+\s*USE\s+(\w+)", text)
    net_type = match.group(1) if match else None
    for part in re.split(r"\+\s*ROUTED|\bNEW\b|\+\s*FIXED|\+\s*COVER", text)[1:]:
        rect = re.match(r"\s*(\S+)\s+\+?\s*RECT", part)
        fields = part.split()
        points = []
        last = [None, None]
        for x, y in POINT.findall(part):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = [x, y]
            points.append((x, y))
        if len(fields) < 2 or len(points) != 2 or not fields[1].lstrip("-").isdigit():
            stop(f"{path}: unparsed wire of {name}: {part.strip()[:80]}")
        box = wire_box(fields[0], int(fields[1]), points)
        if box is None or rect:
            stop(f"{path}: unparsed wire of {name}: {part.strip()[:80]}")
        boxes[box] += 1
    return units, net_type, boxes


def main():
    parser = argparse.ArgumentParser(description="The grounded copy of the metal fill in the DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--fill", required=True, help="fill shapes, 'LAYER x1 y1 x2 y2' after 'units N'")
    parser.add_argument("--net", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="the metal fill layers")
    args = parser.parse_args()

    fill_units, fill = read_fill(args.fill, set(args.layers))
    units, net_type, wires = read_net(args.def_path, args.net)
    failed = []
    if units != fill_units:
        failed.append(f"DEF units {units}, fill units {fill_units}")
    if net_type != "GROUND":
        failed.append(f"{args.net} is of use {net_type}, not GROUND")
    print(f"{'layer':10} {'fill':>8} {args.net:>12}")
    for layer in args.layers:
        expected = sum(count for box, count in fill.items() if box[0] == layer)
        found = sum(count for box, count in wires.items() if box[0] == layer)
        print(f"{layer:10} {expected:8d} {found:12d}")
    missing = sum((fill - wires).values())
    extra = sum((wires - fill).values())
    if not fill:
        failed.append("no metal fill shape")
    if missing:
        failed.append(f"{missing} fill shapes are not on {args.net}")
    if extra:
        failed.append(f"{extra} shapes on {args.net} are not fill")
    for reason in failed:
        print(f"FAIL {reason}")
    if failed:
        print("check-fill-ground: FAIL")
        sys.exit(1)
    print("check-fill-ground: PASS")


if __name__ == "__main__":
    main()
