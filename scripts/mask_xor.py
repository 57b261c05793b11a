import argparse
import collections
import re
import sys
import time

import klayout.db as db


def stop(message):
    print(f"mask-xor: ERROR {message}")
    sys.exit(2)


def kit_names(path):
    names = {}
    with open(path) as source:
        text = source.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        spec = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if name and spec:
            names.setdefault((int(spec.group(1)), int(spec.group(2))), name.group(1).strip())
    if not names:
        stop(f"no layer names in {path}")
    return names


def read_top(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        stop(f"no cell {top_name} in {path}")
    layers = {}
    for index in layout.layer_indexes():
        if not top.bbox(index).empty():
            info = layout.get_info(index)
            layers[info.layer, info.datatype] = index
    return layout, top, layers


def flat_texts(layout, top, index):
    """Every text under the top on one layer, as a count of (string, position)."""
    holders = [cell for cell in [top.cell_index()] + list(top.called_cells())
               if next(iter(layout.cell(cell).shapes(index).each(db.Shapes.STexts)), None) is not None]
    found = collections.Counter()
    if not holders:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[text.string, text.x, text.y] += 1
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description="Layer by layer XOR of a released GDS and a new one")
    parser.add_argument("--released", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-names", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--free", nargs="+", required=True,
                        help="kit layers that may differ, all their datatypes; every other layer must not")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = time.time()
    names = kit_names(args.layer_names)
    known = {name.split(".")[0] for name in names.values()}
    unknown = [name for name in args.free if name not in known]
    if unknown:
        stop(f"no kit layer {' '.join(unknown)}")

    released, released_top, released_layers = read_top(args.released, args.top)
    new, new_top, new_layers = read_top(args.new, args.top)
    if abs(released.dbu - new.dbu) > 1e-12:
        stop(f"database units {released.dbu} and {new.dbu} differ")
    specs = sorted(set(released_layers) | set(new_layers))
    frozen_present = [spec for spec in specs if names.get(spec, "-").split(".")[0] not in args.free]
    if not frozen_present:
        stop("no layer outside the free ones in either GDS, so nothing is held")

    # XOR
    # Deep mode keeps the cells' hierarchy, so unchanged cells cost little.
    store = db.DeepShapeStore()
    store.threads = args.threads
    empty = db.Region()
    rows = []
    for spec in specs:
        name = names.get(spec, "-")
        held = name.split(".")[0] not in args.free
        sides = []
        for layout, top, layers in ((released, released_top, released_layers), (new, new_top, new_layers)):
            sides.append(db.Region(top.begin_shapes_rec(layers[spec]), store) if spec in layers else empty)
        difference = sides[0] ^ sides[1]
        area = difference.area() * released.dbu ** 2
        shapes = difference.count()

        # Texts carry no area, so they are compared by string and place.
        texts = 0
        if spec in released_layers and spec in new_layers:
            before = flat_texts(released, released_top, released_layers[spec])
            after = flat_texts(new, new_top, new_layers[spec])
            texts = sum(((before - after) + (after - before)).values())
        elif spec in released_layers or spec in new_layers:
            layout, top, layers = (released, released_top, released_layers) if spec in released_layers \
                else (new, new_top, new_layers)
            texts = sum(flat_texts(layout, top, layers[spec]).values())

        if spec not in released_layers:
            presence = "new only"
        elif spec not in new_layers:
            presence = "released only"
        else:
            presence = "both"
        differs = shapes > 0 or texts > 0 or presence != "both"
        result = "FAIL" if held and differs else ("differs" if differs else "equal")
        rows.append((spec, name, "frozen" if held else "free", presence, area, shapes, texts, result))

    failed = [row for row in rows if row[7] == "FAIL"]
    lines = [f"released {args.released}", f"new      {args.new}", "",
             f"{'layer':8} {'name':22} {'class':6} {'present':13} {'xor um2':>12} {'xor shapes':>10} {'texts':>6}  result"]
    for spec, name, group, presence, area, shapes, texts, result in rows:
        lines.append(f"{spec[0]}/{spec[1]:<{7 - len(str(spec[0]))}} {name:22} {group:6} {presence:13} "
                     f"{area:12.3f} {shapes:10} {texts:6}  {result}")
    lines.append("")
    differing = [row for row in rows if row[7] != "equal"]
    for spec, name, group, presence, area, shapes, texts, result in differing:
        lines.append(f"{group} layer {name} ({spec[0]}/{spec[1]}) differs: {area:.3f} um2 in {shapes} shapes, "
                     f"{texts} texts, present in {presence}")
    if not differing:
        lines.append("no layer differs")
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"mask-xor: {verdict} {len(failed)} frozen of {len(rows)} layers differ, "
                 f"{len(differing)} differ in all, {time.time() - start:.0f} s")
    with open(args.report, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
