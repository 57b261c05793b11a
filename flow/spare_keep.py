"""Give the changed nets back the released wires that they can keep.

The edit stage removes the wires of every net that the change touches. A net
that only gains pins keeps its released wires whole, and the router adds the
branches to its new pins. A two-pin net whose far pin moves onto a spare gate's
output keeps the wires on the frozen layers for whichever of the two new nets
runs the same way: the short piece below the frozen layers at the other end is
left out, and the router joins the spare pin to what remains. Every other
touched net is routed again from its pins.

The router may draw nothing new on the frozen layers, so they are covered by
blockages everywhere except around the wires that are kept there.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fill_windows  # noqa: E402  (the DEF and LEF readers of the window fill)


def stop(message):
    print(f"spare-keep: FAIL {message}")
    sys.exit(1)


fill_windows.stop = stop


def plain(name):
    return name.replace("\\", "")


# TECHNOLOGY
def cut_layers(path):
    """Each via's cut layer, from the LEF's VIA definitions."""
    with open(path) as source:
        text = source.read()
    kinds = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", match.group(2), re.M)
        if kind:
            kinds[match.group(1)] = kind.group(1)
    cuts = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        found = sorted({name for name in re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
                        if kinds.get(name) == "CUT"})
        if len(found) != 1:
            stop(f"via {match.group(1)} has {len(found)} cut layers")
        cuts[match.group(1)] = found[0]
    return cuts, kinds


def spacing(path, layers, units):
    """The largest spacing that each layer's rules ask for, wide wires included."""
    with open(path) as source:
        text = source.read()
    result = {}
    for layer in layers:
        match = re.search(r"^\s*LAYER\s+" + re.escape(layer) + r"\s*$(.*?)^\s*END\s+" + re.escape(layer) + r"\s*$",
                          text, re.M | re.S)
        if match is None:
            stop(f"no layer {layer} in {path}")
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([0-9.]+)", match.group(1), re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*;", match.group(1))
        if table:
            for row in re.findall(r"WIDTH\s+[0-9.]+((?:\s+[0-9.]+)+)", table.group(0)):
                values.extend(float(value) for value in row.split())
        if not values:
            stop(f"no spacing for {layer} in {path}")
        result[layer] = round(max(values) * units)
    return result


# NETS
def routing_of(lines):
    """The routing statements of a net, one DEF path each, and the text before them."""
    text = " ".join(lines).rstrip()
    if not text.endswith(";"):
        stop(f"net statement without its end: {text[:80]}")
    text = text[:-1]
    start = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s", text)
    if start is None:
        return text, []
    head, wiring = text[:start.start()], text[start.start():]
    if re.search(r"\+\s*(?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]", wiring):
        stop(f"net options after the routing: {wiring[:80]}")
    paths = []
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s|\sNEW\s", " " + wiring):
        if part.strip():
            paths.append(" ".join(part.split()))
    return head, paths


def pins_of(head):
    return [(plain(cell), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


class Wire:
    """One DEF path of a net with its boxes, by the window fill's reader."""

    def __init__(self, text, design, widths, vias, cuts):
        self.text = text
        probe = dict(design, nets={"probe": ["- probe + ROUTED " + text + " ;"]})
        self.boxes = fill_windows.net_shapes("probe", probe, widths, vias)
        if not self.boxes:
            stop(f"no shape read from '{text}'")
        self.cuts = []
        last = None
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        index = 1
        while index < len(words):
            if words[index] == "RECT":
                index = words.index(")", index) + 1
                continue
            if words[index] in design["vias"] and words[index] not in cuts:
                stop(f"via {words[index]} of the DEF has no cut layer known here")
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                index = words.index(")", index) + 1
                continue
            if words[index] in cuts:
                shapes = design["vias"].get(words[index], vias.get(words[index]))
                if last is None or shapes is None:
                    stop(f"via {words[index]} without a place or shape in '{text}'")
                if index + 1 < len(words) and words[index + 1] in fill_windows.ORIENTATIONS and words[index + 1] != "N":
                    stop(f"turned via in '{text}'")
                self.cuts.append((cuts[words[index]],
                                  [(x1 + last[0], y1 + last[1], x2 + last[0], y2 + last[1])
                                   for _, x1, y1, x2, y2 in shapes]))
            index += 1


def touching(first, second):
    return any(a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
               for a in first.boxes for b in second.boxes)


def components(wires):
    parent = list(range(len(wires)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for i in range(len(wires)):
        for j in range(i + 1, len(wires)):
            if touching(wires[i], wires[j]):
                parent[root(i)] = root(j)
    groups = {}
    for index in range(len(wires)):
        groups.setdefault(root(index), []).append(index)
    return list(groups.values())


def distance(boxes, point):
    return min(max(box[1] - point[0], 0, point[0] - box[3]) + max(box[2] - point[1], 0, point[1] - box[4])
               for box in boxes)


# BLANKET
def complement(die, holes):
    """Rectangles that cover the die outside the holes, in vertical slabs."""
    xs = sorted({die[0], die[2]} | {value for hole in holes for value in (hole[0], hole[2])
                                     if die[0] < value < die[2]})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        free = []
        bottom = die[1]
        for low, high in spans:
            if low > bottom:
                free.append((bottom, min(low, die[3])))
            bottom = max(bottom, high)
        if bottom < die[3]:
            free.append((bottom, die[3]))
        if slabs and slabs[-1][2] == left and slabs[-1][3] == free:
            slabs[-1][2] = right
        else:
            slabs.append([left, None, right, free])
    return [(left, low, right, high) for left, _, right, free in slabs for low, high in free if high > low]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="the released DEF that the change starts from")
    parser.add_argument("--edit", required=True, help="the edit stage's DEF, touched nets without wires")
    parser.add_argument("--touched", required=True, help="the touched nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--frozen-layers", nargs="+", required=True,
                        help="routing and cut layers on which the router may draw nothing new")
    parser.add_argument("--pin-reach", type=float, required=True,
                        help="um within which a wire piece counts as the end at a pin's cell")
    parser.add_argument("--out", required=True, help="DEF with the kept wires")
    parser.add_argument("--blanket", required=True, help="blockages: layer x1 y1 x2 y2 a line, in DEF units")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    units = None
    with open(args.released) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
    if units is None:
        stop(f"no units in {args.released}")
    widths, vias = fill_windows.read_tech(args.tech_lef, units)
    cuts, kinds = cut_layers(args.tech_lef)
    unknown = [layer for layer in args.frozen_layers if layer not in kinds]
    if unknown:
        stop(f"frozen layers not in the LEF: {' '.join(unknown)}")
    before = fill_windows.read_def(args.released, widths)
    after = fill_windows.read_def(args.edit, widths)
    if before["units"] != units or after["units"] != units or before["die"] != after["die"]:
        stop("the released and the edited DEF differ in units or die")
    frozen = set(args.frozen_layers)
    reach = round(args.pin_reach * units)

    with open(args.touched) as source:
        touched = [plain(line.strip()) for line in source if line.strip()]
    if not touched:
        stop(f"no net in {args.touched}")

    def place(cell):
        entry = after["components"].get(cell)
        if entry is None or entry[1] is None:
            stop(f"no placed cell {cell}")
        return int(entry[1][1]), int(entry[1][2])

    old_pins = {}
    new_pins = {}
    old_paths = {}
    for name in touched:
        if name in before["nets"]:
            _, paths = routing_of(before["nets"][name])
            old_paths[name] = paths
            old_pins[name] = pins_of(routing_of(before["nets"][name])[0])
        if name not in after["nets"]:
            stop(f"touched net {name} is not in {args.edit}")
        head, paths = routing_of(after["nets"][name])
        if paths:
            stop(f"touched net {name} still has wires in {args.edit}")
        new_pins[name] = pins_of(head)
    net_of_pin = {pin: name for name, pins in new_pins.items() for pin in pins}

    kept = {}
    lines = []
    unkept = []
    for name in touched:
        paths = old_paths.get(name, [])
        if not paths:
            continue
        wires = [Wire(text, before, widths, vias, cuts) for text in paths]
        upper = [wire for wire in wires if any(box[0] in frozen for box in wire.boxes)
                 or any(cut in frozen for cut, _ in wire.cuts)]
        if set(old_pins[name]) <= set(new_pins[name]):
            kept.setdefault(name, []).extend(wires)
            lines.append(f"{name}: gains {len(set(new_pins[name]) - set(old_pins[name]))} pins, "
                         f"keeps all {len(wires)} paths")
            continue
        if not upper:
            lines.append(f"{name}: routed again, no wire on the frozen layers")
            continue
        # A two-pin net whose far pin moved onto a spare gate's output
        moved = [pin for pin in old_pins[name] if pin not in new_pins[name]]
        stays = [pin for pin in old_pins[name] if pin in new_pins[name]]
        target = net_of_pin.get(moved[0]) if len(moved) == 1 else None
        if len(old_pins[name]) != 2 or len(stays) != 1 or target is None or len(new_pins[name]) != 2 \
                or len(new_pins.get(target, [])) != 2:
            lines.append(f"{name}: routed again, not a two-pin net split by one spare")
            unkept.append(name)
            continue
        spare_in = [pin for pin in new_pins[name] if pin not in old_pins[name]][0]
        spare_out = [pin for pin in new_pins[target] if pin != moved[0]][0]
        gap = lambda first, second: sum(abs(a - b) for a, b in zip(place(first[0]), place(second[0])))  # noqa: E731
        # The wires go with the new net that leaves less to route: kept by the
        # moved pin's net they are left out at the staying pin, and both spare
        # pins are routed from there; kept by this net, the other way round.
        near, far, owner = stays[0], moved[0], target
        if gap(spare_in, moved[0]) + gap(spare_out, moved[0]) < gap(spare_in, stays[0]) + gap(spare_out, stays[0]):
            near, far, owner = moved[0], stays[0], name
        lower = [index for index, wire in enumerate(wires) if wire not in upper]
        groups = components([wires[index] for index in lower])
        # A piece ends at the pin where it reaches down to Metal1 beside it.
        # A piece that only passes by, such as the far side of a bridge on a
        # frozen layer next to the pin, stays with the kept wires.
        at_near = [group for group in groups
                   if min(distance(wires[lower[index]].boxes, place(near[0])) for index in group) <= reach
                   and min(distance(wires[lower[index]].boxes, place(far[0])) for index in group) > reach
                   and any(box[0] == "Metal1" for index in group for box in wires[lower[index]].boxes)]
        if len(at_near) != 1:
            lines.append(f"{name}: routed again, {len(at_near)} wire pieces end at {near[0]}")
            unkept.append(name)
            continue
        # Only the vias onto the pin's Metal1 are left out. A longer piece
        # left out leaves the wire open short of the pin, and the router then
        # joins the spare wherever it likes and cuts back the rest, frozen
        # pieces included.
        dropped = {lower[index] for index in at_near[0]
                   if any(box[0] == "Metal1" for box in wires[lower[index]].boxes)}
        kept.setdefault(owner, []).extend(wire for index, wire in enumerate(wires) if index not in dropped)
        lines.append(f"{name}: split by {spare_in[0]}; {len(wires) - len(dropped)} paths go to {owner} "
                     f"with {far[0]}/{far[1]}, {len(dropped)} left out at {near[0]}/{near[1]}")

    # A net routed again loses its wires on the frozen layers, whose masks
    # stay as released, so the change cannot be made this way. The spare
    # that joins or leaves the net is named, so that the plan can leave it
    # out.
    if unkept:
        with open(args.report, "w") as target:
            target.write("\n".join(lines) + "\n")
        name = unkept[0]
        changed = set(old_pins.get(name, [])) ^ set(new_pins[name])
        spares = sorted(cell for cell, _pin in changed if cell.startswith("spare_") and "_tie_" not in cell)
        stop(f"{name} has wires on the frozen layers and would be routed again"
             + (f"; leave out {spares[0]}" if spares else ""))

    # BLANKET
    space = spacing(args.tech_lef, args.frozen_layers, units)
    holes = {layer: [] for layer in args.frozen_layers}
    for wires in kept.values():
        for wire in wires:
            for box in wire.boxes:
                if box[0] in frozen:
                    holes[box[0]].append(box[1:])
            for cut, boxes in wire.cuts:
                if cut in frozen:
                    holes[cut].extend(boxes)
    blanket = []
    for layer in args.frozen_layers:
        grow = space[layer]
        grown = [(x1 - grow, y1 - grow, x2 + grow, y2 + grow) for x1, y1, x2, y2 in holes[layer]]
        blanket.extend((layer,) + rect for rect in complement(before["die"], grown))

    # WRITE
    done = set()
    with open(args.edit) as source, open(args.out + ".new", "w") as target:
        section = None
        current = None
        for line in source:
            fields = line.split()
            if fields[:1] == ["NETS"]:
                section = "NETS"
            elif fields[:2] == ["END", "NETS"]:
                section = None
            if section == "NETS" and fields[:1] == ["-"]:
                current = plain(fields[1])
            if section == "NETS" and current in kept:
                if line.rstrip().endswith(";"):
                    body = line.rstrip()[:-1].rstrip()
                    paths = "\n      NEW ".join(wire.text for wire in kept[current])
                    target.write(f"{body}\n      + ROUTED {paths} ;\n")
                    done.add(current)
                    current = None
                else:
                    target.write(line)
                continue
            if section == "NETS" and line.rstrip().endswith(";"):
                current = None
            target.write(line)
    if done != set(kept):
        stop(f"nets not written: {' '.join(sorted(set(kept) - done))}")
    os.replace(args.out + ".new", args.out)
    with open(args.blanket, "w") as target:
        for layer, x1, y1, x2, y2 in blanket:
            target.write(f"{layer} {x1} {y1} {x2} {y2}\n")
    count = {layer: sum(1 for entry in blanket if entry[0] == layer) for layer in args.frozen_layers}
    with open(args.report, "w") as target:
        target.write("\n".join(lines) + "\n")
        target.write(f"nets with kept wires: {len(kept)}\n")
        target.write("blockages: " + ", ".join(f"{layer} {count[layer]}" for layer in args.frozen_layers) + "\n")
    print(f"spare-keep: {len(kept)} nets keep wires, "
          f"{sum(1 for line in lines if 'routed again' in line)} touched nets with wires routed again, "
          f"{len(blanket)} blockages")


if __name__ == "__main__":
    main()
