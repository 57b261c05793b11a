#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

UTILIZATION_TOLERANCE = 1.0  # percentage points
RATIO_TOLERANCE = 0.01
FLUSH_TOLERANCE = 0.5  # um, one site
PIN_TOLERANCE = 0.005  # um, the manufacturing grid
ROW_ORIENT = {"north": "N", "spine_up": "FS", "spine_low": "N", "south": "FS"}
ROW_FACES = {"north": "south", "spine_up": "north", "spine_low": "south", "south": "north"}


class InputError(Exception):
    pass


# READERS

def read_settings(path):
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"([A-Z_][A-Z0-9_]*)\s*\??=\s*(.*)", line)
        if not match:
            raise InputError(f"{path}:{number}: unread line: {line}")
        settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lefs(paths):
    sizes, sites, pin_rects, uses = {}, {}, {}, {}
    for path in paths:
        macro = site = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
                pin_rects[macro] = []
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "USE" and pin:
                uses[(macro, pin)] = words[1]
            elif words[0] == "RECT" and pin and macro:
                pin_rects[macro].append((pin, [float(value) for value in words[1:5]]))
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == site:
                    site = None
    return sizes, sites, pin_rects, uses


def def_statements(path, section):
    inside = False
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " ") and stripped.endswith(";"):
                inside = True
            continue
        if stripped == "END " + section:
            return
        statement += " " + stripped
        if stripped.endswith(";"):
            yield statement.strip()
            statement = ""
    if not inside:
        raise InputError(f"{path}: no {section} section")
    raise InputError(f"{path}: {section} section does not end")


def read_def(path, placed=True):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            layout["units"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            layout["die"] = numbers[:4]
        elif line.startswith("ROW "):
            row = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", line.strip())
            if not row:
                raise InputError(f"{path}: unread row: {line.strip()[:120]}")
            layout["rows"].append((row.group(1), *[int(value) for value in row.groups()[1:]]))
        elif line.startswith("COMPONENTS"):
            break
    if "units" not in layout or "die" not in layout or not layout["rows"]:
        raise InputError(f"{path}: no units, die area or rows")
    units = layout["units"]
    layout["die"] = [value / units for value in layout["die"]]

    component = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)?"
                           r"(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+))?"
                           r"(?: \+ \w+(?: \S+)?)* ;")
    for statement in def_statements(path, "COMPONENTS"):
        match = component.fullmatch(statement)
        if not match:
            raise InputError(f"{path}: unread component: {statement[:120]}")
        name, master, status, x, y, orient = match.groups()
        if status is None:
            if placed:
                raise InputError(f"{path}: component {name} is not placed")
            x = y = 0
        layout["components"][name] = (master, int(x) / units, int(y) / units, orient)

    for statement in def_statements(path, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise InputError(f"{path}: unread pin: {statement[:120]}")
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not placed:
            continue
        if not layer or not place:
            raise InputError(f"{path}: pin {match.group(1)} has no layer or place")
        layout["pins"][match.group(1)] = (layer.group(1), int(place.group(1)) / units,
                                          int(place.group(2)) / units, match.group(2))

    for statement in def_statements(path, "NETS"):
        match = re.match(r"- (\S+)((?: \( [^)]* \))*)", statement)
        if not match:
            raise InputError(f"{path}: unread net: {statement[:120]}")
        terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        layout["nets"][match.group(1)] = terms
    return layout


def read_pin_order(path):
    order = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[1] not in ("west", "east", "north", "south") or not fields[2].isdigit():
            raise InputError(f"{path}:{number}: unread line")
        if fields[0] in order:
            raise InputError(f"{path}:{number}: {fields[0]} is listed twice")
        order[fields[0]] = (fields[1], int(fields[2]), float(fields[3]), fields[4])
    return order


# GEOMETRY

def macro_row(name):
    found = re.search(r"u_band([01])\W+u_tap([01])\W+u_(act|lrn)_table\W", name)
    if found:
        band, slot, role = int(found.group(1)), int(found.group(2)), found.group(3)
    else:
        found = re.search(r"u_band([01])\W+u_delay\W", name)
        if not found:
            return None, None
        band, slot, role = int(found.group(1)), 2, "dly"
    if band == 0:
        return ("spine_up" if role == "lrn" else "north"), slot
    return ("spine_low" if role == "lrn" else "south"), slot


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0
        self.run = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.run += 1
        if not passed:
            self.failed += 1


def run(args):
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    sizes, sites, pin_rects, uses = read_lefs(args.lef)
    start = read_def(args.floorplan, placed=False)
    placed = read_def(args.placed)
    report = Report()

    def setting(name, kind=str):
        if name not in settings:
            raise InputError(f"{' '.join(args.settings)}: no {name}")
        return kind(settings[name])

    macro_master = setting("MACRO_MASTER")
    site_width, row_height = sites[setting("SITE_NAME")]
    die = placed["die"]
    units = placed["units"]
    core = [min(x for _site, x, _y, _count, _step in placed["rows"]) / units,
            min(y for _site, _x, y, _count, _step in placed["rows"]) / units,
            max(x + count * step for _site, x, _y, count, step in placed["rows"]) / units,
            max(y for _site, _x, y, _count, _step in placed["rows"]) / units + row_height]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    for layout, path in ((start, args.floorplan), (placed, args.placed)):
        for name, (master, *_rest) in layout["components"].items():
            if master not in sizes:
                raise InputError(f"{path}: {name} is a {master}, which no LEF describes")

    # OUTLINE AND UTILIZATION
    area = sum(sizes[master][0] * sizes[master][1] for master, *_rest in start["components"].values())
    utilization = 100.0 * area / (core_width * core_height)
    target = setting("CORE_UTILIZATION", float)
    report.check("starting utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% against {target:.0f}% +- {UTILIZATION_TOLERANCE}")
    ratio = core_width / core_height
    wanted = setting("CORE_WIDTH_RATIO", float)
    report.check("core outline", abs(ratio / wanted - 1) <= RATIO_TOLERANCE and start["die"] == die,
                 f"core {core_width:.2f} x {core_height:.2f} um, width {ratio:.3f} times height")
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    # The rows fill the core but for less than one row at the top and bottom.
    fixed_core, fixed_die = settings.get("FIXED_CORE", "").split(), settings.get("FIXED_DIE", "").split()
    if fixed_core or fixed_die:
        if len(fixed_core) != 2 or len(fixed_die) != 2:
            raise InputError("FIXED_CORE and FIXED_DIE need a width and a height each")
        core_fixed = [float(value) for value in fixed_core]
        die_fixed = [float(value) for value in fixed_die]
        report.check("fixed outline", abs(die_width - die_fixed[0]) < 1e-6 and abs(die_height - die_fixed[1]) < 1e-6
                     and abs(core_width - core_fixed[0]) < 1e-6 and 0 <= core_fixed[1] - core_height < row_height,
                     f"rows {core_width:.2f} x {core_height:.2f} um and die {die_width:.2f} x {die_height:.2f} um "
                     f"against a core of {' x '.join(fixed_core)} and a die of {' x '.join(fixed_die)} um")
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    report.check("die outline", round(die_width * units) == round(wanted * die_height * units)
                 and min(margins) >= setting("DIE_MARGIN", float) - 1e-6,
                 f"die {die_width:.2f} x {die_height:.2f} um, width {die_width / die_height:.4f} times height, "
                 f"margins west/south/east/north {' '.join(f'{value:.2f}' for value in margins)} um")

    # MACROS
    macro_width, macro_height = sizes[macro_master]
    signal_pins = [rect for pin, rect in pin_rects[macro_master] if uses.get((macro_master, pin)) == "SIGNAL"]
    pin_edge = "south" if signal_pins and all(rect[1] < 0.01 for rect in signal_pins) else "mixed"
    report.check("macro pin edge", pin_edge == "south",
                 f"{len(signal_pins)} signal pin shapes of {macro_master}, on the {pin_edge} edge in R0")
    macros = {}
    problems = []
    for name, (master, x, y, orient) in placed["components"].items():
        if master != macro_master:
            continue
        row, slot = macro_row(name)
        if row is None:
            problems.append(f"{name} has no place in the plan")
            continue
        macros[(row, slot)] = (name, x, y, orient)
        if orient != ROW_ORIENT[row]:
            problems.append(f"{name} is {orient}, not {ROW_ORIENT[row]}, so its pins do not face {ROW_FACES[row]}")
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + macro_width > core[2] + 1e-6 or y + macro_height > core[3] + 1e-6:
            problems.append(f"{name} leaves the core")
    if len(macros) != 10:
        problems.append(f"{len(macros)} of 10 macros in their places")
    else:
        for slot in range(3):
            if abs(macros[("north", slot)][2] + macro_height - core[3]) > 1e-3:
                problems.append(f"north slot {slot} is not flush with the core's north edge")
            if abs(macros[("south", slot)][2] - core[1]) > 1e-3:
                problems.append(f"south slot {slot} is not flush with the core's south edge")
            if macros[("north", slot)][1] != macros[("south", slot)][1]:
                problems.append(f"north and south slot {slot} stand at different x")
        for row in ("north", "south"):
            if core[2] - (macros[(row, 2)][1] + macro_width) > FLUSH_TOLERANCE:
                problems.append(f"{row} row is not flush with the core's east edge")
        for slot in range(2):
            for row in ("spine_up", "spine_low"):
                if macros[(row, slot)][1] != macros[("north", slot)][1]:
                    problems.append(f"{row} slot {slot} does not start at the x of the outer rows")
        if macros[("spine_up", 0)][2] < macros[("spine_low", 0)][2] + macro_height:
            problems.append("the spine rows overlap")
    report.check("macros", not problems, "; ".join(problems) or
                 "10 macros in four rows, oriented so the pins face the channels, flush with the core edges")

    west_strip = min(x for _name, x, _y, _o in macros.values()) - core[0] if macros else 0.0
    report.check("west strip", west_strip >= setting("WEST_STRIP_MIN", float),
                 f"{west_strip:.2f} um against at least {setting('WEST_STRIP_MIN')} um")

    # KEEP-OUTS
    halo, halo_pins = setting("MACRO_HALO", float), setting("MACRO_HALO_PINS", float)
    keep_outs = []
    for (row, _slot), (name, x, y, orient) in macros.items():
        below = halo_pins if ROW_FACES[row] == "south" else halo
        above = halo_pins if ROW_FACES[row] == "north" else halo
        keep_outs.append((name, [max(core[0], x - halo), max(core[1], y - below),
                                 min(core[2], x + macro_width + halo), min(core[3], y + macro_height + above)]))
    intruders = []
    for name, (master, x, y, orient) in placed["components"].items():
        if master == macro_master:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = [x, y, x + width, y + height]
        for macro, keep_out in keep_outs:
            if overlaps(box, keep_out):
                intruders.append(f"{name} in the halo of {macro}")
    report.check("halos", not intruders, "; ".join(intruders[:5]) or
                 f"no standard cell within {halo_pins:g} um of a pin edge or {halo:g} um of another edge")

    # PINS
    band = {}
    if len(macros) == 10:
        band[0] = (macros[("spine_up", 0)][2] + macro_height, macros[("north", 0)][2])
        band[1] = (core[1] + macro_height, macros[("spine_low", 0)][2])
        gaps = [(macros[("south", slot)][1] + macro_width, macros[("south", slot + 1)][1]) for slot in range(2)]
    west = (core[0], core[0] + west_strip)
    sides = setting("PIN_LAYER_SIDES")
    ends = setting("PIN_LAYER_ENDS")
    problems = []
    for name, (layer, x, y, _net) in sorted(placed["pins"].items()):
        edge = ("west" if abs(x - die[0]) < 1.0 else "east" if abs(x - die[2]) < 1.0 else
                "south" if abs(y - die[1]) < 1.0 else "north" if abs(y - die[3]) < 1.0 else "inside")
        found = re.match(r"(in|out|obs)([01])_", name)
        if found:
            wanted_edge, low, high, along = ("west" if found.group(1) == "in" else "east"), *band.get(int(found.group(2)), (0, 0)), y
        elif name.startswith("apb_"):
            wanted_edge, (low, high), along = "north", west, x
        elif name in ("clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en"):
            wanted_edge, (low, high), along = "south", west, x
        elif re.fullmatch(r"scan_(in|out)\[\d+\]", name):
            wanted_edge, low, high, along = "south", min(gap[0] for gap in gaps), max(gap[1] for gap in gaps), x
            if not any(gap[0] <= x <= gap[1] for gap in gaps):
                problems.append(f"{name} is not in a gap of the south row")
        else:
            problems.append(f"{name} is not in the plan")
            continue
        wanted_layer = sides if wanted_edge in ("west", "east") else ends
        if edge != wanted_edge or not low <= along <= high:
            problems.append(f"{name} is on the {edge} edge at {along:.1f}, not on the {wanted_edge} edge within {low:.1f}-{high:.1f}")
        if layer != wanted_layer:
            problems.append(f"{name} is on {layer}, not {wanted_layer}")
    report.check("pins", not problems, "; ".join(problems[:5]) or
                 f"{len(placed['pins'])} signal pins on their edges and stretches")

    # PIN ORDER
    order = read_pin_order(args.pin_order)
    problems = []
    for name in sorted(set(order) | set(placed["pins"])):
        if name not in order:
            problems.append(f"{name} is not in the pin order")
            continue
        if name not in placed["pins"]:
            problems.append(f"{name} of the pin order is not a pin")
            continue
        edge, index, along, wanted_layer = order[name]
        layer, x, y, _net = placed["pins"][name]
        placed_along = y if edge in ("west", "east") else x
        placed_edge = ("west" if abs(x - die[0]) < 1.0 else "east" if abs(x - die[2]) < 1.0 else
                       "south" if abs(y - die[1]) < 1.0 else "north" if abs(y - die[3]) < 1.0 else "inside")
        if placed_edge != edge or abs(placed_along - along) > PIN_TOLERANCE or layer != wanted_layer:
            problems.append(f"{name} is at {placed_edge} {placed_along:.3f} on {layer}, "
                            f"the order gives {edge} {along:.3f} on {wanted_layer}")
    for edge in ("west", "east", "north", "south"):
        names = sorted((index, name) for name, (pin_edge, index, _along, _layer) in order.items() if pin_edge == edge)
        if [index for index, _name in names] != list(range(len(names))):
            problems.append(f"the {edge} edge of the pin order is not numbered 0 to {len(names) - 1}")
        places = [order[name][2] for _index, name in names]
        if places != sorted(places):
            problems.append(f"the {edge} edge of the pin order does not run in order of place")
    report.check("pin order", not problems, "; ".join(problems[:5]) or
                 f"{len(order)} pins at the places of {args.pin_order}")

    # TIES
    fanout = setting("TIE_FANOUT", int)
    tie_masters = {setting("TIE_HIGH").split()[0], setting("TIE_LOW").split()[0]}
    ties = {name for name, (master, *_rest) in placed["components"].items() if master in tie_masters}
    loads = {name: 0 for name in ties}
    macro_ties = set()
    for terms in placed["nets"].values():
        drivers = [inst for inst, _pin in terms if inst in ties]
        for driver in drivers:
            loads[driver] += len(terms) - 1
            if any(placed["components"].get(inst, ("",))[0] == macro_master for inst, _pin in terms):
                macro_ties.add(driver)
    worst = max(loads.values()) if loads else 0
    unloaded = [name for name, count in loads.items() if count == 0]
    report.check("tie cells", ties and worst <= fanout and not unloaded,
                 f"{len(ties)} tie cells, {len(macro_ties)} of them on macro pins, largest fanout {worst} "
                 f"against {fanout}, {len(unloaded)} without a load")

    # SCAN CHAINS
    chains = {}
    for number, line in enumerate(open(args.chains), 1):
        if line.startswith("#") or line.startswith("chain\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise InputError(f"{args.chains}:{number}: unread line")
        chains.setdefault(int(fields[0]), []).append(fields)
    wanted_chains = setting("SCAN_CHAINS", int)
    lockup = setting("SCAN_LOCKUP_CELL")
    flops = {name for name, (master, *_rest) in placed["components"].items() if master.startswith("sg13g2_sdf")}
    lengths = [sum(1 for row in chains.get(chain, []) if row[3] != lockup) for chain in range(wanted_chains)]
    listed = [row[2] for rows in chains.values() for row in rows if row[3] != lockup]
    problems = []
    if sorted(chains) != list(range(wanted_chains)):
        problems.append(f"chains {sorted(chains)} in the file")
    if max(lengths) - min(lengths) > 1:
        problems.append(f"lengths {lengths} differ by more than one")
    if len(listed) != len(set(listed)) or set(listed) != flops:
        problems.append(f"{len(set(listed))} listed flip-flops against {len(flops)} in the layout")
    syncs = setting("SCAN_SYNC").split()
    drivers_of = {}
    for net, terms in placed["nets"].items():
        for inst, pin in terms:
            drivers_of.setdefault((inst, pin), net)
    repeaters = {}
    for name, (master, *_rest) in placed["components"].items():
        if master.startswith("sg13g2_buf_"):
            repeaters[name] = ("X", 0)
        elif master.startswith("sg13g2_inv_"):
            repeaters[name] = ("Y", 1)

    def reaches(start_net, inst, pin):
        seen, pending = set(), [(start_net, 0)]
        while pending:
            net, inverted = pending.pop()
            if (net, inverted) in seen or net not in placed["nets"]:
                continue
            seen.add((net, inverted))
            for load, load_pin in placed["nets"][net]:
                if (load, load_pin) == (inst, pin) and not inverted:
                    return True
                if load in repeaters and load_pin == "A":
                    output, inverts = repeaters[load]
                    pending.append((drivers_of.get((load, output)), inverted ^ inverts))
        return False

    for chain in range(wanted_chains):
        rows = sorted(chains.get(chain, []), key=lambda row: int(row[1]))
        if not rows:
            continue
        heads = [row[4] for row in rows]
        if chain == 0:
            cut = heads.index("clk") if "clk" in heads else len(heads)
            if any(clock != "pclk" for clock in heads[:cut]) or rows[cut - 1][3] != lockup:
                problems.append("chain 0 does not start with the pclk flip-flops and a lockup latch")
        if any(fnmatch.fnmatchcase(rows[-1][2], pattern) for pattern in syncs):
            problems.append(f"chain {chain} ends on the synchronizer {rows[-1][2]}")
        previous = placed["pins"].get(f"scan_in[{chain}]", (None, 0, 0, None))[3]
        for row in rows:
            data_pin = "D" if row[3] == lockup else "SCD"
            if not reaches(previous, row[2], data_pin):
                problems.append(f"chain {chain} breaks before {row[2]}")
                break
            previous = drivers_of.get((row[2], "Q"))
        else:
            if not reaches(previous, "PIN", f"scan_out[{chain}]"):
                problems.append(f"chain {chain} does not reach scan_out[{chain}]")
    report.check("scan chains", not problems, "; ".join(problems[:5]) or
                 f"{wanted_chains} chains of {min(lengths)} to {max(lengths)} flip-flops, stitched as listed")

    # ROUTING LAYERS
    top = setting("MAX_ROUTING_LAYER")
    bottom = setting("MIN_ROUTING_LAYER")
    metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    pin_layers = {layer for layer, *_rest in placed["pins"].values()}
    report.check("routing layers", top == "Metal5" and bottom in metals and pin_layers <= set(metals[1:]),
                 f"signals on {bottom} to {top}, pins on {', '.join(sorted(pin_layers))}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, later ones over earlier")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        report = run(args)
    except (InputError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL cannot check: {error}")
        return 2
    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} of {report.run} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
