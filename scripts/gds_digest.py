import argparse
import hashlib
import re
import sys
import time

import klayout.db as db


def stop(message):
    print(f"gds-digest: ERROR {message}")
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


def shape_text(shape):
    if shape.is_text():
        return f"T {shape.text.string} {shape.text.trans}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return f"P {shape.polygon}"
    return f"O {shape}"


def hash_lines(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def layer_digests(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        stop(f"no cell {top_name} in {path}")
    cells = sorted([top.cell_index()] + list(top.called_cells()), key=lambda index: layout.cell(index).name)
    names = {index: layout.cell(index).name for index in cells}
    if len(set(names.values())) != len(cells):
        stop(f"two cells of one name in {path}")

    # OWN SHAPES
    # Each cell's shapes on a layer hash as sorted text, so neither shape
    # order nor box against polygon counts.
    own = {}
    for index in cells:
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer)
            if not shapes.is_empty():
                lines = sorted(shape_text(shape) for shape in shapes.each())
                own[index, layer] = (hash_lines(lines), len(lines))

    # PLACEMENTS
    # Arrays are expanded, so an array and its single instances hash alike.
    children = {index: {} for index in cells}
    for index in cells:
        for instance in layout.cell(index).each_inst():
            transforms = children[index].setdefault(instance.cell_index, [])
            transforms.extend(str(trans) for trans in instance.cell_inst.each_cplx_trans())
    placements = {index: {child: (hash_lines(sorted(lines)), len(lines)) for child, lines in found.items()}
                  for index, found in children.items()}

    # LAYERS
    # A layer's digest takes every cell that reaches the layer, the cell's
    # own shapes on it, and the placements of its children that reach it.
    bottom_up = [index for index in layout.each_cell_bottom_up() if index in names]
    result = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        reaches = {index for index in cells if not layout.cell(index).bbox(layer).empty()}
        if top.cell_index() not in reaches:
            continue
        digest = hashlib.sha256()
        for index in cells:
            if index not in reaches:
                continue
            digest.update(f"cell {names[index]}\n".encode())
            if (index, layer) in own:
                digest.update(f"shapes {own[index, layer][0]}\n".encode())
            for child in sorted((child for child in placements[index] if child in reaches), key=names.get):
                digest.update(f"place {names[child]} {placements[index][child][0]}\n".encode())

        flat = {}
        for index in bottom_up:
            flat[index] = own.get((index, layer), ("", 0))[1] + sum(
                count * flat[child] for child, (_, count) in placements[index].items())
        result[info.layer, info.datatype] = (flat[top.cell_index()], digest.hexdigest())
    return result


def read_committed(path):
    committed = {}
    try:
        source = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            match = re.fullmatch(r"(\d+)/(\d+)", fields[0]) if fields else None
            if len(fields) != 4 or not match or not fields[2].isdigit() or len(fields[3]) != 64:
                stop(f"{path}:{number}: unparsed line: {line.strip()}")
            committed[int(match.group(1)), int(match.group(2))] = (fields[1], int(fields[2]), fields[3])
    if not committed:
        stop(f"no layer in {path}")
    return committed


def main():
    parser = argparse.ArgumentParser(description="Per-layer shape digests of a GDS, or a check against a digest file")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-names", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--out", help="digest file to write")
    parser.add_argument("--generator", default="scripts/gds_digest.py", help="named in the file's header")
    parser.add_argument("--check", metavar="FILE", help="digest file to compare the GDS with")
    args = parser.parse_args()
    if bool(args.out) == bool(args.check):
        stop("give one of --out and --check")

    start = time.time()
    names = kit_names(args.layer_names)
    committed = read_committed(args.check) if args.check else None
    found = layer_digests(args.gds, args.top)
    if not found:
        stop(f"no layer with shapes under {args.top} in {args.gds}")

    if args.out:
        with open(args.out, "w") as target:
            target.write(f"# generated by {args.generator}: LAYER/DATATYPE NAME SHAPES SHA256\n")
            for (number, datatype), (count, digest) in sorted(found.items()):
                target.write(f"{number}/{datatype} {names.get((number, datatype), '-')} {count} {digest}\n")
        print(f"gds-digest: {len(found)} layers of {args.gds} in {args.out}, {time.time() - start:.0f} s")
        return

    failed = 0
    print(f"{'layer':8} {'name':22} {'shapes':>9} {'committed':>9}  result")
    for spec in sorted(set(committed) | set(found)):
        name = committed[spec][0] if spec in committed else names.get(spec, "-")
        count, digest = found.get(spec, (None, None))
        if spec not in committed:
            result, reference = "FAIL not in the digest file", "-"
        else:
            reference = committed[spec][1]
            if spec not in found:
                result = "FAIL missing"
            elif digest != committed[spec][2]:
                result = "FAIL differs"
            else:
                result = "PASS"
        failed += result != "PASS"
        shown = "-" if count is None else count
        print(f"{spec[0]}/{spec[1]:<{7 - len(str(spec[0]))}} {name:22} {shown:>9} {reference:>9}  {result}")
    verdict = "FAIL" if failed else "PASS"
    print(f"gds-digest: {verdict} {failed} of {len(set(committed) | set(found))} layers differ from {args.check}, "
          f"{time.time() - start:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
