#!/usr/bin/env python3
"""Compare the clock insertion delay of a layout with a released one, corner by corner."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+) registers (\d+) insertion_min_ns (-?[0-9.]+) insertion_mean_ns (-?[0-9.]+) "
                  r"insertion_max_ns (-?[0-9.]+)$")


def read_report(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = LINE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(4))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="folder of the released layout's clock reports")
    parser.add_argument("--new", required=True, help="folder of the new layout's clock reports")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    args = parser.parse_args()

    failures = 0
    for corner in args.corners:
        reports = {}
        for side, folder in (("released", args.released), ("new", args.new)):
            path = Path(folder) / f"{corner}.rpt"
            if not path.is_file():
                print(f"FAIL {corner}: no clock report {path}")
                return 1
            reports[side] = read_report(path)
        for clock in args.clocks:
            if clock not in reports["released"] or clock not in reports["new"]:
                print(f"FAIL {corner} {clock}: no insertion figures in one of the reports")
                failures += 1
                continue
            released, new = reports["released"][clock], reports["new"][clock]
            difference = new - released
            verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {corner} {clock}: mean insertion {new:.3f} ns against {released:.3f} ns released, "
                  f"{difference:+.3f} ns, tolerance {args.tolerance:.3f} ns")
    print(f"check-insertion: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
