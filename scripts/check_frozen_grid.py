#!/usr/bin/env python3
"""Hold the ECO's layout to the base's grid and macro places.

The sign-off's frozen table covers ports, pins, outline, placement and the
clock tree. This check covers the rest of what the ECO must not touch: the
special wiring of every supply net (Metal1 rails, Metal5 and TopMetal1
straps, vias) and the place and orientation of every macro. Any difference,
a missing section or an unread line fails.
"""

import argparse
import re
import sys


class InputError(Exception):
    pass


def sections(path, macro_master):
    text = open(path).read()
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not special or not components:
        raise InputError(f"{path}: no SPECIALNETS or COMPONENTS section")
    nets = {}
    name = None
    for statement in special.group(1).split(";"):
        words = " ".join(statement.split())
        if not words:
            continue
        if words.startswith("- "):
            name = words.split()[1]
            body = words
        elif name is None:
            raise InputError(f"{path}: unread special wiring: {words[:80]}")
        else:
            body = words
        shapes = [" ".join(part.split()) for part in re.split(r"\b(?:NEW|ROUTED|FIXED|COVER)\b", body)[1:]]
        nets.setdefault(name, []).extend(shape for shape in shapes if shape)
    macros = {}
    for match in re.finditer(rf"^\s*- (\S+) {re.escape(macro_master)} .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             components.group(1), re.M):
        macros[match.group(1)] = match.groups()[1:]
    if not macros:
        raise InputError(f"{path}: no macro of {macro_master}")
    return {net: sorted(shapes) for net, shapes in nets.items()}, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()
    try:
        base_nets, base_macros = sections(args.base, args.macro)
        eco_nets, eco_macros = sections(args.eco, args.macro)
    except (OSError, InputError) as error:
        print(f"FAIL cannot check: {error}")
        return 2
    failed = 0
    for net in sorted(set(base_nets) | set(eco_nets)):
        base, eco = base_nets.get(net, []), eco_nets.get(net, [])
        if base != eco:
            gone = len(set(base) - set(eco))
            new = len(set(eco) - set(base))
            print(f"FAIL special net {net}: {gone} of {len(base)} base shapes gone, {new} new")
            failed += 1
        else:
            print(f"PASS special net {net}: {len(base)} shapes as in the base")
    moved = [name for name in sorted(set(base_macros) | set(eco_macros)) if base_macros.get(name) != eco_macros.get(name)]
    if moved:
        print(f"FAIL macros: {', '.join(moved[:5])} moved, turned, added or removed")
        failed += 1
    else:
        print(f"PASS macros: {len(base_macros)} macros in their base places")
    print(f"frozen-grid: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
