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


def rule_names(layer):
    """Global and window rules of the kit's density deck for a layer."""
    match = re.fullmatch(r"Metal(\d)", layer)
    if match:
        number = match.group(1)
        return {f"M{number}.j", f"M{number}.k"}, {f"M{number}Fil.h", f"M{number}Fil.k"}
    match = re.fullmatch(r"TopMetal(\d)", layer)
    if match:
        number = match.group(1)
        return {f"TM{number}.c", f"TM{number}.d"}, set()
    if layer == "Activ":
        return {"AFil.g", "AFil.g1"}, {"AFil.g2", "AFil.g3"}
    if layer == "GatPoly":
        return {"GFil.g"}, set()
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
    if not densities:
        stop(f"no density line in {folder}")
    markers = {}
    tree = ElementTree.parse(one_file(folder, "*_density.lyrdb"))
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        markers[category] = markers.get(category, 0) + 1
    return densities, markers


def limit_text(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Densities of the kit's density rules after fill")
    parser.add_argument("--run", required=True, help="run folder of the kit's density rules on the filled GDS")
    parser.add_argument("--unfilled", help="the same on the GDS without fill, shown beside it")
    parser.add_argument("--layers", nargs="+", required=True, help="the layers that were filled")
    parser.add_argument("--below-min", nargs="*", default=[],
                        help="filled layers whose global minimum may stay unmet; their window rules still hold")
    args = parser.parse_args()

    densities, markers = read_run(args.run)
    unfilled = read_run(args.unfilled)[0] if args.unfilled else {}

    failed = []
    notes = []
    known = set()
    print(f"{'layer':10} {'unfilled %':>10} {'filled %':>9} {'min %':>6} {'max %':>6} {'window markers':>15}")
    for layer in args.layers:
        if layer not in densities:
            stop(f"no density line for {layer} in {args.run}")
        density, low, high = densities[layer]
        global_rules, window_rules = rule_names(layer)
        known |= global_rules | window_rules
        windows = sum(markers.get(rule, 0) for rule in window_rules)
        before = f"{unfilled[layer][0]:.2f}" if layer in unfilled else "-"
        print(f"{layer:10} {before:>10} {density:9.2f} {limit_text(low):>6} {limit_text(high):>6} {windows:15d}")
        if low is None and high is None:
            failed.append(f"{layer} has no density range in the log")
        if high is not None and density > high:
            failed.append(f"{layer} at {density:.2f}% over its maximum of {high:.2f}%")
        if low is not None and density < low:
            if layer in args.below_min:
                notes.append(f"{layer} stays at {density:.2f}% globally, under its minimum of {low:.2f}%, "
                             f"since its fill can only go outside the rows and macros")
            else:
                failed.append(f"{layer} at {density:.2f}% under its minimum of {low:.2f}%")
        if windows:
            failed.append(f"{layer} has {windows} window markers")

    for layer, (density, low, high) in sorted(densities.items()):
        if layer in args.layers:
            continue
        state = "within its range"
        if (low is not None and density < low) or (high is not None and density > high):
            state = f"outside {limit_text(low)}% to {limit_text(high)}%"
        notes.append(f"{layer} is not filled by the block, at {density:.2f}% ({state})")
    others = sorted(category for category in markers if category not in known)
    if others:
        notes.append("markers on layers not filled: " + ", ".join(f"{name} {markers[name]}" for name in others))
    for note in notes:
        print(f"note: {note}")
    for reason in failed:
        print(f"FAIL {reason}")
    if failed:
        print("check-fill-density: FAIL")
        sys.exit(1)
    print("check-fill-density: PASS")


if __name__ == "__main__":
    main()
