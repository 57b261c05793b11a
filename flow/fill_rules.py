import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Run-time fill rules from the platform's fill rules")
    parser.add_argument("--platform", required=True, help="the platform's fill.json")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--metal-space", type=float, required=True, help="fill to fill, Metal1 to Metal5 (um)")
    parser.add_argument("--metal-keepout", type=float, required=True, help="fill to drawn metal, Metal1 to Metal5 (um)")
    parser.add_argument("--metal-square", type=float, required=True, help="square fill shape (um)")
    parser.add_argument("--metal-narrow", type=float, required=True, help="short side of the narrow bar (um)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spacing", required=True, help="fill-to-wire space of each layer, one 'LAYER um' a line")
    args = parser.parse_args()

    with open(args.platform) as source:
        rules = json.load(source)

    missing = [name for name in args.layers if name not in rules["layers"]]
    if missing:
        sys.exit(f"fill-rules: no rules for {' '.join(missing)} in {args.platform}")
    rules["layers"] = {name: rules["layers"][name] for name in args.layers}

    # KIT SPACINGS ON THE LOWER METALS
    # The platform keeps 1.2 um between fill shapes and 1.0 um to wires,
    # which leaves Metal2 to Metal5 under 35%. The kit allows less. A square
    # fills the short gaps between wires and a narrow bar, along the
    # platform's bar, the gaps of a few tracks.
    for name, layer in rules["layers"].items():
        if not name.startswith("Metal"):
            continue
        shape = layer["non-opc"]
        width, height = shape["width"][0], shape["height"][0]
        if width >= height:
            narrow = (width, args.metal_narrow)
        else:
            narrow = (args.metal_narrow, height)
        shape["width"] = [width, args.metal_square, narrow[0]]
        shape["height"] = [height, args.metal_square, narrow[1]]
        shape["space_to_fill"] = args.metal_space
        shape["space_to_non_fill"] = args.metal_keepout

    with open(args.out, "w") as target:
        json.dump(rules, target, indent=2)
        target.write("\n")
    with open(args.spacing, "w") as target:
        for name, layer in rules["layers"].items():
            target.write(f"{name} {layer['non-opc']['space_to_non_fill']}\n")


if __name__ == "__main__":
    main()
