#!/usr/bin/env python3
"""Fail when a placed instance has a supply pin that no supply net reaches."""

import argparse
import re
import sys


def lef_supply_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                    pins[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


def def_sections(path):
    components = {}
    connected = set()
    section = None
    special = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[1]] = words[2]
            elif section == "SPECIALNETS":
                special.append(line)
    if not components:
        raise ValueError(f"{path}: no COMPONENTS section")
    if not special:
        raise ValueError(f"{path}: no SPECIALNETS section")
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", "".join(special)):
        connected.add((instance, pin))
    return components, connected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        supply_pins = lef_supply_pins(args.lef)
        components, connected = def_sections(args.def_path)
    except (OSError, ValueError) as error:
        print(f"FAIL supplies: {error}")
        return 2

    missing = []
    unknown = sorted({master for master in components.values() if master not in supply_pins})
    for instance, master in components.items():
        for pin in sorted(supply_pins.get(master, ())):
            if (instance, pin) not in connected and ("*", pin) not in connected:
                missing.append(f"{instance}/{pin}")
    if unknown:
        print(f"FAIL supplies: masters not in the LEFs: {' '.join(unknown[:10])}")
        return 2
    if missing:
        print(f"FAIL supplies: {len(missing)} supply pins unconnected, for example {' '.join(missing[:10])}")
        return 1
    count = sum(len(supply_pins[master]) for master in components.values())
    print(f"PASS supplies: {count} supply pins of {len(components)} instances connected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
