"""Check the APB refusal window of the interface specification against the reference model.

Run `python3 model/refusal_window.py` from the repository (or `make refusal-window`).
"""

import argparse
import sys
import time
from multiprocessing import Pool

from dpd_model import (ADDR_CTRL, ADDR_TABLE_ADDR, ADDR_TABLE_DATA, Harness, ModelError,
                       error_width_from_package, pack_gain, table_addr)

PERIODS = (7.2727, 6.25)
LENGTHS = (1, 2, 3, 4, 5, 6, 8, 12, 30)
KINDS = ("register write", "register read", "table write", "table read")
PHASES = 24


# ONE TRANSFER AROUND ONE RESET
def settle(harness):
    dut = harness.dut
    while dut.rst_active or dut.flag or any(dut.flag_sync) or not dut.presetn_sync[1]:
        harness.run_clk(1)
    harness.run_until_pclk(harness.pclk_edge + 2)


def first_pclk_after(harness, time_ps):
    period = harness.pclk_time(1) - harness.pclk_time(0)
    return max(0, (time_ps - harness.pclk_time(0)) // period + 1)


def trial(job):
    period, length, phase, kind, offset = job
    harness = Harness(error_width_from_package(), period_ns=period)
    dut = harness.dut
    performs = []
    perform = dut._perform

    def logged(edge, busy, update):
        performs.append((dut.hold_addr, dut.hold_write))
        return perform(edge, busy, update)
    dut._perform = logged

    harness.rst_low = set(range(12))
    harness.presetn_low = set(range(3))
    harness.run_until_clk(15)
    settle(harness)
    # The reset clears TABLE_ADDR, so table transfers reach bins 0 and 1.
    if kind.startswith("table"):
        harness.write(ADDR_TABLE_ADDR, table_addr(0, 0, 0))
        for _ in range(4):
            harness.write(ADDR_TABLE_DATA, pack_gain((0x4000, 0)))
        harness.write(ADDR_TABLE_ADDR, table_addr(0, 0, 0))
        settle(harness)

    # reset start at a chosen phase of the clk edge against pclk
    edge = harness.clk_edge + 60 + phase
    harness.rst_low.update(range(edge, edge + length))
    begin = first_pclk_after(harness, harness.clk_time(edge + 1))
    end = first_pclk_after(harness, harness.clk_time(edge + length + 1))
    release = max(begin + 2, end)
    setup = begin + offset
    harness.run_until_pclk(setup)
    performs.clear()
    if kind == "register write":
        transfer = harness.submit(True, ADDR_CTRL, 0x11, error=None)
    elif kind == "register read":
        transfer = harness.submit(False, ADDR_CTRL, error=None)
    elif kind == "table write":
        transfer = harness.submit(True, ADDR_TABLE_DATA, pack_gain((0x3000, 5)), error=None)
    else:
        transfer = harness.submit(False, ADDR_TABLE_DATA, error=None)
    harness.wait(transfer)
    settle(harness)
    harness.run_clk(20)
    performed = sum(1 for address, write in performs
                    if address == transfer.address and write == transfer.write)
    return job, setup - begin, setup - release, performed, transfer.error


# THE RULE OF THE SPECIFICATION
def expected(from_begin, from_release, shift):
    """Outcomes allowed for a transfer captured at Pb + from_begin, which is E + from_release."""
    if from_begin <= -5:
        return {"performed"}
    if from_begin <= -3:
        return {"performed", "performed, PSLVERR"}
    if from_begin <= 0:
        return {"performed, PSLVERR", "refused"}
    if from_release <= 1 + shift:
        return {"refused"}
    return {"performed"}


def outcome(performed, error):
    if performed > 1:
        return "performed twice"
    if error:
        return "performed, PSLVERR" if performed else "refused"
    return "performed" if performed else "OKAY, not performed"


def main():
    parser = argparse.ArgumentParser(description="Check the refusal window against the reference model.")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--shift", type=int, default=0,
                        help="move the window's end by this many pclk edges (a deliberately wrong rule)")
    args = parser.parse_args()
    began = time.time()
    jobs = [(period, length, phase, kind, offset)
            for period in PERIODS for length in LENGTHS for phase in range(PHASES)
            for kind in KINDS for offset in range(-7, 6 + length // 3)]
    counts = {}
    misses = []
    try:
        with Pool(args.jobs) as pool:
            for job, from_begin, from_release, performed, error in pool.imap_unordered(trial, jobs, chunksize=16):
                seen = outcome(performed, error)
                row = ("Pb + %d" % from_begin if from_begin <= 0 else
                       "refused" if from_release <= 1 else "E + 2 on")
                key = (job[0], row, seen)
                counts[key] = counts.get(key, 0) + 1
                if seen not in expected(from_begin, from_release, args.shift):
                    misses.append((job, from_begin, from_release, seen))
    except ModelError as error:
        print(f"refusal-window: model error: {error}")
        return 1
    for key in sorted(counts):
        print(f"{key[0]:7.4f} ns  {key[1]:10s} {key[2]:20s} {counts[key]:6d}")
    for job, from_begin, from_release, seen in misses[:10]:
        print(f"refusal-window: {job[3]} at {job[0]} ns, reset of {job[1]} edges, phase {job[2]}: "
              f"captured at Pb + {from_begin} (E + {from_release}) is {seen}")
    print(f"refusal-window: {len(jobs)} transfers, {len(misses)} outside the rule, {time.time() - began:.0f} s")
    if misses or len(jobs) == 0:
        print("refusal-window: FAIL")
        return 1
    print("refusal-window: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
