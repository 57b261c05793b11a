import argparse
import sys
from collections import Counter


def stop(message):
    print(f"check-fill-front: ERROR {message}")
    sys.exit(2)


def read_layers(path, layers):
    shapes = {layer: Counter() for layer in layers}
    try:
        source = open(path)
    except OSError as error:
        stop(f"{path}: {error.strerror}")
    with source:
        header = source.readline().split()
        if len(header) != 2 or header[0] != "units":
            stop(f"{path} does not start with its units")
        for number, line in enumerate(source, start=2):
            fields = line.split()
            if len(fields) != 5:
                stop(f"{path}:{number}: unparsed line: {line.strip()}")
            if fields[0] in shapes:
                shapes[fields[0]][tuple(fields[1:])] += 1
    return int(header[1]), shapes


def main():
    parser = argparse.ArgumentParser(description="Front-end fill of a metal-only change against the released level's")
    parser.add_argument("--fill", required=True, help="fill shapes of the change, 'LAYER x1 y1 x2 y2' after 'units N'")
    parser.add_argument("--released", required=True, help="fill shapes of the released level")
    parser.add_argument("--layers", nargs="+", required=True, help="front-end fill layers")
    args = parser.parse_args()

    units, new = read_layers(args.fill, args.layers)
    released_units, old = read_layers(args.released, args.layers)
    if units != released_units:
        stop(f"units {units} and {released_units}")

    failed = 0
    print(f"{'layer':10} {'released':>9} {'new':>9} {'gone':>6} {'added':>6}")
    for layer in args.layers:
        gone = old[layer] - new[layer]
        added = new[layer] - old[layer]
        print(f"{layer:10} {sum(old[layer].values()):9d} {sum(new[layer].values()):9d} "
              f"{sum(gone.values()):6d} {sum(added.values()):6d}")
        if not old[layer]:
            stop(f"no {layer} fill in {args.released}")
        for kind, shapes in (("gone", gone), ("added", added)):
            for x1, y1, x2, y2 in list(shapes)[:3]:
                print(f"  {layer} {kind} at ({int(x1) / units:.3f}, {int(y1) / units:.3f})")
        failed += sum(gone.values()) + sum(added.values())
    if failed:
        print(f"check-fill-front: FAIL {failed} front-end fill shapes differ from the released level")
        sys.exit(1)
    print("check-fill-front: PASS identical to the released level")


if __name__ == "__main__":
    main()
