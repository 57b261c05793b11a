#!/usr/bin/env python3
"""Count, from the case traces, the pclk edge after the setup edge at which the bridge raises PREADY."""
import argparse
import sys
from collections import Counter
from pathlib import Path

KINDS = ("read", "write", "table read", "error")
TABLE_DATA = 0x024
PCLK_HALF_PS = 10000
TABLE_CYCLES = 3        # BUSY edges of an accepted TABLE_DATA read
RESET_EDGES = 2         # presetn synchronizer


class Transfer:
    def __init__(self, kind, setup, ready, capture, first):
        self.kind = kind
        self.setup = setup
        self.ready = ready
        self.capture = capture      # first edge at which the APB side is out of reset
        self.first = first          # no transfer before it since presetn
        self.fresh = capture > setup

    @property
    def edges(self):
        return self.ready - self.setup


def words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def period_of(folder):
    for line in (folder / "case.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "period_ns":
            return float(fields[1])
    raise ValueError(f"{folder}/case.txt gives no period_ns")


def transfers(folder):
    """Completed transfers of a case, and the number cut by presetn."""
    inputs = words(folder / "pclk_in.hex")
    outputs = words(folder / "pclk_out.hex")
    if len(inputs) != len(outputs):
        raise ValueError(f"{folder}: pclk_in.hex and pclk_out.hex differ in length")
    found = []
    aborted = 0
    setup = None
    first = True
    reset_edge = None
    for edge, (word, out) in enumerate(zip(inputs, outputs)):
        presetn, psel, penable = word & 1, (word >> 1) & 1, (word >> 2) & 1
        if not presetn:
            aborted += setup is not None
            setup = None
            first = True
            reset_edge = edge
            continue
        if psel and not penable:
            if setup is not None:
                raise ValueError(f"{folder}: transfer of pclk edge {setup} has no PREADY")
            setup, write, address = edge, (word >> 3) & 1, (word >> 4) & 0xFFC
        if setup is not None and out & 1:
            if (out >> 1) & 1:
                kind = "error"
            elif write:
                kind = "write"
            else:
                kind = "table read" if address == TABLE_DATA else "read"
            capture = setup if reset_edge is None else max(setup, reset_edge + RESET_EDGES + 1)
            found.append(Transfer(kind, setup, edge, capture, first))
            first = False
            setup = None
    return found, aborted


# SYNCHRONIZER ARITHMETIC
# The clk side answers at its third edge after the request rises or falls
# (two synchronizer flops and the acknowledge register). The pclk side takes
# the acknowledge into its synchronizer at its first edge after that, sees it
# one edge later and registers PREADY at the next. START raises the request
# only once the acknowledge of the transfer before has been seen low.
#
# The acknowledge is cleared by presetn, and the first transfer after it is
# counted from its capture edge. A clk-domain reset leaves the acknowledge
# alone. A refusal by the reset flag in START never raises the request, and
# the next transfer still waits for the older acknowledge. A refusal from
# WAIT passes through FLAG and ends at least two edges after the request,
# which falls with PREADY as it does for an OKAY transfer.
def pclk_time(edge):
    return PCLK_HALF_PS * (2 * edge + 1)


def pclk_edge_after(time):
    edge = max(0, (time - PCLK_HALF_PS) // (2 * PCLK_HALF_PS))
    while pclk_time(edge) <= time:
        edge += 1
    return edge


def clk_edge_after(time, half, count):
    edge = max(0, (time // half - 1) // 2)
    while half * (2 * edge + 1) <= time:
        edge += 1
    return half * (2 * (edge + count - 1) + 1)


def predict(transfer, previous, half):
    """PREADY edge after the setup edge of an OKAY transfer, and its request edge."""
    request = transfer.capture + 1
    if previous is not None:
        fall = clk_edge_after(pclk_time(previous), half, 3)
        request = max(request, pclk_edge_after(fall) + 2)
    extra = TABLE_CYCLES if transfer.kind == "table read" else 0
    ack = clk_edge_after(pclk_time(request), half, 3 + extra)
    return pclk_edge_after(ack) + 2 - transfer.setup, request


def spread(counts):
    return " ".join(f"{edge}:{counts[edge]}" for edge in sorted(counts)) or "-"


def shares(counts):
    total = sum(counts.values())
    text = []
    for edge in sorted(counts):
        share = 100.0 * counts[edge] / total
        text.append(f"{edge}: {share:.1f}%" if share >= 0.1 else f"{edge}: {counts[edge]} of {total}")
    return " ".join(text) or "-"


def case_folders(paths):
    for path in paths:
        if (path / "case.txt").is_file():
            yield path
        else:
            found = sorted(case.parent for case in path.glob("*/case.txt"))
            if not found:
                raise ValueError(f"no cases in {path}")
            yield from found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", type=Path, help="case folders, or folders of case folders")
    args = parser.parse_args()

    by_period = {}
    try:
        for folder in case_folders(args.paths):
            by_period.setdefault(period_of(folder), []).append(folder)
    except ValueError as error:
        print(f"apb-ready-edges: {error}", file=sys.stderr)
        return 1

    status = 0
    width = [14, 24, 24, 20, 22]
    for period, folders in sorted(by_period.items(), reverse=True):
        half = round(500 * period)
        total = {kind: Counter() for kind in KINDS}
        fresh = Counter()
        waits = Counter()
        missed = []
        print(f"clk {period} ns, pclk 20 ns: PREADY edge counted from the setup edge (edge:transfers)")
        print("".join(f"{title:{size}s}" for title, size in zip(("case",) + KINDS, width)) + "cut by presetn")
        for folder in folders:
            found, aborted = transfers(folder)
            row = [folder.name]
            for kind in KINDS:
                counts = Counter(transfer.edges for transfer in found if transfer.kind == kind)
                total[kind].update(counts)
                row.append(spread(counts))
            print("".join(f"{text:{size}s}" for text, size in zip(row, width)) + str(aborted))
            previous = None
            for transfer in found:
                if transfer.first:
                    previous = None
                edges, request = predict(transfer, previous, half)
                if transfer.ready > request:
                    previous = transfer.ready
                if transfer.kind == "error":
                    continue
                if transfer.fresh:
                    fresh[transfer.edges] += 1
                waits[request - transfer.capture - 1] += 1
                if edges != transfer.edges:
                    missed.append(f"{folder.name} setup edge {transfer.setup}: {transfer.edges}, arithmetic {edges}")
        print("".join(f"{text:{size}s}" for text, size in zip(["all"] + [spread(total[kind]) for kind in KINDS], width)))
        for kind in KINDS:
            print(f"  {kind:20s}{shares(total[kind])}")
        print(f"  {'first after presetn':20s}{spread(fresh)} (OKAY, set up while the presetn synchronizer holds reset)")
        checked = sum(waits.values())
        print(f"  synchronizer arithmetic gives the PREADY edge of {checked - len(missed)} of {checked} OKAY transfers;"
              f" START waited for the old acknowledge in {checked - waits[0]}")
        for line in missed[:10]:
            print(f"  differs: {line}")
        if missed:
            status = 1
        print()
    return status


if __name__ == "__main__":
    sys.exit(main())
