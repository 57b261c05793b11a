import argparse
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
BUFFERS = re.compile(r"sg13g2_buf_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")


def stop(message):
    print(f"spare-plan: FAIL {message}")
    sys.exit(1)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# DEF
def read_def(path):
    cells = {}
    nets = {}
    section = None
    text = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if not match:
                    stop(f"unparsed component: {stripped}")
                cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                text += " " + stripped
                if stripped.endswith(";"):
                    match = re.match(r"\s*- (\S+)(.*)", text)
                    if match:
                        connections = match.group(2).split(" + ")[0]
                        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", connections)
                    text = ""
    pins = {}
    for net, connections in nets.items():
        for cell, pin in connections:
            pins[(cell, pin)] = net
    return units, cells, nets, pins


class Design:
    def __init__(self, path):
        self.units, self.cells, self.nets, self.pins = read_def(path)

    def cell(self, name):
        if name not in self.cells:
            stop(f"no cell {name}")
        return name

    def net_at(self, cell, pin):
        key = (escaped(cell), pin)
        if key not in self.pins:
            stop(f"no net on {cell}/{pin}")
        return self.pins[key]

    def place(self, cell):
        key = cell if cell in self.cells else escaped(cell)
        if key not in self.cells:
            stop(f"no cell {cell}")
        master, x, y = self.cells[key]
        return x / self.units, y / self.units

    def driver(self, net):
        for cell, pin in self.nets[net]:
            if pin in OUTPUTS and cell != "PIN":
                return cell, pin
        return None


# RECEIVING PINS
# The count event enters each OUT_CLIPS clock gate through the enable gate's
# input that carries the band's clip flag, possibly through buffers.
def clip_input(design, band):
    gate = f"u_regs.g_band[{band}].g_counter[0].u_count_gate.u_cell"
    flag = escaped(f"u_band{band}.u_act.out_clip") + "$_DFF_PP0_"
    net = design.net_at(gate, "GATE")
    cell, _ = design.driver(net)
    while BUFFERS.match(design.cells[cell][0]):
        cell, _ = design.driver(design.pins[(cell, "A")])
    found = []
    for (owner, pin), net in design.pins.items():
        if owner != cell or pin in OUTPUTS:
            continue
        source = design.driver(net)
        while source and BUFFERS.match(design.cells[source[0]][0]):
            source = design.driver(design.pins[(source[0], "A")])
        if source and source[0] == flag:
            found.append(pin)
    if len(found) != 1:
        stop(f"band {band}: {len(found)} inputs of {cell} carry the clip flag")
    return cell.replace("\\", ""), found[0]


# THE CHANGE
# Gates in order, each (name, function, inputs, sink, group). Inputs name
# nets of the released layout as ('net', NAME) or earlier gates. A gate with
# a group is taken from that group alone, so that each half of a compare
# stays within one group and only buffers cross between groups.
def nearest_groups(centers, point, count, taken=()):
    order = sorted((group for group in centers if group not in taken), key=lambda group: manhattan(centers[group], point))
    return order[:count]


# A net that carries y_valid with a load to spare: y_valid itself drives as
# many loads as the limit allows, and repair gave it buffered copies.
def valid_copy(design, net, point, max_fanout, avoid=()):
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        loads = [(cell, pin) for cell, pin in design.nets[current] if pin not in OUTPUTS and cell != "PIN"]
        if not inverted and len(loads) < max_fanout and current.replace("\\", "") not in avoid:
            found.append(current)
        for cell, pin in loads:
            master = design.cells[cell][0]
            for kind, flips in ((BUFFERS, False), (INVERTERS, True)):
                if kind.match(master):
                    pending.append((design.pins[(cell, "X" if kind is BUFFERS else "Y")], inverted != flips))
    if not found:
        stop(f"no copy of {net} with fewer than {max_fanout} loads")
    return min(found, key=lambda name: manhattan(design.place(design.driver(name)[0]), point))


def change(design, centers, reach, max_fanout, avoid=()):
    gates = []
    events = []
    receivers = []
    used = set()

    def q(register):
        return ("net", design.net_at(register, "Q"))

    # The west gates of each count event take the group at its clock gate.
    clips = [clip_input(design, band) for band in (0, 1)]
    west = [nearest_groups(centers, design.place(gate), 1)[0] for gate, _ in clips]
    used.update(west)

    for band in (0, 1):
        act = f"u_band{band}.u_act"
        valid = q(f"{act}.y_valid$_DFF_PP0_")
        places = [design.place(f"{act}.y_{part}[{bit}]$_DFF_P_") for part in "iq" for bit in range(14)]
        middle = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
        groups = nearest_groups(centers, middle, 4, used)
        used.update(groups)
        gate, pin = clips[band]
        target = design.place(gate)
        # The two groups nearest the clock gate finish the compares, each
        # with the nearest of the other two beside it.
        groups.sort(key=lambda group: manhattan(centers[group], target))
        first = min(groups[2:], key=lambda group: manhattan(centers[group], centers[groups[0]]))
        second = [group for group in groups[2:] if group != first][0]
        homes = {"i": (groups[0], first), "q": (groups[1], second)}
        # The event group lies within a buffer's reach of both compares and
        # as far toward the clock gate as that allows.
        choices = [group for group in centers if group not in used
                   and max(manhattan(centers[group], centers[homes[part][0]]) for part in "iq") <= reach]
        if not choices:
            stop(f"band {band}: no event group within {reach} um of both compares")
        event_group = min(choices, key=lambda group: manhattan(centers[group], target))
        used.add(event_group)
        lowest = {}
        tops = {}
        for part in ("i", "q"):
            bits = [q(f"{act}.y_{part}[{bit}]$_DFF_P_") for bit in range(14)]
            prefix = f"sym_b{band}_{part}"
            output = f"{act}.out_{part}[0]$_DFF_PP0_"
            near, far = homes[part]
            for pair in range(6):
                high = 12 - 2 * pair
                gates.append((f"{prefix}_zero{pair}", "nor2", [bits[high], bits[high - 1]], None, near if pair < 3 else far))
            gates.append((f"{prefix}_low", "nand3", [f"{prefix}_zero0", f"{prefix}_zero1", f"{prefix}_zero2"], None, near))
            gates.append((f"{prefix}_high", "nand3", [f"{prefix}_zero3", f"{prefix}_zero4", f"{prefix}_zero5"], None, far))
            gates.append((f"{prefix}_high_far", "buf", [f"{prefix}_high"], None, far))
            gates.append((f"{prefix}_zeros", "nor2", [f"{prefix}_low", f"{prefix}_high_far"], None, near))
            gates.append((f"{prefix}_not_lowest", "nand2", [f"{prefix}_zeros", bits[13]], None, near))
            # mux2: S low takes A0
            # Where y is -8192 or -8191, bit 13 is set and bit 13's D equals
            # y_valid, which has no load to spare.
            top_bit = ("net", design.net_at(f"{act}.out_{part}[13]$_DFF_PP0_", "D"))
            tops[part] = top_bit
            gates.append((f"{prefix}_bit0", "mux2", [top_bit, ("net", design.net_at(output, "D")), f"{prefix}_not_lowest"],
                          (output, "D"), near))
            receivers.append((output, "D", f"{prefix}_bit0"))
            # bit 13 set and bit 0 clear, a mux with its A1 on the group's tie
            gates.append((f"{prefix}_sign", "mux2", [bits[13], ("tie", far), bits[0]], None, far))
            gates.append((f"{prefix}_not_lowest_code", "nand2", [f"{prefix}_zeros", f"{prefix}_sign"], None, near))
            gates.append((f"{prefix}_not_lowest_far", "buf", [f"{prefix}_not_lowest_code"], None, near))
            lowest[part] = f"{prefix}_not_lowest_far"

        # COUNT EVENT
        # Formed in the event group, carried west by buffers and ORed with
        # the released clip flag at the clock gate.
        flag = design.net_at(gate, pin)
        prefix = f"sym_b{band}"
        copy = valid_copy(design, valid[1], centers[event_group], max_fanout, avoid)
        events.append((f"{prefix}_lowest", "nand2", [lowest["i"], lowest["q"]], None, event_group))
        events.append((f"{prefix}_no_lowest", "nand2", [f"{prefix}_lowest", ("net", copy)], None, event_group))
        events.append((f"{prefix}_no_lowest_out", "buf", [f"{prefix}_no_lowest"], None, event_group))
        events.append((f"{prefix}_repeat", "repeat", [f"{prefix}_no_lowest_out"], (gate, pin), None))
        # Both sit at the clock gate, where the clip flag already arrives.
        events.append((f"{prefix}_no_flag", "inv", [("net", flag)], (gate, pin, "at"), west[band]))
        events.append((f"{prefix}_event", "nand2", [f"{prefix}_no_flag", f"{prefix}_repeat"], (gate, pin), west[band]))
        receivers.append((gate, pin, f"{prefix}_event"))

    # CONFIG[4]
    address = [q(f"u_bridge.hold_addr[{bit}]$_DFF_P_") for bit in range(10)]
    hold = "u_bridge.read_hold[4]$_DFF_P_"
    near, far = nearest_groups(centers, design.place(hold), 2, used)
    for pair in range(4):
        high = 9 - 2 * pair
        gates.append((f"sym_cfg_zero{pair}", "nor2", [address[high], address[high - 1]], None, near if pair < 3 else far))
    gates.append(("sym_cfg_not_a1", "inv", [address[1]], None, far))
    gates.append(("sym_cfg_low", "nand3", ["sym_cfg_zero0", "sym_cfg_zero1", "sym_cfg_zero2"], None, near))
    gates.append(("sym_cfg_high", "nand3", ["sym_cfg_zero3", address[0], "sym_cfg_not_a1"], None, far))
    gates.append(("sym_cfg_high_far", "buf", ["sym_cfg_high"], None, far))
    gates.append(("sym_cfg_hit", "nor2", ["sym_cfg_low", "sym_cfg_high_far"], None, near))
    # A hit has address bit 0 set, so the mux takes that bit as its 1.
    gates.append(("sym_cfg_bit4", "mux2", [("net", design.net_at(hold, "D")), address[0], "sym_cfg_hit"], (hold, "D"), near))
    receivers.append((hold, "D", "sym_cfg_bit4"))
    return gates + events, receivers


# SPARE TYPES
# Each function with the masters that can build it and the pins its inputs
# take. A pin listed twice gets the same input.
FORMS = {
    "nor2": [("sg13g2_nor2_1", [["A"], ["B"]], "Y", 0),
             ("sg13g2_a21oi_1", [["A1", "A2"], ["B1"]], "Y", 40),
             ("sg13g2_a22oi_1", [["A1", "A2"], ["B1", "B2"]], "Y", 40)],
    "nand2": [("sg13g2_nand2_1", [["A"], ["B"]], "Y", 0),
              ("sg13g2_o21ai_1", [["A1", "A2"], ["B1"]], "Y", 40)],
    "nand3": [("sg13g2_nand3_1", [["A"], ["B"], ["C"]], "Y", 0)],
    "o21ai": [("sg13g2_o21ai_1", [["A1"], ["A2"], ["B1"]], "Y", 0)],
    "mux2": [("sg13g2_mux2_1", [["A0"], ["A1"], ["S"]], "X", 0)],
    "inv": [("sg13g2_inv_1", [["A"]], "Y", 0),
            ("sg13g2_nand2_1", [["A", "B"]], "Y", 40),
            ("sg13g2_nor2_1", [["A", "B"]], "Y", 40)],
    "buf": [("sg13g2_buf_2", [["A"]], "X", 0)],
}


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description="Maps the symmetric saturation onto the spare gates")
    parser.add_argument("--def", dest="def_path", required=True, help="the released routed DEF")
    parser.add_argument("--reach", type=float, required=True, help="um a spare gate may drive")
    parser.add_argument("--buffer-reach", type=float, required=True, help="um a buffer may drive")
    parser.add_argument("--max-fanout", type=int, required=True, help="loads a net may drive")
    parser.add_argument("--exclude", help="spares left out, one name a line, and nets that no copy of y_valid may be "
                        "taken from, as 'net NAME'")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = Design(args.def_path)
    spares = {}
    for name, (master, x, y) in design.cells.items():
        match = re.match(r"spare_(\d+)_(\d+)$", name)
        if match:
            spares[name] = (master, int(match.group(1)), (x / design.units, y / design.units))
    if not spares:
        stop("no spare gate in the layout")
    free = set(spares)
    centers = {}
    for master, group, point in spares.values():
        centers.setdefault(group, []).append(point)
    centers = {group: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for group, points in centers.items()}
    avoid = set()
    if args.exclude:
        with open(args.exclude) as source:
            for line in source:
                words = line.split()
                if len(words) == 2 and words[0] == "net":
                    avoid.add(words[1].replace("\\", ""))
                    continue
                name = line.strip()
                if name not in spares:
                    stop(f"excluded {name} is not a spare")
                free.discard(name)
    gates, receivers = change(design, centers, args.buffer_reach, args.max_fanout, avoid)

    # PLACES
    def where(source):
        if isinstance(source, tuple) and source[0] == "tie":
            return centers[source[1]]
        if isinstance(source, tuple):
            driver = design.driver(source[1])
            if driver is None:
                stop(f"net {source[1]} has no driver")
            return design.place(driver[0])
        return placed[source][2]

    placed = {}
    rows = []
    edits = []

    def take(name, function, inputs, anchor, home):
        best = None
        for master, pins, output, penalty in FORMS[function]:
            for spare in free:
                if spares[spare][0] != master or (home is not None and spares[spare][1] != home):
                    continue
                cost = manhattan(spares[spare][2], anchor) + penalty
                if best is None or cost < best[0]:
                    best = (cost, spare, master, pins, output)
        if best is None and home is not None and function == "buf":
            # A buffer carries a signal out of its group. Taken from another
            # group it makes a detour: where the home group has none that the
            # router can reach, the gate before it drives on.
            print(f"spare-plan: {name} (buf) left out, group {home} has none; its input drives on")
            return False
        if best is None and home is not None:
            # The home group has none left that the router can reach.
            print(f"spare-plan: {name} ({function}) taken outside group {home}")
            return take(name, function, inputs, anchor, None)
        if best is None:
            stop(f"no free spare for {name} ({function})")
        _, spare, master, pins, output = best
        free.discard(spare)
        placed[name] = (spare, output, spares[spare][2])
        for source, names in zip(inputs, pins):
            if isinstance(source, tuple) and source[0] == "tie":
                net = f"spare_{source[1]}_tie_0_net"
                if net not in design.nets:
                    stop(f"no tie net {net}")
            else:
                net = source[1] if isinstance(source, tuple) else name_of(source)
            for pin in names:
                edits.append(("connect", spare, pin, net))
        edits.append(("connect", spare, output, name_of(name)))
        distance = manhattan(spares[spare][2], anchor)
        rows.append((name, function, spare, master, spares[spare][1], distance))
        return True

    def name_of(gate):
        return gate if gate not in renamed else renamed[gate]

    renamed = {}
    for name, function, inputs, sink, home in gates:
        points = [where(source) for source in inputs]
        anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        if function == "repeat":
            # A chain of buffers from the driver toward the sink, each hop
            # within a gate's or a buffer's reach.
            target = design.place(sink[0])
            current, source = where(inputs[0]), inputs[0]
            hop = args.buffer_reach if spares[placed[source][0]][0] == "sg13g2_buf_2" else args.reach
            count = 0
            while manhattan(current, target) > hop:
                choices = [spare for spare in free if spares[spare][0] == "sg13g2_buf_2"
                           and manhattan(spares[spare][2], current) <= hop]
                if not choices:
                    stop(f"{name}: no buffer within {hop} um of {current}")
                spare = min(choices, key=lambda item: manhattan(spares[item][2], target))
                if manhattan(spares[spare][2], target) >= manhattan(current, target):
                    stop(f"{name}: no buffer closer to {target} than {current} ({spare})")
                step = f"{name}{count}"
                take_spare = spares[spare][2]
                free.discard(spare)
                placed[step] = (spare, "X", take_spare)
                edits.append(("connect", spare, "A", name_of(source)))
                edits.append(("connect", spare, "X", step))
                rows.append((step, "buf", spare, "sg13g2_buf_2", spares[spare][1], manhattan(take_spare, current)))
                current, source, hop = take_spare, step, args.buffer_reach
                count += 1
            renamed[name] = name_of(source) if isinstance(source, str) else source[1]
            placed[name] = placed[source] if isinstance(source, str) else None
            continue
        if sink is not None and len(sink) == 3:
            anchor = design.place(sink[0])
        elif sink is not None:
            points.append(design.place(sink[0]))
            anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        if not take(name, function, inputs, anchor, home):
            source = inputs[0]
            renamed[name] = name_of(source) if isinstance(source, str) else source[1]
            placed[name] = placed[source] if isinstance(source, str) else None

    for cell, pin, gate in receivers:
        edits.append(("connect", escaped(cell), pin, name_of(gate)))

    # OUTPUTS
    with open(args.edits, "w") as target:
        for kind, cell, pin, net in edits:
            target.write(f"{kind} {cell} {pin} {net}\n")
    left = {}
    for spare in free:
        left[spares[spare][0]] = left.get(spares[spare][0], 0) + 1
    with open(args.report, "w") as target:
        target.write("gate function spare master group distance_um\n")
        for name, function, spare, master, group, distance in rows:
            target.write(f"{name} {function} {spare} {master} {group} {distance:.0f}\n")
        target.write(f"total {len(rows)} spares used, {len(receivers)} receiving pins\n")
        for master in sorted(left):
            target.write(f"left {master} {left[master]}\n")
    print(f"spare-plan: {len(rows)} spares, {len(receivers)} receiving pins, {len(edits)} connections")


if __name__ == "__main__":
    main()
