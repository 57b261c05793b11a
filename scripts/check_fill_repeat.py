import argparse
import collections
import os
import sys


def stop(message):
    print(f"check-fill-repeat: ERROR {message}")
    sys.exit(2)


def read_lines(path):
    if not os.path.isfile(path):
        stop(f"no {path}")
    with open(path) as source:
        lines = [line.strip() for line in source if line.strip()]
    units = lines.pop(0) if lines and lines[0].startswith("units ") else None
    if not lines:
        stop(f"{path} holds no shape or net")
    return units, collections.Counter(lines)


def main():
    parser = argparse.ArgumentParser(description="Two fills of one layout, shape for shape")
    parser.add_argument("--first", required=True, help="folder of the first fill")
    parser.add_argument("--second", required=True, help="folder of the second fill")
    parser.add_argument("--files", nargs="+", required=True, help="files to compare, relative to each folder")
    parser.add_argument("--show", type=int, default=3, help="differing lines shown per file")
    args = parser.parse_args()

    failed = 0
    print(f"{'file':24} {'first':>8} {'second':>8} {'first only':>10} {'second only':>11}  result")
    for name in args.files:
        first_units, first = read_lines(os.path.join(args.first, name))
        second_units, second = read_lines(os.path.join(args.second, name))
        if first_units != second_units:
            stop(f"{name}: '{first_units}' against '{second_units}'")
        first_only = first - second
        second_only = second - first
        equal = not first_only and not second_only
        failed += not equal
        print(f"{name:24} {sum(first.values()):8} {sum(second.values()):8} {sum(first_only.values()):10} "
              f"{sum(second_only.values()):11}  {'PASS' if equal else 'FAIL'}")
        for label, lines in (("first only", first_only), ("second only", second_only)):
            for line in sorted(lines)[:args.show]:
                print(f"  {label}: {line}")

    verdict = "FAIL" if failed else "PASS"
    print(f"check-fill-repeat: {verdict} {failed} of {len(args.files)} files differ")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
