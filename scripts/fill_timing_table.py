import argparse
import csv
import fnmatch
import hashlib
import json
import os
import re
import sys

GROUPS = {
    "setup": "setup", "latch setup": "setup", "output setup": "output_setup", "recovery": "recovery",
    "hold": "hold", "latch hold": "hold", "output hold": "output_hold", "removal": "removal",
}
CHECKS = ["setup", "output_setup", "recovery", "hold", "output_hold", "removal"]
ITEM_VALUE = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns\b")


def stop(message):
    print(f"fill-timing: ERROR {message}")
    sys.exit(2)


def read_pairs(path, separator=None):
    if not os.path.isfile(path):
        stop(f"no {path}")
    values = {}
    with open(path) as source:
        for line in source:
            fields = line.split(separator)
            if not fields:
                continue
            if len(fields) != 2:
                stop(f"{path}: unparsed line: {line.rstrip()}")
            try:
                values[fields[0].strip()] = float(fields[1])
            except ValueError:
                stop(f"{path}: unparsed line: {line.rstrip()}")
    return values


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SIGN-OFF FIGURES
def signoff_figures(folder, modes, corners, pattern, registers):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        stop(f"no {report_path}")
    with open(report_path) as source:
        report = json.load(source)
    try:
        items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
        figures = report["figures"]
    except (KeyError, TypeError):
        stop(f"{report_path} has no slack items or figures")

    reference = {}
    for mode in modes:
        for corner in corners:
            key = (mode, corner)
            for check in CHECKS:
                name = f"{check}/{mode}/{corner}"
                match = ITEM_VALUE.match(items.get(name, ""))
                if not match:
                    stop(f"sign-off item {name} missing or unparsed in {report_path}")
                reference[key + (f"{check}_wns",)] = float(match.group(1))
            for check in ("setup", "hold"):
                name = f"{check}_slack_{mode}_{corner}_ns"
                if name not in figures:
                    stop(f"sign-off figure {name} missing in {report_path}")
                reference[key + (f"{check}_slack",)] = float(figures[name])

            # Total negative slack and the recurrence are not reported as
            # figures, so they are taken from the session's endpoint list.
            facts = os.path.join(folder, "timing", mode, corner, "sta.tsv")
            if not os.path.isfile(facts):
                stop(f"no {facts}")
            worst = {}
            recurrence = {}
            with open(facts) as source:
                for line in source:
                    if not line.startswith("slack\t"):
                        continue
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) < 6 or fields[2] not in GROUPS:
                        stop(f"{facts}: unparsed slack line: {line.rstrip()}")
                    group, slack, pin = GROUPS[fields[2]], float(fields[4]), fields[5]
                    worst[(group, pin)] = min(slack, worst.get((group, pin), slack))
                    instance, _, port = pin.rpartition("/")
                    if group == "setup" and port == "D" and fnmatch.fnmatchcase(instance, pattern):
                        recurrence[pin] = min(slack, recurrence.get(pin, slack))
            for check in CHECKS:
                slacks = [slack for (group, _), slack in worst.items() if group == check]
                if not slacks:
                    stop(f"{facts}: no {check} endpoint")
                reference[key + (f"{check}_tns",)] = sum(min(slack, 0.0) for slack in slacks)
            if mode == "func":
                if len(recurrence) != registers:
                    stop(f"{facts}: {len(recurrence)} recurrence endpoints, expected {registers}")
                reference[key + ("recurrence_slack",)] = min(recurrence.values())
    return reference


def corner_scales(folder, corners):
    scales = {}
    for corner in corners:
        path = os.path.join(folder, "parasitics", f"{corner}.spef")
        if not os.path.isfile(path):
            stop(f"no {path}")
        with open(path) as source:
            for number, line in enumerate(source):
                fields = line.split()
                if fields[:1] == ["*C_UNIT"]:
                    if len(fields) != 3 or fields[2] != "PF":
                        stop(f"{path}: unparsed capacitance unit: {line.rstrip()}")
                    scales[corner] = float(fields[1])
                    break
                if number > 100:
                    break
        if corner not in scales:
            stop(f"{path}: no *C_UNIT in its header")
    return scales


# TABLE
def figure_names(mode):
    names = []
    for check in CHECKS:
        names += [f"{check}_wns", f"{check}_tns"]
    names += ["setup_slack", "hold_slack"]
    if mode == "func":
        names.append("recurrence_slack")
    return names


def build(arguments):
    folder = arguments.dir
    problems = []

    # Sign-off must have timed exactly the unfilled layout.
    signoff_def = os.path.join(arguments.signoff, "layout", "final.def")
    if not os.path.isfile(signoff_def):
        stop(f"no {signoff_def}")
    if sha256(signoff_def) != sha256(arguments.unfilled_def):
        problems.append(f"sign-off run {arguments.signoff} timed another layout than {arguments.unfilled_def}")

    reference = signoff_figures(arguments.signoff, arguments.modes, arguments.corners,
                                arguments.recurrence_endpoints, arguments.recurrence_registers)
    scales = corner_scales(arguments.signoff, arguments.corners)

    # The grounded DEF must hold the unfilled layout and the fill net.
    layouts = {state: read_pairs(os.path.join(folder, f"signoff_{state}.layout")) for state in ("before", "after")}
    for field in ("instances", "signal_nets", "placement_sum"):
        if layouts["before"][field] != layouts["after"][field]:
            problems.append(f"the grounded DEF differs from the unfilled one in {field}")
    if layouts["after"]["fill_ground_boxes"] == 0:
        problems.append("the grounded DEF has no shape on a fill_ground net")
    capacitance = read_pairs(os.path.join(folder, "capacitance.rpt"))
    if capacitance["after_total_pf"] <= capacitance["before_total_pf"]:
        problems.append("the extraction does not see the fill (total capacitance "
                        f"{capacitance['before_total_pf']:.3f} pF without, {capacitance['after_total_pf']:.3f} pF with)")

    rows = []
    costs = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            sessions = {state: read_pairs(os.path.join(folder, f"{state}_{mode}_{corner}.tsv"), "\t")
                        for state in ("before", "after")}
            for name in figure_names(mode):
                for state in sessions:
                    if name not in sessions[state]:
                        stop(f"{state}_{mode}_{corner}.tsv has no {name}")
                signoff = reference[(mode, corner, name)]
                before, after = sessions["before"][name], sessions["after"][name]
                cost = before - after
                costs.append(cost)
                if abs(before - signoff) > arguments.tolerance:
                    problems.append(f"{mode} {corner} {name}: {before:.4f} ns here, {signoff:.4f} ns in sign-off")
                rows.append(dict(revision=arguments.revision, mode=mode, corner=corner, figure=name,
                                 signoff_no_fill=signoff, own_no_fill=before, own_fill=after,
                                 fill_cost=cost, with_fill=signoff - cost))
    if all(abs(cost) < 1e-6 for cost in costs):
        problems.append("the extraction does not see the fill (every figure has a cost of 0)")

    # Cost in the flow's scale
    scale_rows = []
    for mode, role, name in (("func", "slow", "setup_slack"), ("func", "slow", "recurrence_slack"),
                             ("shift", "slow", "setup_slack"), ("func", "fast", "hold_slack"),
                             ("shift", "fast", "hold_slack")):
        corner = arguments.flow_corner[role]
        if mode not in arguments.modes or corner not in arguments.corners:
            continue
        flow = {state: read_pairs(os.path.join(folder, f"flow_{state}_{mode}_{role}.tsv"), "\t")
                for state in ("before", "after")}
        flow_cost = flow["before"][name] - flow["after"][name]
        signoff_cost = next(row["fill_cost"] for row in rows
                            if (row["mode"], row["corner"], row["figure"]) == (mode, corner, name))
        ratio = signoff_cost / flow_cost if abs(flow_cost) >= 0.0005 else None
        scale_rows.append(dict(revision=arguments.revision, mode=mode, corner=corner, figure=name,
                               flow_no_fill=flow["before"][name], flow_fill=flow["after"][name],
                               flow_cost=flow_cost, signoff_cost=signoff_cost, ratio=ratio))

    write_outputs(arguments, rows, scale_rows, scales, capacitance, problems)
    if problems:
        print(f"fill-timing: FAIL {arguments.revision}: the timing does not reproduce sign-off, or the fill is not seen")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"fill-timing: {arguments.revision} reproduces sign-off within {1000 * arguments.tolerance:g} ps "
          f"on {len(rows)} figures")
    return 0


def write_outputs(arguments, rows, scale_rows, scales, capacitance, problems):
    folder = arguments.dir
    lines = [f"Fill timing, {arguments.revision}", ""]
    lines.append(f"sign-off run {arguments.signoff}")
    lines.append("corner scale (sign-off's *C_UNIT): " + ", ".join(f"{corner} {scales[corner]:g}" for corner in scales))
    before, after = capacitance["before_total_pf"], capacitance["after_total_pf"]
    lines.append(f"raw extraction: {before:.3f} pF without fill, {after:.3f} pF with, "
                 f"{after - before:+.3f} pF ({100 * (after / before - 1):+.2f}%)")
    lines.append("")
    lines.append("Slack in ns. The cost is the slack lost to the fill in our own sessions, "
                 "and the figure with fill is sign-off's minus the cost.")
    header = f"{'mode':<6} {'corner':<16} {'figure':<18} {'sign-off':>9} {'own':>9} {'own fill':>9} {'cost':>8} {'with fill':>9}"
    lines += ["", header]
    for row in rows:
        lines.append(f"{row['mode']:<6} {row['corner']:<16} {row['figure']:<18} {row['signoff_no_fill']:9.4f} "
                     f"{row['own_no_fill']:9.4f} {row['own_fill']:9.4f} {row['fill_cost']:8.4f} {row['with_fill']:9.4f}")
    lines += ["", "Cost in the flow's scale (kit's Liberty, raw extraction) against sign-off's. The ratio compares",
              "changes of the worst slack, whose path can differ between the two sets of Liberty.", ""]
    lines.append(f"{'mode':<6} {'corner':<16} {'figure':<18} {'flow':>9} {'flow fill':>9} {'flow cost':>9} "
                 f"{'sign-off cost':>13} {'ratio':>6}")
    for row in scale_rows:
        ratio = "n/a" if row["ratio"] is None else f"{row['ratio']:.2f}"
        lines.append(f"{row['mode']:<6} {row['corner']:<16} {row['figure']:<18} {row['flow_no_fill']:9.4f} "
                     f"{row['flow_fill']:9.4f} {row['flow_cost']:9.4f} {row['signoff_cost']:13.4f} {ratio:>6}")
    for problem in problems:
        lines.append(f"problem: {problem}")
    with open(os.path.join(folder, "fill_timing.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # The tables are kept only when the figures reproduce sign-off.
    for name, table in (("fill_timing.csv", rows), ("fill_scale.csv", scale_rows)):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            os.remove(path)
        if problems:
            continue
        with open(path + ".new", "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=list(table[0]))
            writer.writeheader()
            for row in table:
                writer.writerow({key: ("" if value is None else f"{value:.6f}" if isinstance(value, float) else value)
                                 for key, value in row.items()})
        os.replace(path + ".new", path)


# NEGATIVE SLACK WITH FILL
def check(arguments):
    worst = None
    failed = []
    for path in arguments.tables:
        if not os.path.isfile(path):
            stop(f"no {path}")
        with open(path) as source:
            rows = list(csv.DictReader(source))
        if not rows:
            stop(f"{path} has no row")
        for row in rows:
            try:
                value = float(row["with_fill"])
            except (KeyError, ValueError):
                stop(f"{path}: unparsed row {row}")
            label = f"{row['revision']} {row['mode']} {row['corner']} {row['figure']}"
            if not row["figure"].endswith("_tns") and (worst is None or value < worst[0]):
                worst = (value, label)
            if value < 0:
                failed.append((value, label))
    if worst is None:
        stop("no slack figure in the tables")
    print(f"fill-timing-check: worst slack with fill {worst[0]:.4f} ns, {worst[1]}")
    if failed:
        for value, label in sorted(failed):
            print(f"FAIL {label} {value:.4f} ns with fill")
        return 1
    print(f"fill-timing-check: every figure with fill is at least 0 in {len(arguments.tables)} tables")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table")
    table.add_argument("--dir", required=True)
    table.add_argument("--revision", required=True)
    table.add_argument("--signoff", required=True)
    table.add_argument("--unfilled-def", required=True)
    table.add_argument("--modes", nargs="+", required=True)
    table.add_argument("--corners", nargs="+", required=True)
    table.add_argument("--flow-corners", nargs=2, required=True, metavar=("SLOW", "FAST"))
    table.add_argument("--tolerance", type=float, required=True)
    table.add_argument("--recurrence-endpoints", required=True)
    table.add_argument("--recurrence-registers", type=int, required=True)
    tables = commands.add_parser("check")
    tables.add_argument("tables", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "table":
        arguments.flow_corner = dict(zip(("slow", "fast"), arguments.flow_corners))
        sys.exit(build(arguments))
    sys.exit(check(arguments))


if __name__ == "__main__":
    main()
