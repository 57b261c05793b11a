import argparse
import json
import os
import re
import shutil
import sys
from collections import Counter

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}
ROUTING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def stop(message):
    print(f"fill-windows: FAIL {message}")
    sys.exit(1)


def box_of(layer, x1, y1, x2, y2):
    return (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# TECHNOLOGY

def read_tech(path, units):
    with open(path) as source:
        text = source.read()
    widths = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
        if width is None:
            stop(f"no width for routing layer {match.group(1)} in {path}")
        widths[match.group(1)] = round(float(width.group(1)) * units)
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        vias[match.group(1)] = via_boxes(match.group(2), widths, units)
    if not widths or not vias:
        stop(f"no routing layers or vias in {path}")
    return widths, vias


def via_boxes(body, routing, units):
    boxes = []
    layer = None
    for statement in body.split(";"):
        fields = statement.split()
        if not fields:
            continue
        keyword = fields[0].upper()
        if keyword == "LAYER":
            layer = fields[1]
        elif keyword == "RECT" and layer in routing:
            x1, y1, x2, y2 = (round(float(value) * units) for value in fields[-4:])
            boxes.append(box_of(layer, x1, y1, x2, y2))
    return boxes


# DEF

def split_statements(lines):
    statements = {}
    current = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "-":
            current = fields[1].replace("\\", "")
            if current in statements:
                stop(f"{current} is defined twice")
            statements[current] = []
        if current is not None:
            statements[current].append(line.strip())
            if line.rstrip().endswith(";"):
                current = None
    return statements


def read_def(path, widths):
    sections = {}
    header = {}
    with open(path) as source:
        section = None
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] in ("UNITS", "DIEAREA"):
                    header[fields[0]] = fields
                elif fields[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS"):
                    section = fields[0]
                    sections[section] = []
            elif fields[:2] == ["END", section]:
                section = None
            else:
                sections[section].append(line)
    if "UNITS" not in header or "DIEAREA" not in header or "NETS" not in sections:
        stop(f"no units, die or nets in {path}")
    units = int(header["UNITS"][3])
    die = tuple(int(header["DIEAREA"][index]) for index in (2, 3, 6, 7))

    vias = {}
    for name, statement in split_statements(sections.get("VIAS", [])).items():
        vias[name] = generated_via(name, " ".join(statement), widths)
    rules = {}
    for name, statement in split_statements(sections.get("NONDEFAULTRULES", [])).items():
        rules[name] = {layer: int(width) for layer, width in
                       re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", " ".join(statement))}

    # Cells by master and place, special nets by their wires in any order
    components = {}
    for name, statement in split_statements(sections.get("COMPONENTS", [])).items():
        text = " ".join(statement)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
        components[name] = (text.split()[2], place.groups() if place else None)
    special = {}
    for name, statement in split_statements(sections.get("SPECIALNETS", [])).items():
        parts = re.split(r"\s(?:NEW|\+\s*ROUTED|\+\s*FIXED|\+\s*COVER)\s", " ".join(statement).rstrip(" ;"))
        special[name] = sorted(" ".join(part.split()) for part in parts)
    return {
        "path": path, "units": units, "die": die, "vias": vias, "rules": rules,
        "components": components, "special": special, "nets": split_statements(sections["NETS"]),
    }


def generated_via(name, text, widths):
    rects = re.findall(r"\+\s*RECT\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if rects:
        return [box_of(layer, *(int(value) for value in values)) for layer, *values in rects if layer in widths]
    if "VIARULE" not in text or "PATTERN" in text:
        stop(f"via {name} is neither rectangles nor a plain generated array")

    def numbers(keyword, count, default=None):
        match = re.search(r"\+\s*" + keyword + r"\s+" + r"\s+".join([r"(-?\d+)"] * count), text)
        if match is None:
            if default is None:
                stop(f"via {name} has no {keyword}")
            return default
        return [int(value) for value in match.groups()]

    layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", text)
    if layers is None:
        stop(f"via {name} has no LAYERS")
    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
    rows, columns = numbers("ROWCOL", 2, [1, 1])
    origin_x, origin_y = numbers("ORIGIN", 2, [0, 0])
    offsets = numbers("OFFSET", 4, [0, 0, 0, 0])
    half_x = (columns * cut_x + (columns - 1) * space_x) // 2
    half_y = (rows * cut_y + (rows - 1) * space_y) // 2
    boxes = []
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((layers.group(1), bottom_x, bottom_y, offsets[0], offsets[1]),
                                                          (layers.group(2), top_x, top_y, offsets[2], offsets[3])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        boxes.append((layer, x - half_x - enclose_x, y - half_y - enclose_y, x + half_x + enclose_x, y + half_y + enclose_y))
    return boxes


def net_shapes(name, design, widths, tech_vias):
    """Wire, patch and via boxes of one net on the routing layers, as the router's shape iterator gives them."""
    if name not in design["nets"]:
        return []
    tokens = " ".join(design["nets"][name]).replace("(", " ( ").replace(")", " ) ").split()
    rule = {}
    match = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", " ".join(tokens))
    if match:
        if match.group(1) not in design["rules"]:
            stop(f"net {name} uses the unknown rule {match.group(1)}")
        rule = design["rules"][match.group(1)]

    def point(index, last):
        fields = tokens[index + 1:index + 5]
        end = fields.index(")")
        x = last[0] if fields[0] == "*" else int(fields[0])
        y = last[1] if fields[1] == "*" else int(fields[1])
        extension = int(fields[2]) if end == 3 else None
        return (x, y, extension), index + end + 2

    shapes = []
    index = 0
    routing = False
    layer = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            routing = tokens[index + 1] in ROUTING_STARTS
            index += 2
            if routing:
                layer, index, last, width = tokens[index], index + 1, None, None
            continue
        if not routing or token == ";":
            index += 1
            continue
        if token == "NEW":
            layer, index, last, width = tokens[index + 1], index + 2, None, None
            continue
        if width is None:
            taper = token in ("TAPER", "TAPERRULE")
            if layer not in widths:
                stop(f"net {name} routes on the unknown layer {layer}")
            width = widths[layer] if taper else rule.get(layer, widths[layer])
            if token == "TAPER":
                index += 1
                continue
            if token in ("TAPERRULE", "STYLE"):
                index += 2
                continue
        if token == "MASK":
            index += 2
        elif token == "(":
            here, index = point(index, last)
            if last is not None:
                shapes.append(segment(layer, width, last, here, name))
            last = here
        elif token == "VIRTUAL":
            last, index = point(index + 1, last)
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append(box_of(layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index += 7
        else:
            via = design["vias"].get(token, tech_vias.get(token))
            if via is None or last is None:
                stop(f"net {name}: unparsed routing at '{token}'")
            index += 1
            turn = ORIENTATIONS["N"]
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                turn = ORIENTATIONS[tokens[index]]
                index += 1
            for via_layer, x1, y1, x2, y2 in via:
                ax, ay = turn(x1, y1)
                bx, by = turn(x2, y2)
                shapes.append(box_of(via_layer, last[0] + ax, last[1] + ay, last[0] + bx, last[1] + by))
    return shapes


def segment(layer, width, start, end, name):
    half = width // 2
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    begin = half if extension1 is None else extension1
    finish = half if extension2 is None else extension2
    if y1 == y2:
        if x1 > x2:
            begin, finish = finish, begin
        return (layer, min(x1, x2) - begin, y1 - half, max(x1, x2) + finish, y1 + half)
    if x1 == x2:
        if y1 > y2:
            begin, finish = finish, begin
        return (layer, x1 - half, min(y1, y2) - begin, x1 + half, max(y1, y2) + finish)
    stop(f"net {name}: diagonal wire on {layer}")


# SHAPE FILES

def read_boxes(path, layers=None):
    shapes = []
    with open(path) as source:
        header = source.readline().split()
        if len(header) != 2 or header[0] != "units":
            stop(f"{path} does not start with its units")
        for number, line in enumerate(source, start=2):
            fields = line.split()
            if len(fields) != 5 or (layers is not None and fields[0] not in layers):
                stop(f"{path}:{number}: unparsed line: {line.strip()}")
            shapes.append((fields[0], *(int(value) for value in fields[1:])))
    return int(header[1]), shapes


def read_names(path):
    with open(path) as source:
        return [line.strip().replace("\\", "") for line in source if line.strip()]


def write_boxes(path, units, shapes):
    with open(path, "w") as target:
        target.write(f"units {units}\n")
        for shape in shapes:
            target.write(" ".join(str(value) for value in shape) + "\n")


# GROUNDED DEF

def write_grounded(source_path, target_path, shapes):
    """The fresh grounded DEF with its fill objects and fill_ground net replaced by the window fill."""
    found = {"fills": False, "ground": False}
    with open(source_path) as source, open(target_path, "w") as target:
        skip = None
        for line in source:
            if skip == "fills":
                if line.startswith("END FILLS"):
                    target.write(line)
                    skip = None
                continue
            if skip == "ground":
                if line.rstrip().endswith(";"):
                    skip = None
                continue
            fields = line.split()
            if fields[:1] == ["FILLS"]:
                found["fills"] = True
                target.write(f"FILLS {len(shapes)} ;\n")
                for layer, x1, y1, x2, y2 in shapes:
                    target.write(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n")
                skip = "fills"
                continue
            if fields[:2] == ["-", "fill_ground"]:
                found["ground"] = True
                target.write(line)
                for number, (layer, x1, y1, x2, y2) in enumerate(shapes):
                    keyword = "+ ROUTED" if number == 0 else "NEW"
                    tail = " ;" if number == len(shapes) - 1 else ""
                    if x2 - x1 > y2 - y1:
                        middle = (y1 + y2) // 2
                        path = f"{y2 - y1} + SHAPE FILLWIRE ( {x1} {middle} ) ( {x2} {middle} )"
                    else:
                        middle = (x1 + x2) // 2
                        path = f"{x2 - x1} + SHAPE FILLWIRE ( {middle} {y1} ) ( {middle} {y2} )"
                    target.write(f"      {keyword} {layer} {path}{tail}\n")
                skip = None if line.rstrip().endswith(";") else "ground"
                continue
            target.write(line)
    if not all(found.values()):
        stop(f"no fill section or fill_ground net in {source_path}")


# WINDOWS

class Grid:
    def __init__(self, die, size):
        self.x0, self.y0 = die[0], die[1]
        self.die = die
        self.size = size

    def cells(self, box, grow=0):
        """Grid cells that the box, grown on each side, overlaps with some area."""
        _, x1, y1, x2, y2 = box
        return [(column, row)
                for column in range((x1 - grow - self.x0) // self.size, (x2 + grow - 1 - self.x0) // self.size + 1)
                for row in range((y1 - grow - self.y0) // self.size, (y2 + grow - 1 - self.y0) // self.size + 1)]

    def box(self, layer, cell):
        column, row = cell
        x1 = self.x0 + column * self.size
        y1 = self.y0 + row * self.size
        return (layer, max(x1, self.die[0]), max(y1, self.die[1]),
                min(x1 + self.size, self.die[2]), min(y1 + self.size, self.die[3]))


def too_near(a, b, space):
    """Closer than space in both axes, the test the fill tool prunes with."""
    gap_x = max(a[1] - b[3], b[1] - a[3])
    gap_y = max(a[2] - b[4], b[2] - a[4])
    return gap_x < space and gap_y < space


def area(shapes):
    return sum((x2 - x1) * (y2 - y1) for _, x1, y1, x2, y2 in shapes)


def main():
    parser = argparse.ArgumentParser(description="Metal fill of a metal-only change: the released fill, refilled in "
                                                 "the windows that the changed nets cross")
    parser.add_argument("--released", required=True, help="the released level's fill folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the changed level's routed DEF")
    parser.add_argument("--touched", required=True, help="the rerouted nets, one name a line")
    parser.add_argument("--window", type=float, required=True, help="window side (um), on a grid from the die origin")
    parser.add_argument("--fresh", required=True, help="folder of the changed DEF's own fill: metal_shapes.txt, "
                                                       "keepout_shapes.txt, grounded.def")
    parser.add_argument("--keepout-nets", required=True, help="the changed DEF's keep-out nets")
    parser.add_argument("--rules", required=True, help="the fill rules of this run")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="metal fill layers, bottom up")
    parser.add_argument("--change-layers", nargs="+", required=True,
                        help="fill layers whose masks the change may alter; the rest keep the released fill whole")
    parser.add_argument("--keepout", type=float, required=True, help="um kept on a keep-out net's own layer")
    parser.add_argument("--adjacent", type=float, required=True, help="um kept on the layers above and below")
    parser.add_argument("--touched-keepout", nargs="+", default=[], metavar="LAYER",
                        help="layers on which the fresh fill keeps the keep-out's distances from the touched nets")
    parser.add_argument("--out", required=True, help="folder for metal_shapes.txt, keepout_shapes.txt, grounded.def, "
                                                     "windows.txt and windows.rpt")
    args = parser.parse_args()

    released = {name: os.path.join(args.released, name) for name in
                ("metal_shapes.txt", "keepout_shapes.txt", "keepout_nets.txt", "layout/fill_rules.json", f"layout/{args.top}.def")}
    fresh = {name: os.path.join(args.fresh, name) for name in ("metal_shapes.txt", "keepout_shapes.txt", "grounded.def")}
    for path in [*released.values(), *fresh.values(), args.def_path, args.touched, args.keepout_nets, args.rules, args.tech_lef]:
        if not os.path.isfile(path):
            stop(f"no file {path}")

    # RULES
    with open(args.rules) as source:
        rules = json.load(source)
    with open(released["layout/fill_rules.json"]) as source:
        if json.load(source) != rules:
            stop(f"{args.rules} differs from the released rules, so the two fills do not fit together")
    rules = rules["layers"]
    if set(rules) != set(args.layers):
        stop(f"the fill rules are for {' '.join(rules)}, the layers to fill {' '.join(args.layers)}")
    frozen = [layer for layer in args.layers if layer not in args.change_layers]
    if set(args.change_layers) - set(args.layers):
        stop(f"change layers {' '.join(args.change_layers)} are not all fill layers")

    # LAYOUTS
    old_units, _ = read_boxes(released["metal_shapes.txt"], rules)
    tech_widths, tech_vias = read_tech(args.tech_lef, old_units)
    before = read_def(released[f"layout/{args.top}.def"], tech_widths)
    after = read_def(args.def_path, tech_widths)
    units = after["units"]
    if len({before["units"], units, old_units}) != 1:
        stop(f"units differ: released DEF {before['units']}, new DEF {units}, released fill {old_units}")
    if before["die"] != after["die"]:
        stop(f"die {before['die']} became {after['die']}")
    window = round(args.window * units)
    if window <= 0:
        stop(f"window {args.window} um")

    # TOUCHED NETS
    touched = sorted(set(read_names(args.touched)))
    if not touched:
        stop(f"no net in {args.touched}")
    unknown = [name for name in touched if name not in before["nets"] and name not in after["nets"]]
    if unknown:
        stop(f"touched nets in neither DEF ({len(unknown)}): {' '.join(unknown[:5])}")
    only_before = [name for name in touched if name not in after["nets"]]
    only_after = [name for name in touched if name not in before["nets"]]
    # A kept wire may pass from one touched net to another, so the touched
    # nets' shapes on a frozen layer are compared together, as the mask sees them.
    for layer in frozen:
        old_shapes = Counter(shape for name in touched
                             for shape in net_shapes(name, before, tech_widths, tech_vias) if shape[0] == layer)
        new_shapes = Counter(shape for name in touched
                             for shape in net_shapes(name, after, tech_widths, tech_vias) if shape[0] == layer)
        if old_shapes != new_shapes:
            rerouted = [name for name in touched if
                        sorted(shape for shape in net_shapes(name, before, tech_widths, tech_vias) if shape[0] == layer)
                        != sorted(shape for shape in net_shapes(name, after, tech_widths, tech_vias) if shape[0] == layer)]
            stop(f"touched nets with other wires on {layer}, whose mask stays as released "
                 f"({sum((old_shapes - new_shapes).values())} shapes gone, {sum((new_shapes - old_shapes).values())} new; "
                 f"nets {' '.join(rerouted[:5])})")

    # UNCHANGED OUTSIDE THE LIST
    # Released fill is kept beside every other net, so each of them must keep
    # its wires; the text is compared first and the shapes only where it differs.
    problems = []
    moved = sorted(name for name in set(before["components"]) | set(after["components"])
                   if before["components"].get(name) != after["components"].get(name))
    if moved:
        problems.append(f"components moved, added or removed ({len(moved)}): {' '.join(moved[:3])}")
    redrawn = sorted(name for name in set(before["special"]) | set(after["special"])
                     if before["special"].get(name) != after["special"].get(name))
    if redrawn:
        problems.append(f"special nets with other wires ({len(redrawn)}): {' '.join(redrawn)}")
    listed = set(touched)
    changed = []
    for name in sorted(set(before["nets"]) | set(after["nets"])):
        if name in listed or before["nets"].get(name) == after["nets"].get(name):
            continue
        if name not in before["nets"] or name not in after["nets"]:
            changed.append(name)
        elif sorted(net_shapes(name, before, tech_widths, tech_vias)) != sorted(net_shapes(name, after, tech_widths, tech_vias)):
            changed.append(name)
    if changed:
        problems.append(f"nets outside {args.touched} with other wires ({len(changed)}): {' '.join(changed[:5])}")
    for problem in problems:
        print(f"fill-windows: {problem}")
    if problems:
        stop("the new DEF changes more than the touched nets")

    # READER AGAINST THE ROUTER
    # The keep-out wires were written by the router from each DEF, so they
    # show whether this reader sees the same wires and vias.
    keepout_before = set(read_names(released["keepout_nets.txt"]))
    keepout_after = set(read_names(args.keepout_nets))
    for design, nets, path in ((before, keepout_before, released["keepout_shapes.txt"]),
                               (after, keepout_after, fresh["keepout_shapes.txt"])):
        absent = sorted(nets - set(design["nets"]))
        if absent:
            stop(f"keep-out nets not in {design['path']}: {' '.join(absent[:5])}")
        read = Counter(shape for name in nets for shape in net_shapes(name, design, tech_widths, tech_vias))
        wire_units, wires = read_boxes(path)
        router = Counter(wires)
        if wire_units != units or read != router:
            stop(f"{sum((read - router).values())} shapes read from {design['path']} and "
                 f"{sum((router - read).values())} written by the router in {path} do not match")
    print(f"fill-windows: {len(keepout_after)} keep-out nets read as the router wrote them, "
          f"{len(keepout_before ^ keepout_after)} entered or left the keep-out")

    # WINDOWS
    # Each shape of a touched net marks the windows within its reach on its own
    # layer, and a keep-out net's shapes also on the layers above and below.
    # Nets that entered or left the keep-out count as touched. Layers outside
    # the change get no window, so their masks stay as released.
    wire_space = {layer: round(rules[layer]["non-opc"]["space_to_non_fill"] * units) for layer in args.layers}
    keepout = round(args.keepout * units)
    adjacent = round(args.adjacent * units)
    grid = Grid(after["die"], window)
    windows = {layer: set() for layer in args.layers}
    drivers = sorted(listed | (keepout_before ^ keepout_after))
    for name in drivers:
        guarded = name in keepout_before or name in keepout_after
        for design in (before, after):
            for shape in net_shapes(name, design, tech_widths, tech_vias):
                if shape[0] not in args.layers:
                    continue
                index = args.layers.index(shape[0])
                reach = [(shape[0], max(wire_space[shape[0]], keepout if guarded else 0))]
                if guarded:
                    reach += [(args.layers[other], max(wire_space[args.layers[other]], adjacent))
                              for other in (index - 1, index + 1) if 0 <= other < len(args.layers)]
                elif shape[0] in args.touched_keepout:
                    reach += [(args.layers[other], max(wire_space[args.layers[other]], adjacent))
                              for other in (index - 1, index + 1)
                              if 0 <= other < len(args.layers) and args.layers[other] in args.touched_keepout]
                for layer, grow in reach:
                    if layer in args.change_layers:
                        windows[layer].update(grid.cells(shape, grow))

    # MERGE
    # A released shape that reaches into a window goes whole, and a fresh shape
    # that reaches into one comes whole, so no shape is cut at a window edge.
    # A fresh shape closer than the fill space to a kept released one stays out.
    _, old = read_boxes(released["metal_shapes.txt"], rules)
    fresh_units, new = read_boxes(fresh["metal_shapes.txt"], rules)
    if fresh_units != units:
        stop(f"units of {fresh['metal_shapes.txt']} are {fresh_units}, not {units}")
    # TOUCHED NETS' KEEP-OUT
    # On the layers named by --touched-keepout, the fresh fill in the windows
    # keeps the keep-out's distances from every shape of a touched net, as
    # the block's fill does from the recurrence's nets: the change's new
    # routes are its long wires. Other layers keep their fill, so that no
    # mask changes for the fill alone.
    unknown = set(args.touched_keepout) - set(args.change_layers)
    if unknown:
        stop(f"touched keep-out on layers outside the change: {' '.join(sorted(unknown))}")
    guards = {layer: {} for layer in args.layers}
    if args.touched_keepout:
        for name in touched:
            for shape in net_shapes(name, after, tech_widths, tech_vias):
                if shape[0] not in args.layers:
                    continue
                index = args.layers.index(shape[0])
                reach = [(shape[0], keepout)] + [(args.layers[other], adjacent) for other in (index - 1, index + 1)
                                                 if 0 <= other < len(args.layers)]
                reach = [(layer, grow) for layer, grow in reach if layer in args.touched_keepout]
                for layer, grow in reach:
                    for cell in grid.cells(shape, grow):
                        guards[layer].setdefault(cell, []).append((shape, grow))
    guarded_out = 0

    merged = []
    rows = []
    for layer in args.layers:
        marked = windows[layer]
        space = round(rules[layer]["non-opc"]["space_to_fill"] * units)
        kept = []
        replaced = []
        for shape in (item for item in old if item[0] == layer):
            (replaced if any(cell in marked for cell in grid.cells(shape)) else kept).append(shape)
        near = {}
        for shape in kept:
            for cell in grid.cells(shape, space):
                near.setdefault(cell, []).append(shape)
        placed = []
        dropped = 0
        for shape in (item for item in new if item[0] == layer):
            cells = grid.cells(shape)
            if not any(cell in marked for cell in cells):
                continue
            if any(too_near(shape, other, space) for cell in cells for other in near.get(cell, ())):
                dropped += 1
            elif any(too_near(shape, guard, grow) for cell in cells for guard, grow in guards[layer].get(cell, ())):
                guarded_out += 1
            else:
                placed.append(shape)
        merged += kept + placed
        before_set = Counter(item for item in old if item[0] == layer)
        after_set = Counter(kept + placed)
        removed = list((before_set - after_set).elements())
        added = list((after_set - before_set).elements())
        rows.append((layer, marked, replaced, placed, dropped, removed, added, area(kept + placed)))

    # SPACING AROUND THE WINDOWS
    # Checked apart from the merge, pair by pair in 10 um buckets, for every
    # shape within a window or a fill shape's length of one.
    bucket = 10 * units
    for layer in args.layers:
        shape_rules = rules[layer]["non-opc"]
        space = round(shape_rules["space_to_fill"] * units)
        reach = space + round(max(shape_rules["width"] + shape_rules["height"]) * units)
        table = {}
        for shape in (item for item in merged if item[0] == layer):
            if not any(cell in windows[layer] for cell in grid.cells(shape, reach)):
                continue
            _, x1, y1, x2, y2 = shape
            for column in range((x1 - space) // bucket, (x2 + space) // bucket + 1):
                for row in range((y1 - space) // bucket, (y2 + space) // bucket + 1):
                    table.setdefault((column, row), []).append(shape)
        for shapes in table.values():
            for first in range(len(shapes)):
                for second in range(first + 1, len(shapes)):
                    if too_near(shapes[first], shapes[second], space):
                        stop(f"{layer} fill {shapes[first][1:]} and {shapes[second][1:]} are closer than "
                             f"{space / units} um")

    # OUTPUTS
    os.makedirs(args.out, exist_ok=True)
    write_boxes(os.path.join(args.out, "metal_shapes.txt.new"), units, merged)
    write_grounded(fresh["grounded.def"], os.path.join(args.out, "grounded.def.new"), merged)
    shutil.copyfile(fresh["keepout_shapes.txt"], os.path.join(args.out, "keepout_shapes.txt"))
    write_boxes(os.path.join(args.out, "windows.txt"), units,
                [grid.box(layer, cell) for layer in args.layers for cell in sorted(windows[layer])])

    die_area = (after["die"][2] - after["die"][0]) * (after["die"][3] - after["die"][1])
    square = units * units
    lines = [
        f"window {args.window:g} um on a grid from the die origin ({after['die'][0] / units:g}, {after['die'][1] / units:g})",
        f"touched nets: {len(touched)} ({len(only_before)} only in the released DEF, {len(only_after)} only in the new one)",
        f"keep-out nets: {len(keepout_after)}, {len(keepout_before - keepout_after)} left and "
        f"{len(keepout_after - keepout_before)} entered since the release",
        f"layers kept as released: {' '.join(frozen) if frozen else 'none'}",
        f"touched nets' keep-out: " + (f"{guarded_out} fresh shapes left out beside them on "
                                        f"{' '.join(args.touched_keepout)}" if args.touched_keepout else "none"),
        "",
        f"{'layer':10} {'windows':>7} {'window um2':>10} {'replaced':>8} {'placed':>7} {'dropped':>7} "
        f"{'removed':>7} {'added':>6} {'removed um2':>11} {'added um2':>9} {'fill %':>7} {'released %':>10}",
    ]
    old_area = {layer: area([item for item in old if item[0] == layer]) for layer in args.layers}
    for layer, marked, replaced, placed, dropped, removed, added, fill_area in rows:
        window_area = area([grid.box(layer, cell) for cell in marked])
        lines.append(f"{layer:10} {len(marked):7d} {window_area / square:10.0f} {len(replaced):8d} {len(placed):7d} "
                     f"{dropped:7d} {len(removed):7d} {len(added):6d} {area(removed) / square:11.1f} "
                     f"{area(added) / square:9.1f} {100.0 * fill_area / die_area:7.3f} "
                     f"{100.0 * old_area[layer] / die_area:10.3f}")
    lines += [
        "",
        "replaced: released shapes reaching into a window; placed: fresh shapes reaching into one; dropped: fresh "
        "shapes too near a kept released one",
        "removed and added: shapes of the released fill gone and new shapes, whatever their window",
    ]
    with open(os.path.join(args.out, "windows.rpt"), "w") as target:
        target.write("\n".join(lines) + "\n")
    os.replace(os.path.join(args.out, "grounded.def.new"), os.path.join(args.out, "grounded.def"))
    os.replace(os.path.join(args.out, "metal_shapes.txt.new"), os.path.join(args.out, "metal_shapes.txt"))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
