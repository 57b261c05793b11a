#!/usr/bin/env python3
"""Check the hand-off folder as a whole against the final DEF.

Every view must be there and not empty. The LEF macro must have the die's
size and exactly the DEF's pins, supplies included, each signal pin at the
edge, place and layer of the pin order. Each Liberty model, both
netlists and the DEF must name the same signal ports. Both constraint files
must create every clock. The GDS must start with a GDS header and equal the
fill stage's GDS, and each corner's SPEF must name the design. Anything
missing or unreadable fails the check.
"""

import argparse
import filecmp
import os
import re
import sys

SUPPLIES = {"VDD", "VSS"}


class Check:
    def __init__(self):
        self.failures = 0

    def passed(self, text):
        print(f"PASS {text}")

    def failed(self, text):
        print(f"FAIL {text}")
        self.failures += 1

    def compare(self, what, found, wanted):
        missing = sorted(wanted - found)
        extra = sorted(found - wanted)
        if missing or extra:
            parts = []
            if missing:
                parts.append(f"missing {len(missing)}: {' '.join(missing[:8])}")
            if extra:
                parts.append(f"extra {len(extra)}: {' '.join(extra[:8])}")
            self.failed(f"{what}: " + "; ".join(parts))
        else:
            self.passed(f"{what}: {len(found)} match")


def base(name):
    """Port name without its bit index."""
    return re.sub(r"\[\d+\]$", "", name.replace("\\", ""))


def read_text(check, path):
    if not os.path.isfile(path):
        check.failed(f"{os.path.basename(path)}: not in the hand-off folder")
        return None
    if os.path.getsize(path) == 0:
        check.failed(f"{os.path.basename(path)}: empty")
        return None
    with open(path, errors="replace") as handle:
        return handle.read()


def def_ports(text):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (match and units and pins):
        return None, None
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    size = ((x1 - x0) / scale, (y1 - y0) / scale)
    names = set(re.findall(r"^\s*- (\S+) \+ NET", pins.group(1), re.M))
    return size, {name.replace("\\", "") for name in names}


def lef_macro(text, top):
    body = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not body:
        return None, None
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body.group(1), re.M)
    pins = set(re.findall(r"^\s*PIN (\S+)\s*$", body.group(1), re.M))
    return (float(size.group(1)), float(size.group(2))) if size else None, {p.replace("\\", "") for p in pins}


def lef_pin_places(text, top, size):
    body = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    places = {}
    for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body.group(1), re.M | re.S):
        shape = re.search(r"^\s*LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin, re.M)
        if not shape:
            continue
        layer = shape.group(1)
        x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edge = ("west" if x0 < 0.005 else "east" if abs(x1 - size[0]) < 0.005 else
                "south" if y0 < 0.005 else "north" if abs(y1 - size[1]) < 0.005 else "inside")
        places[name.replace("\\", "")] = (edge, y if edge in ("west", "east") else x, layer)
    return places


def read_pin_order(path):
    order = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: unread line")
        order[fields[0]] = (fields[1], float(fields[3]), fields[4])
    return order


def liberty_ports(text, top):
    cell = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(top)}"?\s*\)', text, re.M)
    if not cell:
        return None
    ports = set()
    for kind, name in re.findall(r'^\s*(pin|bus|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)', text[cell.end():], re.M):
        if kind != "pg_pin":
            ports.add(base(name))
    return ports


def verilog_ports(text, top):
    header = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        return None
    return {base(name.strip()) for name in header.group(1).replace("\n", " ").split(",") if name.strip()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--filled-gds", help="the fill stage's GDS, which the hand-off GDS must equal")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--pin-order", required=True)
    args = parser.parse_args()
    check = Check()
    top = args.top

    def_text = read_text(check, args.def_file)
    if def_text is None:
        print("check-handoff: FAIL (no final DEF)")
        return 1
    die, pins = def_ports(def_text)
    if die is None:
        print(f"check-handoff: FAIL (DIEAREA, UNITS or PINS not found in {args.def_file})")
        return 1
    try:
        order = read_pin_order(args.pin_order)
    except (OSError, ValueError) as error:
        print(f"check-handoff: FAIL ({error})")
        return 1
    signals = {base(name) for name in pins - SUPPLIES}
    check.passed(f"final DEF: die {die[0]:.2f} x {die[1]:.2f} um, {len(pins)} pins")

    path = lambda name: os.path.join(args.folder, name)

    lef = read_text(check, path(f"{top}.lef"))
    if lef is not None:
        size, lef_pins = lef_macro(lef, top)
        if lef_pins is None:
            check.failed(f"{top}.lef: no MACRO {top}")
        else:
            if size is None:
                check.failed(f"{top}.lef: no SIZE")
            elif abs(size[0] - die[0]) > 0.005 or abs(size[1] - die[1]) > 0.005:
                check.failed(f"{top}.lef: size {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")
            else:
                check.passed(f"{top}.lef: size {size[0]} x {size[1]} um")
            check.compare(f"{top}.lef pins against the DEF", lef_pins, pins)
            if size is not None:
                places = lef_pin_places(lef, top, size)
                problems = []
                for name, (edge, along, layer) in sorted(order.items()):
                    if name not in places:
                        problems.append(f"{name} has no shape")
                        continue
                    found_edge, found_along, found_layer = places[name]
                    if found_edge != edge or abs(found_along - along) > 0.005 or found_layer != layer:
                        problems.append(f"{name} at {found_edge} {found_along:.3f} on {found_layer}, "
                                        f"the order gives {edge} {along:.3f} on {layer}")
                extra = sorted(set(places) - set(order) - SUPPLIES)
                problems += [f"{name} is not in the pin order" for name in extra]
                if problems:
                    check.failed(f"{top}.lef against the pin order: {'; '.join(problems[:5])}")
                else:
                    check.passed(f"{top}.lef: {len(order)} signal pins at the places of the pin order")

    for corner in args.corners:
        name = f"{top}_{corner}.lib"
        text = read_text(check, path(name))
        if text is None:
            continue
        ports = liberty_ports(text, top)
        if ports is None:
            check.failed(f"{name}: no cell {top}")
        else:
            check.compare(f"{name} ports against the DEF", ports, signals)

    for name in (f"{top}.v", f"{top}_pg.v"):
        text = read_text(check, path(name))
        if text is None:
            continue
        ports = verilog_ports(text, top)
        if ports is None:
            check.failed(f"{name}: no module {top}")
            continue
        wanted = signals | (SUPPLIES if name.endswith("_pg.v") else set())
        check.compare(f"{name} ports against the DEF", ports, wanted)

    for mode in ("func", "shift"):
        name = f"{top}_{mode}.sdc"
        text = read_text(check, path(name))
        if text is None:
            continue
        created = set(re.findall(r"^create_clock .*-name (\S+)", text, re.M))
        missing = [clock for clock in args.clocks if clock not in created]
        if missing:
            check.failed(f"{name}: no create_clock for {' '.join(missing)}")
        else:
            check.passed(f"{name}: clocks {' '.join(args.clocks)}")

    gds = path(f"{top}.gds")
    if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
        check.failed(f"{top}.gds: missing or empty")
    else:
        with open(gds, "rb") as handle:
            header = handle.read(4)
        if header != b"\x00\x06\x00\x02":
            check.failed(f"{top}.gds: no GDS header")
        elif args.filled_gds and not filecmp.cmp(gds, args.filled_gds, shallow=False):
            check.failed(f"{top}.gds: not the filled GDS {args.filled_gds}")
        else:
            check.passed(f"{top}.gds: {os.path.getsize(gds)} bytes"
                         + (", the filled GDS" if args.filled_gds else ""))

    for corner in args.corners:
        name = f"{top}_{corner}.spef"
        spef = read_text(check, path(name))
        if spef is None:
            continue
        if not re.search(rf'^\*DESIGN "?{re.escape(top)}"?', spef, re.M):
            check.failed(f"{name}: no *DESIGN {top}")
        else:
            check.passed(f"{name}: design {top}")

    copied = read_text(check, path(f"{top}.def"))
    if copied is not None and copied != def_text:
        check.failed(f"{top}.def: differs from the final DEF")
    elif copied is not None:
        check.passed(f"{top}.def: equals the final DEF")

    if check.failures:
        print(f"check-handoff: FAIL ({check.failures})")
        return 1
    print("check-handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
