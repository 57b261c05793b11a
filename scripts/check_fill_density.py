import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

DENSITY_LINE = re.compile(r"(\w+)\s+Density % =\s*([0-9.]+)%\s+\[(.*)\]")
LIMIT = re.compile(r"(Min|Max) = ([0-9.]+)%")


def stop(message):
    print(f"check-fill-density: ERROR {message}")
    sys.exit(2)


def rule_prefixes(layer):
    match = re.fullmatch(r"Metal(\d)", layer)
    if match:
        return (f"M{match.group(1)}.", f"M{match.group(1)}Fil.")
    match = re.fullmatch(r"TopMetal(\d)", layer)
    if match:
        return (f"TM{match.group(1)}.", f"TM{match.group(1)}Fil.")
    stop(f"no rule names known for {layer}")


def one_file(folder, pattern):
    found = glob.glob(os.path.join(folder, pattern))
    if len(found) != 1:
        stop(f"{len(found)} files match {pattern} in {folder}, expected 1")
    return found[0]


def read_run(folder):
    densities = {}
    with open(one_file(folder, "*_density.log"), errors="replace") as source:
        for line in source:
            match = DENSITY_LINE.search(line)
            if match:
                limits = dict((side, float(value)) for side, value in LIMIT.findall(match.group(3)))
                densities[match.group(1)] = (float(match.group(2)), limits.get("Min"), limits.get("Max"))
    markers = {}
    tree = ElementTree.parse(one_file(folder, "*_density.lyrdb"))
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        markers[category] = markers.get(category, 0) + 1
    return densities, markers


def main():
    parser = argparse.ArgumentParser(description="Densities of the kit's density rules after fill")
    parser.add_argument("--run", required=True, help="run folder of the kit's density rules on the filled GDS")
    parser.add_argument("--unfilled", help="the same on the GDS without fill, shown beside it")
    parser.add_argument("--layers", nargs="+", required=True, help="the layers that were filled")
    args = parser.parse_args()

    densities, markers = read_run(args.run)
    unfilled = read_run(args.unfilled)[0] if args.unfilled else {}

    failed = []
    print(f"{'layer':10} {'unfilled %':>10} {'filled %':>9} {'min %':>6} {'max %':>6} {'window markers':>15}")
    for layer in args.layers:
        if layer not in densities:
            stop(f"no density line for {layer} in {args.run}")
        density, low, high = densities[layer]
        windows = sum(count for category, count in markers.items()
                      if category.startswith(rule_prefixes(layer)) and "Fil." in category)
        before = f"{unfilled[layer][0]:.2f}" if layer in unfilled else "-"
        print(f"{layer:10} {before:>10} {density:9.2f} {low if low is not None else '-':>6} "
              f"{high if high is not None else '-':>6} {windows:15d}")
        if low is None or high is None:
            failed.append(f"{layer} has no density range in the log")
        elif not low <= density <= high:
            failed.append(f"{layer} at {density:.2f}% outside {low:.2f}% to {high:.2f}%")
        if windows:
            failed.append(f"{layer} has {windows} window markers")

    others = sorted(category for category in markers
                    if not any(category.startswith(rule_prefixes(layer)) for layer in args.layers))
    if others:
        print("markers on layers not filled: " + ", ".join(f"{name} {markers[name]}" for name in others))
    for reason in failed:
        print(f"FAIL {reason}")
    if failed:
        print("check-fill-density: FAIL")
        sys.exit(1)
    print("check-fill-density: PASS")


if __name__ == "__main__":
    main()
