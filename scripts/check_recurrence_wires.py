#!/usr/bin/env python3
"""Hold the registers that start the recurrence to wires shorter than a limit."""

import argparse
import fnmatch
import re
import sys


class InputError(Exception):
    pass


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise InputError(f"no {name} section")
    return text[start:end]


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise InputError(f"{path}: no UNITS")
    scale = int(units.group(1))
    places = {}
    for statement in section(text, "COMPONENTS").split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    nets = []
    for statement in section(text, "NETS").split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        connections = match.group(2).split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        nets.append((match.group(1), pins))
    if not places or not nets:
        raise InputError(f"{path}: no placed components or no nets")
    return places, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="instance patterns")
    parser.add_argument("--output-pin", default="Q")
    parser.add_argument("--limit", type=float, required=True, help="um, driver to its farthest load")
    args = parser.parse_args()
    try:
        places, nets = read_def(args.def_path)
    except (OSError, InputError) as error:
        print(f"check-recurrence-wires: ERROR {error}")
        return 2

    found = []
    for net, pins in nets:
        for inst, pin in pins:
            if pin != args.output_pin or not any(fnmatch.fnmatchcase(inst, pattern) for pattern in args.registers):
                continue
            if inst not in places:
                print(f"check-recurrence-wires: ERROR {inst} is not placed")
                return 2
            x, y = places[inst]
            reach = max((abs(places[load][0] - x) + abs(places[load][1] - y)
                         for load, _pin in pins if load != inst and load in places), default=0.0)
            found.append((reach, inst, net))
    if not found:
        print("check-recurrence-wires: ERROR no register matches")
        return 2

    found.sort(reverse=True)
    failures = [item for item in found if item[0] > args.limit]
    for reach, inst, net in failures:
        print(f"FAIL {inst} drives {net} to a load {reach:.0f} um away")
    reach, inst, net = found[0]
    print(f"{len(found)} registers, longest reach {reach:.0f} um ({inst}), limit {args.limit:.0f} um")
    print(f"check-recurrence-wires: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
