import argparse
import json
import re
import sys

import klayout.db as db

# Kit layer numbers of the front end, drawn and fill datatypes
FRONT_LAYERS = {"Activ": 1, "GatPoly": 5}
NWELL = (31, 0)
PWELL_BLOCK = (46, 21)
FILL_DATATYPE = 22


def stop(message):
    print(f"fill-gds: FAIL {message}")
    sys.exit(1)


def read_shapes(path, known):
    shapes = []
    with open(path) as source:
        header = source.readline().split()
        if len(header) != 2 or header[0] != "units":
            stop(f"{path} does not start with its units")
        units = int(header[1])
        for number, line in enumerate(source, start=2):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in known:
                stop(f"{path}:{number}: unparsed line: {line.strip()}")
            shapes.append((fields[0], *(int(value) for value in fields[1:])))
    return units, shapes


def read_rows(def_path, site_lef):
    sites = {}
    with open(site_lef) as source:
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", source.read(), re.M | re.S):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    die = None
    units = None
    rows = []
    with open(def_path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = int(fields[3])
            elif fields[0] == "DIEAREA":
                die = db.Box(int(fields[2]), int(fields[3]), int(fields[6]), int(fields[7]))
            elif fields[0] == "ROW":
                site = fields[2]
                if site not in sites or units is None:
                    stop(f"row {fields[1]} on unknown site {site}")
                x, y, count_x, count_y, step_x, step_y = (int(fields[i]) for i in (3, 4, 7, 9, 11, 12))
                width, height = (round(value * units) for value in sites[site])
                rows.append(db.Box(x, y, x + max(count_x - 1, 0) * step_x + width,
                                   y + max(count_y - 1, 0) * step_y + height))
            elif fields[0] == "COMPONENTS":
                break
    if die is None or units is None or not rows:
        stop(f"no die, units or rows in {def_path}")
    return units, die, rows


def front_fill(layout, top, die, rows, wires, args):
    micron = round(1.0 / layout.dbu)

    # FREE AREA
    taken = db.Region()
    for instance in top.each_inst():
        taken.insert(instance.bbox())
    for row in rows:
        taken.insert(row)
    for name, number in FRONT_LAYERS.items():
        taken.insert(db.Region(top.shapes(layout.layer(number, 0))))
    taken.insert(db.Region(top.shapes(layout.layer(*NWELL))))
    free = db.Region(die).sized(-round(args.front_edge * micron))
    free -= taken.merged().sized(round(args.front_clearance * micron))
    block = db.Region(top.begin_shapes_rec(layout.layer(*PWELL_BLOCK)))
    if not block.is_empty():
        free -= block.sized(round(args.pwell_block_clearance * micron))
    if not wires.is_empty():
        free -= wires.sized(round(args.keepout_adjacent * micron))
    free.merge()

    # GRID
    # Activ and GatPoly squares take separate cells of one grid, so no
    # GatPoly fill ever crosses Activ fill and no transistor can be formed.
    # GatPoly is over its minimum without fill and takes one cell in a few.
    pitch = round(args.front_pitch * micron)
    squares = {"Activ": db.Region(), "GatPoly": db.Region()}
    sides = {"Activ": round(args.activ_square * micron), "GatPoly": round(args.gatpoly_square * micron)}
    for polygon in free.each():
        box = polygon.bbox()
        for column in range((box.left - die.left) // pitch, (box.right - die.left) // pitch + 1):
            for row in range((box.bottom - die.bottom) // pitch, (box.top - die.bottom) // pitch + 1):
                gatpoly = column % args.gatpoly_every == 0 and row % args.gatpoly_every == 0
                name = "GatPoly" if gatpoly else "Activ"
                x = die.left + column * pitch + pitch // 2
                y = die.bottom + row * pitch + pitch // 2
                half = sides[name] // 2
                squares[name].insert(db.Box(x - half, y - half, x + half, y + half))
    return {name: region.merged().inside(free) for name, region in squares.items()}


def main():
    parser = argparse.ArgumentParser(description="The final GDS with the block's fill in its top cell")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF, for its die and rows")
    parser.add_argument("--site-lef", required=True, help="LEF with the rows' site")
    parser.add_argument("--metal", required=True, help="metal fill, 'LAYER x1 y1 x2 y2' after 'units N'")
    parser.add_argument("--rules", required=True, help="the fill rules that placed it")
    parser.add_argument("--keepout-wires", required=True, help="the keep-out nets' wires, same format")
    parser.add_argument("--keepout-adjacent", type=float, required=True, help="um kept from Metal1 keep-out wires")
    parser.add_argument("--front-pitch", type=float, required=True)
    parser.add_argument("--activ-square", type=float, required=True)
    parser.add_argument("--gatpoly-square", type=float, required=True)
    parser.add_argument("--gatpoly-every", type=int, required=True, help="GatPoly in one grid cell of N by N")
    parser.add_argument("--front-clearance", type=float, required=True, help="um to rows, cells and drawn front end")
    parser.add_argument("--front-edge", type=float, required=True, help="um to the die's edge")
    parser.add_argument("--pwell-block-clearance", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--shapes", required=True, help="every fill shape, written in the DEF's units")
    args = parser.parse_args()

    with open(args.rules) as source:
        rules = json.load(source)["layers"]

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        stop(f"no cell {args.top} in {args.gds}")

    units, die, rows = read_rows(args.def_path, args.site_lef)
    metal_units, metal = read_shapes(args.metal, rules)
    wire_units, wires = read_shapes(args.keepout_wires, set(rules) | {"Metal1"})
    if len({units, metal_units, wire_units}) != 1:
        stop(f"DEF units {units}, metal fill units {metal_units}, wire units {wire_units}")
    scale = 1.0 / (units * layout.dbu)
    if abs(scale - round(scale)) > 1e-9:
        stop(f"DEF units {units} do not map onto the GDS grid {layout.dbu}")
    scale = round(scale)

    # METAL
    counts = {}
    for name, x1, y1, x2, y2 in metal:
        layer = layout.layer(rules[name]["layer"], rules[name]["non-opc"]["datatype"])
        top.shapes(layer).insert(db.Box(x1 * scale, y1 * scale, x2 * scale, y2 * scale))
        counts[name] = counts.get(name, 0) + 1
    if not counts:
        stop(f"no shape in {args.metal}")

    # FRONT END
    metal1 = db.Region()
    for name, x1, y1, x2, y2 in wires:
        if name == "Metal1":
            metal1.insert(db.Box(x1 * scale, y1 * scale, x2 * scale, y2 * scale))
    die_gds = db.Box(die.left * scale, die.bottom * scale, die.right * scale, die.top * scale)
    rows_gds = [db.Box(row.left * scale, row.bottom * scale, row.right * scale, row.top * scale) for row in rows]
    front = front_fill(layout, top, die_gds, rows_gds, metal1, args)
    with open(args.shapes, "w") as target:
        target.write(f"units {units}\n")
        for name, x1, y1, x2, y2 in metal:
            target.write(f"{name} {x1} {y1} {x2} {y2}\n")
        for name, region in front.items():
            layer = layout.layer(FRONT_LAYERS[name], FILL_DATATYPE)
            for polygon in region.each():
                box = polygon.bbox()
                top.shapes(layer).insert(box)
                target.write(f"{name} {box.left // scale} {box.bottom // scale} {box.right // scale} {box.top // scale}\n")
            counts[name] = region.count()
            if not region.count():
                stop(f"no room for {name} fill")

    layout.write(args.out)
    for name, count in counts.items():
        print(f"{name}: {count} fill shapes")


if __name__ == "__main__":
    main()
