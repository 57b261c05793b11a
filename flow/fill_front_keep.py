import argparse
import sys

import klayout.db as db

FRONT_LAYERS = {"Activ": 1, "GatPoly": 5}
FRONT_DRAWN = [(1, 0), (5, 0), (31, 0)]


def stop(message):
    print(f"fill-front-keep: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    with open(path) as source:
        header = source.readline()
        if not header.startswith("units "):
            stop(f"{path} does not start with its units")
        return int(header.split()[1]), [line for line in source if line.strip()]


def read_top(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path}: {error}")
    if layout.cell(top) is None:
        stop(f"no cell {top} in {path}")
    return layout, layout.cell(top)


def main():
    parser = argparse.ArgumentParser(description="The released front-end fill in place of the one drawn for a metal-only change")
    parser.add_argument("--filled", required=True, help="GDS as the fill step wrote it")
    parser.add_argument("--shapes", required=True, help="its fill shapes, 'LAYER x1 y1 x2 y2' after 'units N'")
    parser.add_argument("--unfilled", required=True, help="the change's GDS without fill")
    parser.add_argument("--released-unfilled", required=True, help="the released GDS without fill")
    parser.add_argument("--released-shapes", required=True, help="the released fill shapes")
    parser.add_argument("--top", required=True)
    parser.add_argument("--datatype", type=int, required=True, help="fill datatype")
    parser.add_argument("--clearance", type=float, required=True, help="um that the fill step keeps from instances")
    parser.add_argument("--out", required=True)
    parser.add_argument("--out-shapes", required=True)
    args = parser.parse_args()

    units, lines = read_lines(args.shapes)
    released_units, released_lines = read_lines(args.released_shapes)
    if units != released_units:
        stop(f"units {units} and {released_units}")
    front = {name: set() for name in FRONT_LAYERS}
    released_front = {name: [] for name in FRONT_LAYERS}
    for line in lines:
        fields = line.split()
        if fields[0] in front:
            front[fields[0]].add(tuple(int(value) for value in fields[1:]))
    for line in released_lines:
        fields = line.split()
        if fields[0] in released_front:
            released_front[fields[0]].append(tuple(int(value) for value in fields[1:]))
    if not all(released_front.values()):
        stop(f"no front-end fill in {args.released_shapes}")

    # NEW INSTANCES
    # The fill step keeps its clearance from every instance of the top cell,
    # route vias included, so a new via beside the rows takes away front-end
    # squares that nothing on the front end stands against. Such a square is
    # kept; any other difference fails.
    layout, top = read_top(args.unfilled, args.top)
    released_layout, released_top = read_top(args.released_unfilled, args.top)
    scale = round(1.0 / (units * layout.dbu))

    def placements(source, cell):
        return {(source.cell(instance.cell_index).name, str(instance.cplx_trans), str(instance.a), str(instance.b),
                 instance.na, instance.nb): instance for instance in cell.each_inst()}

    new_instances = placements(layout, top)
    old_instances = placements(released_layout, released_top)
    changed = db.Region()
    for key in set(new_instances) ^ set(old_instances):
        instance, source = (new_instances[key], layout) if key in new_instances else (old_instances[key], released_layout)
        cell = source.cell(instance.cell_index)
        for number, datatype in FRONT_DRAWN:
            index = source.find_layer(number, datatype)
            if index is not None and not cell.bbox_per_layer(index).empty():
                stop(f"{'new' if key in new_instances else 'removed'} instance of {cell.name} at "
                     f"{instance.dbbox().center()} holds front-end layer {number}/{datatype}")
        box = instance.bbox()
        changed.insert(db.Box(box.left // scale, box.bottom // scale, box.right // scale, box.top // scale))
    changed = changed.sized(round(args.clearance * units))

    # DIFFERENCES
    print(f"{'layer':10} {'released':>9} {'drawn':>7} {'gone':>5} {'added':>6} {'beside new vias':>16}")
    unexplained = []
    for name in FRONT_LAYERS:
        released = set(released_front[name])
        gone = released - front[name]
        added = front[name] - released
        explained = 0
        for shape in gone | added:
            if changed.interacting(db.Region(db.Box(*shape))).is_empty():
                unexplained.append(f"{name} {'gone' if shape in gone else 'added'} at "
                                   f"({shape[0] / units:.3f}, {shape[1] / units:.3f})")
            else:
                explained += 1
        print(f"{name:10} {len(released):9d} {len(front[name]):7d} {len(gone):5d} {len(added):6d} {explained:16d}")
    for reason in unexplained[:10]:
        print(f"FAIL {reason}, away from any new or removed instance")
    if unexplained:
        stop(f"{len(unexplained)} front-end fill shapes differ from the release for another reason")

    # RELEASED FRONT END
    filled, filled_top = read_top(args.filled, args.top)
    for name, number in FRONT_LAYERS.items():
        index = filled.layer(number, args.datatype)
        filled_top.shapes(index).clear()
        for x1, y1, x2, y2 in released_front[name]:
            filled_top.shapes(index).insert(db.Box(x1 * scale, y1 * scale, x2 * scale, y2 * scale))
    filled.write(args.out)
    with open(args.out_shapes, "w") as target:
        target.write(f"units {units}\n")
        target.writelines(line for line in lines if line.split()[0] not in FRONT_LAYERS)
        for name in FRONT_LAYERS:
            target.writelines(f"{name} {x1} {y1} {x2} {y2}\n" for x1, y1, x2, y2 in released_front[name])
    print("fill-front-keep: the released front-end fill is kept")


if __name__ == "__main__":
    main()
