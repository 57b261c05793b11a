import argparse
import sys


def stop(message):
    print(f"fill-report: FAIL {message}")
    sys.exit(1)


def read_shapes(path):
    count = {}
    area = {}
    with open(path) as source:
        header = source.readline().split()
        if len(header) != 2 or header[0] != "units":
            stop(f"{path} does not start with its units")
        units = int(header[1])
        for number, line in enumerate(source, start=2):
            fields = line.split()
            if len(fields) != 5:
                stop(f"{path}:{number}: unparsed line: {line.strip()}")
            x1, y1, x2, y2 = (int(value) for value in fields[1:])
            count[fields[0]] = count.get(fields[0], 0) + 1
            area[fields[0]] = area.get(fields[0], 0) + (x2 - x1) * (y2 - y1)
    return units, count, area


def read_die(path):
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields and fields[0] == "DIEAREA":
                return (int(fields[6]) - int(fields[2])) * (int(fields[7]) - int(fields[3]))
    stop(f"no DIEAREA in {path}")


def main():
    parser = argparse.ArgumentParser(description="Shapes, fill and keep-out of one revision's fill")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--fill", required=True, help="every fill shape")
    parser.add_argument("--open", required=True, help="the metal fill placed without the keep-out")
    parser.add_argument("--nets", required=True, help="the keep-out nets")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--keepout", type=float, required=True)
    parser.add_argument("--adjacent", type=float, required=True)
    args = parser.parse_args()

    die = read_die(args.def_path)
    units, count, area = read_shapes(args.fill)
    open_units, open_count, open_area = read_shapes(args.open)
    if units != open_units:
        stop(f"units {units} and {open_units}")
    with open(args.nets) as source:
        nets = [line.strip() for line in source if line.strip()]
    square = units * units

    print(f"{'layer':10} {'shapes':>8} {'fill %':>7} {'open %':>7} {'removed um2':>12}")
    removed_total = 0.0
    for layer in args.layers:
        if layer not in count:
            stop(f"no fill on {layer}")
        removed = ""
        open_percent = ""
        if layer in open_area:
            taken = (open_area[layer] - area[layer]) / square
            removed_total += taken
            removed = f"{taken:.0f}"
            open_percent = f"{100.0 * open_area[layer] / die:.2f}"
        print(f"{layer:10} {count[layer]:8d} {100.0 * area[layer] / die:7.2f} {open_percent:>7} {removed:>12}")
    print(f"fill percent is of the die ({die / square:.0f} um2); open is the metal fill without the keep-out")
    print(f"keep-out: {len(nets)} nets, {args.keepout} um on their own layer, {args.adjacent} um above and below, "
          f"{removed_total:.0f} um2 of metal fill removed")


if __name__ == "__main__":
    main()
