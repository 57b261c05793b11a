#!/usr/bin/env python3
"""Compare the wiring of every clock net between two DEF files."""
import argparse
import re
import sys

START = re.compile(r"^\s+- (\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def clock_nets(path):
    """Clock nets of the NETS section: name -> (pins, wiring segments)."""
    nets = {}
    inside = False
    name = None
    lines = []

    def close():
        if name is None:
            return
        text = " ".join(lines)
        if "+ USE CLOCK" not in text:
            return
        head, _, wiring = text.partition("+ ROUTED")
        head = head.split("+")[0]
        pins = frozenset(PIN.findall(head))
        segments = [" ".join(part.split()) for part in re.split(r"\bNEW\b", wiring.rstrip(" ;"))]
        nets[name.replace("\\", "")] = (pins, sorted(segment for segment in segments if segment))

    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                close()
                break
            match = START.match(line)
            if match:
                close()
                name = match.group(1)
                lines = [line.strip()]
            elif name is not None:
                lines.append(line.strip())
    if not inside:
        raise ValueError(f"{path}: no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("eco", help="DEF of the ECO")
    args = parser.parse_args()

    try:
        base = clock_nets(args.base)
        eco = clock_nets(args.eco)
    except (OSError, ValueError) as error:
        print(f"check-clock-wires: ERROR {error}")
        return 2
    if not base:
        print(f"check-clock-wires: ERROR no clock nets in {args.base}")
        return 2

    failures = []
    rewired = []
    same = 0
    for name, (pins, segments) in sorted(base.items()):
        if name not in eco:
            failures.append(f"{name}: missing from the ECO")
            continue
        eco_pins, eco_segments = eco[name]
        if eco_pins != pins:
            # The ECO gave this net a pin, so its route is new by design.
            added = sorted(" ".join(pin) for pin in eco_pins - pins)
            removed = sorted(" ".join(pin) for pin in pins - eco_pins)
            rewired.append(f"{name}: pins added {added}, removed {removed}")
            continue
        if eco_segments != segments:
            only_base = len(set(segments) - set(eco_segments))
            only_eco = len(set(eco_segments) - set(segments))
            failures.append(f"{name}: {only_base} segments of the base gone, {only_eco} new")
            continue
        same += 1
    for name in sorted(set(eco) - set(base)):
        rewired.append(f"{name}: new clock net")

    print(f"clock nets: {len(base)} in the base, {len(eco)} in the ECO, {same} with identical wiring")
    for line in rewired:
        print(f"rewired by the ECO: {line}")
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"check-clock-wires: FAIL, {len(failures)} clock nets changed")
        return 1
    print("check-clock-wires: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
