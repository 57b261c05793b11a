import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH THE KIT'S LAYER MAP
    # Routing, block pins and vias come from the DEF. The cells are LEF
    # outlines for now and are replaced by their GDS below.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.produce_lef_pins = False
    lefdef.produce_obstructions = False
    lefdef.produce_labels = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # CELL AND MACRO LAYOUTS
    used = {layout.cell(index).name for index in top.each_child_cell()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)

    # Every instance must now have drawn content. An empty cell means a
    # cell without GDS, which sign-off would read as a hole.
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"cells without layout: {' '.join(empty[:20])}")

    # Drop the kit's unused cells so that the file holds only this design.
    keep = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in keep:
            layout.delete_cell(index)
    if len(layout.top_cells()) != 1:
        sys.exit(f"more than one top cell: {[cell.name for cell in layout.top_cells()]}")

    layout.write(args.out)
    print(f"{args.out}: {len(used)} cells used, {top.child_instances()} instances, "
          f"{layout.layers()} layers, top {top.name}")


if __name__ == "__main__":
    main()
