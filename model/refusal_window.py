"""Check the APB refusal window of the interface specification against the reference model.

Run `python3 model/refusal_window.py` from the repository (or `make refusal-window`).
"""

import argparse
import sys
import time
from multiprocessing import Pool

from dpd_model import (ADDR_CTRL, ADDR_TABLE_ADDR, ADDR_TABLE_DATA, BUSY, DONE, START, Harness,
                       ModelError, band_base, error_width_from_package, pack_gain, table_addr)
from dpd_model import OFFSET_STEP, PCLK_HALF_PS

PERIODS = (7.2727, 6.25)
LENGTHS = (1, 2, 3, 4, 5, 6, 8, 12, 30)
KINDS = ("register write", "register read", "table write", "table read", "table read after a write")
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
    period, length, phase, kind, offset, lag, gap = job
    harness = Harness(error_width_from_package(), period_ns=period)
    dut = harness.dut
    performs = []
    starts = []
    readies = []
    releases = []
    runs = []
    running = [False]
    perform = dut._perform
    bridge_clk = dut._bridge_clk
    pclk_edge = dut.pclk_edge

    # A table read counts once its data is held, since a reset during its
    # three clk edges also undoes its BIN step.
    def logged(edge, busy, update):
        state = perform(edge, busy, update)
        if state != BUSY:
            performs.append((dut.hold_addr, dut.hold_write))
        return state

    def completed(edge, busy):
        state = dut.bridge_state
        update = bridge_clk(edge, busy)
        if state == BUSY and dut.bridge_state == DONE:
            performs.append((dut.hold_addr, dut.hold_write))
        return update

    # the edge at which the transfer leaves START, raising its request or
    # refused, the edge at which it raises PREADY, and the flag's release
    def stepped(*inputs):
        state = dut.apb_state
        flag = dut.flag
        if dut.presetn_sync[1] and not running[-1]:
            runs.append(harness.pclk_edge)
        running.append(dut.presetn_sync[1])
        outputs = pclk_edge(*inputs)
        if state == START and dut.apb_state != START:
            starts.append(harness.pclk_edge)
        if outputs[0]:
            readies.append(harness.pclk_edge)
        if flag and not dut.flag:
            releases.append(harness.pclk_edge)
        return outputs
    dut._perform = logged
    dut._bridge_clk = completed
    dut.pclk_edge = stepped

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
    if gap is not None:
        # a second one-edge reset gap clk edges after the first ends
        edge += length + gap
        length = 1
        harness.rst_low.add(edge)
    begin = first_pclk_after(harness, harness.clk_time(edge + 1))
    if lag is not None:
        # presetn low from before the reset to lag clk periods after it
        released = harness.clk_time(edge + length) - harness.half
        rise = -(-(released + 2 * harness.half * lag) // (2 * PCLK_HALF_PS))
        rise = max(begin - 3, rise)
        harness.presetn_low.update(range(begin - 4, rise))
        # the APB side runs from the second edge with presetn high
        begin = rise + 2
    setup = begin + offset
    harness.run_until_pclk(setup)
    performs.clear()
    if kind == "table read after a write":
        harness.submit(True, band_base(0) + OFFSET_STEP, 0x00030303, error=None)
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
    if lag is not None and runs[-1] != begin:
        raise ModelError(f"the APB side runs from pclk edge {runs[-1]}, not {begin}")
    start = starts[-1] - 1
    release = releases[-1]
    ready = readies[-1]
    # A flag released while presetn is low is never seen.
    early = lag is not None and release < begin
    return job, start - begin, start - release, performed, transfer.error, ready - begin, ready - start, early


def offsets(kind, length):
    """Setup edges from Pb. A read behind a write starts about six edges after its setup."""
    lead = 6 if kind == "table read after a write" else 0
    return range(-7 - lead, 6 + length // 3 - lead)


# THE RULE OF THE SPECIFICATION
def expected(kind, from_begin, from_release, shift):
    """Outcomes allowed for a transfer that leaves START at Pb + from_begin + 1, which is E + from_release + 1."""
    if from_begin <= -4:
        return {"performed"}
    if from_begin == -3:
        return {"performed", "refused"} if kind.startswith("table read") else {"performed"}
    if from_begin == -2:
        return {"performed", "refused"}
    if from_begin <= 0:
        return {"refused"}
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
    jobs = [(period, length, phase, kind, offset, None, None)
            for period in PERIODS for length in LENGTHS for phase in range(PHASES)
            for kind in KINDS for offset in offsets(kind, length)]
    # presetn released from 20 clk periods before the clk domain leaves reset
    # to 8 after, transfers set up from the first edge the APB side runs
    jobs += [(period, length, phase, kind, offset, lag, None)
             for period in PERIODS for length in (1, 4, 30) for phase in range(0, PHASES, 3)
             for lag in range(-20, 9, 2) if length + lag >= 1
             for kind in KINDS[:2] for offset in range(9)]
    # A second reset while the first one's flag is still seen or just
    # released. Only the safe outcomes are checked here.
    jobs += [(period, length, phase, kind, offset, None, gap)
             for period in PERIODS for length in (1, 3) for phase in range(0, PHASES, 2)
             for gap in range(2, 20) for kind in ("register write", "table write")
             for offset in range(-4, 5)]
    counts = {}
    misses = []
    try:
        with Pool(args.jobs) as pool:
            for job, from_begin, from_release, performed, error, ready, delay, early in pool.imap_unordered(
                    trial, jobs, chunksize=16):
                seen = outcome(performed, error)
                row = ("released in presetn" if early else
                       "Pb %+d" % from_begin if from_begin <= 0 else
                       "Pb + 1 to E + 1" if from_release <= 1 else "E + 2 on")
                # PREADY edge: from Pb up to Pb + 1, else from the start edge
                end = ("Pb %+d" % ready) if from_begin <= 0 and not early else ("s %+d" % delay)
                if job[6] is not None:
                    row, end = "two resets", ""
                key = (job[0], row if job[5] is None else "presetn, " + row, seen, end)
                counts[key] = counts.get(key, 0) + 1
                if job[6] is not None:
                    allowed = {"performed", "refused"}
                elif early:
                    allowed = {"performed"}
                else:
                    allowed = expected(job[3], from_begin, from_release, args.shift)
                if seen not in allowed:
                    misses.append((job, from_begin, from_release, seen))
    except ModelError as error:
        print(f"refusal-window: model error: {error}")
        return 1
    for key in sorted(counts):
        print(f"{key[0]:7.4f} ns  {key[1]:25s} {key[2]:20s} PREADY {key[3]:7s} {counts[key]:6d}")
    for job, from_begin, from_release, seen in misses[:10]:
        print(f"refusal-window: {job[3]} at {job[0]} ns, reset of {job[1]} edges, phase {job[2]}, "
              f"presetn lag {job[5]}, second reset after {job[6]}: "
              f"starts at Pb {from_begin + 1:+d} (E {from_release + 1:+d}) and is {seen}")
    print(f"refusal-window: {len(jobs)} transfers, {len(misses)} outside the rule, {time.time() - began:.0f} s")
    if misses or len(jobs) == 0:
        print("refusal-window: FAIL")
        return 1
    print("refusal-window: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
