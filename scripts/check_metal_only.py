import argparse
import re
import sys


def fail(message):
    print(f"check-metal-only: FAIL {message}")
    sys.exit(1)


# DEF
def read_def(path):
    header = []
    components = {}
    nets = {}
    special = []
    section = None
    text = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                # GCELLGRID is the global router's working grid, drawn on no mask.
                if words[0] in ("DIEAREA", "ROW", "TRACKS"):
                    header.append(stripped)
            elif section == "COMPONENTS":
                text.append(stripped)
                if stripped.endswith(";"):
                    entry = " ".join(text)
                    text = []
                    match = re.match(r"- (\S+) (\S+)(.*);", entry)
                    if not match:
                        fail(f"{path}: unparsed component {entry[:80]}")
                    components[match.group(1)] = (match.group(2), match.group(3).strip())
            elif section == "NETS":
                text.append(stripped)
                if stripped.endswith(";"):
                    entry = " ".join(text)
                    text = []
                    match = re.match(r"- (\S+)(.*);", entry)
                    if not match:
                        fail(f"{path}: unparsed net {entry[:80]}")
                    body = match.group(2)
                    cut = body.find(" + ")
                    connections = body if cut < 0 else body[:cut]
                    pins = re.findall(r"\( (\S+) (\S+) \)", connections)
                    wiring = "" if cut < 0 else body[cut:]
                    nets[match.group(1)] = (pins, wiring)
            else:
                special.append(stripped)
    if not components or not nets:
        fail(f"{path}: no components or nets")
    return header, components, nets, special


LAYER = re.compile(r"(?:ROUTED|NEW) (\S+)")


def wire_by_layer(wiring):
    lengths = {}
    vias = {}
    for segment in re.split(r"(?=\b(?:ROUTED|NEW) )", wiring):
        match = LAYER.match(segment)
        if not match:
            continue
        layer = match.group(1)
        points = []
        last = None
        for token in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)|(\b[A-Za-z]\S*)", segment[match.end():]):
            if token.group(3):
                name = token.group(3)
                if name not in ("RECT", "MASK", "VIRTUAL", "STYLE", "SHAPE"):
                    cut = re.match(r"(TopVia\d|Via\d)", name)
                    cut = cut.group(1) if cut else name
                    vias[cut] = vias.get(cut, 0) + 1
                continue
            x, y = token.group(1), token.group(2)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        for first, second in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0) + abs(first[0] - second[0]) + abs(first[1] - second[1])
    return lengths, vias


def main():
    parser = argparse.ArgumentParser(description="A metal-only change against its released layout")
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--may-change", nargs="+", required=True, help="instance patterns whose pins may be rewired")
    parser.add_argument("--receiving", nargs="+", required=True, help="INSTANCE/PIN that take the change's results")
    parser.add_argument("--layers", nargs="+", required=True, help="layers that rerouted nets may use")
    parser.add_argument("--units", type=int, default=1000)
    args = parser.parse_args()

    released = read_def(args.released)
    changed = read_def(args.changed)
    failures = []

    # BASE LAYERS
    if released[0] != changed[0]:
        failures.append("die, rows or tracks differ")
    if released[3] != changed[3]:
        failures.append("pins or special nets (grid) differ")
    for name, entry in released[1].items():
        if changed[1].get(name) != entry:
            failures.append(f"component {name}: {entry} became {changed[1].get(name)}")
    for name in changed[1]:
        if name not in released[1]:
            failures.append(f"component {name} added")

    # CONNECTIONS
    def pin_nets(nets):
        found = {}
        for net, (pins, _) in nets.items():
            for cell, pin in pins:
                found[(cell, pin)] = net
        return found

    allowed_pins = {tuple(item.replace("[", "\\[").replace("]", "\\]").rsplit("/", 1)) for item in args.receiving}
    patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in args.may_change]
    before, after = pin_nets(released[2]), pin_nets(changed[2])
    rewired = set()
    for key in set(before) | set(after):
        if before.get(key) == after.get(key):
            continue
        if key in allowed_pins or any(pattern.match(key[0]) for pattern in patterns):
            rewired.add(key)
            continue
        failures.append(f"pin {key[0]}/{key[1]}: net {before.get(key)} became {after.get(key)}")
    missing = allowed_pins - rewired
    for cell, pin in sorted(missing):
        failures.append(f"receiving pin {cell}/{pin} was not rewired")

    # WIRES
    touched = {before.get(key) for key in rewired} | {after.get(key) for key in rewired}
    touched.discard(None)
    moved = 0
    added = {}
    removed = {}
    via_added = {}
    via_removed = {}
    for net, (pins, wiring) in changed[2].items():
        old = released[2].get(net)
        if net in touched:
            lengths, vias = wire_by_layer(wiring)
            for layer in list(lengths) + list(vias):
                if layer not in args.layers:
                    failures.append(f"rerouted net {net} uses {layer}")
            for layer, length in lengths.items():
                added[layer] = added.get(layer, 0) + length
            for layer, count in vias.items():
                via_added[layer] = via_added.get(layer, 0) + count
            if old:
                old_lengths, old_vias = wire_by_layer(old[1])
                for layer, length in old_lengths.items():
                    removed[layer] = removed.get(layer, 0) + length
                for layer, count in old_vias.items():
                    via_removed[layer] = via_removed.get(layer, 0) + count
            continue
        if old is None:
            failures.append(f"net {net} added without a rewired pin")
        elif old[1] != wiring:
            moved += 1
            if moved <= 5:
                failures.append(f"net {net} kept its pins but its wires moved")
    for net in released[2]:
        if net not in changed[2] and net not in touched:
            failures.append(f"net {net} removed")
    if moved > 5:
        failures.append(f"{moved} nets in all kept their pins but their wires moved")

    print(f"components {len(changed[1])} unchanged in master and place")
    print(f"pins rewired {len(rewired)}")
    print(f"nets rerouted {len(touched)}")
    for layer in sorted(set(added) | set(removed)):
        print(f"wire {layer} before {removed.get(layer, 0) / args.units:.1f} um after {added.get(layer, 0) / args.units:.1f} um")
    for layer in sorted(set(via_added) | set(via_removed)):
        print(f"vias {layer} before {via_removed.get(layer, 0)} after {via_added.get(layer, 0)}")
    for message in failures:
        print(f"FAIL {message}")
    if failures:
        print("check-metal-only: FAIL")
        sys.exit(1)
    print("check-metal-only: PASS")


if __name__ == "__main__":
    main()
