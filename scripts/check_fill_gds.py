import argparse
import sys

import klayout.db as db


def stop(message):
    print(f"check-fill-gds: ERROR {message}")
    sys.exit(2)


def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = sorted(str(shape) for shape in cell.shapes(index).each())
        if items:
            shapes[(info.layer, info.datatype)] = items
    instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} "
                       f"{instance.a} {instance.b} {instance.na} {instance.nb}" for instance in cell.each_inst())
    return shapes, instances


def spacing(layout, top, fill_datatype, layers, others, space, threads):
    """Fill shapes of the top cell closer than space to drawn shapes, all cells flattened."""
    store = db.DeepShapeStore()
    store.threads = threads
    drawn = db.Region()
    for number in others:
        for datatype in (0, 2):
            index = layout.find_layer(number, datatype)
            if index is not None:
                drawn += db.Region(top.begin_shapes_rec(index), store)
    found = {}
    for number in layers:
        index = layout.find_layer(number, fill_datatype)
        fill = db.Region(top.shapes(index)) if index is not None else db.Region()
        near = fill.separation_check(drawn, round(space / layout.dbu)).count() + (fill & drawn).count()
        found[number] = (fill.count(), near)
    return found


def main():
    parser = argparse.ArgumentParser(description="The filled GDS against the one it was filled from")
    parser.add_argument("--unfilled", required=True)
    parser.add_argument("--filled", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--fill-datatypes", nargs="+", type=int, required=True)
    parser.add_argument("--metal-layers", nargs="+", type=int, required=True, help="GDS layers of the metal fill")
    parser.add_argument("--metal-space", type=float, required=True, help="um from metal fill to drawn metal")
    parser.add_argument("--front-layers", nargs="+", type=int, required=True, help="GDS layers of the front-end fill")
    parser.add_argument("--front-from", nargs="+", type=int, required=True, help="drawn layers kept from it")
    parser.add_argument("--front-space", type=float, required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layouts = {}
    for name, path in (("unfilled", args.unfilled), ("filled", args.filled)):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            stop(f"{path}: {error}")
        if layout.cell(args.top) is None:
            stop(f"no cell {args.top} in {path}")
        layouts[name] = layout
    before, after = layouts["unfilled"], layouts["filled"]

    failed = []
    if before.dbu != after.dbu:
        failed.append(f"database unit {before.dbu} became {after.dbu}")
    names_before = {cell.name for cell in before.each_cell()}
    names_after = {cell.name for cell in after.each_cell()}
    for name in sorted(names_before - names_after):
        failed.append(f"cell {name} is gone")
    for name in sorted(names_after - names_before):
        failed.append(f"cell {name} is new")

    # CELLS
    fill_shapes = 0
    for name in sorted(names_before & names_after):
        shapes_before, instances_before = contents(before, before.cell(name))
        shapes_after, instances_after = contents(after, after.cell(name))
        if instances_before != instances_after:
            failed.append(f"{name}: instances differ ({len(instances_before)} and {len(instances_after)})")
        for layer in sorted(set(shapes_before) | set(shapes_after)):
            old = shapes_before.get(layer, [])
            new = shapes_after.get(layer, [])
            if old == new:
                continue
            if name == args.top and layer[1] in args.fill_datatypes:
                # Added fill is fine, a fill shape of the original that is gone is not.
                kept = set(new)
                missing = sum(1 for shape in old if shape not in kept)
                if missing:
                    failed.append(f"{name} {layer[0]}/{layer[1]}: {missing} shapes of the original gone")
                fill_shapes += len(new) - len(old)
                continue
            gone = len(set(old) - set(new))
            added = len(set(new) - set(old))
            failed.append(f"{name} {layer[0]}/{layer[1]}: {gone} shapes gone, {added} added")

    print(f"cells {len(names_after)}, fill shapes added in {args.top}: {fill_shapes}")
    if fill_shapes == 0:
        failed.append("no fill shape added")

    # SPACE TO DRAWN SHAPES
    # Every cell and macro is flattened, so metal that an abstract hides is seen.
    top = after.cell(args.top)
    datatype = args.fill_datatypes[0]
    checks = [(number, [number], args.metal_space) for number in args.metal_layers]
    checks += [(number, args.front_from, args.front_space) for number in args.front_layers]
    print(f"{'layer':>6} {'fill':>8} {'space um':>9} {'too near':>9}")
    for number, others, space in checks:
        count, near = spacing(after, top, datatype, [number], others, space, args.threads)[number]
        print(f"{number:>6} {count:8d} {space:9.2f} {near:9d}")
        if count == 0:
            failed.append(f"no fill on layer {number}")
        if near:
            failed.append(f"{near} fill shapes on layer {number} within {space} um of drawn shapes")
    for reason in failed[:20]:
        print(f"FAIL {reason}")
    if failed:
        print(f"check-fill-gds: FAIL {len(failed)} differences")
        sys.exit(1)
    print("check-fill-gds: PASS")


if __name__ == "__main__":
    main()
