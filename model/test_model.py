import random
import sys
import tempfile
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dpd_model import (ADDR_CONFIG, ADDR_CTRL, ADDR_ID, ADDR_TABLE_ADDR,
                       ADDR_TABLE_DATA, LO_SEEDS, OFFSET_DELAY, OFFSET_LO_I, OFFSET_LO_Q,
                       OFFSET_OUT_CLIPS, OFFSET_STEP, TAP_SEEDS, Harness, ModelError, band_base,
                       error_width_from_package, level, lfsr_next, pack_gain, sat, signed,
                       table_addr, unpack_gain)
from gen_cases import (Case, Constant, Mirror, Traffic, first_pclk_after, random_error, rectangle,
                       short_reset_edge, steps)
from pa_model import ClosedLoop, PowerAmplifier

WIDTH = 8


def started_case(bins, seed=1, spread=0):
    case = Case("test", WIDTH)
    case.start()
    case.load_all(bins, seed=seed, spread=spread)
    return case


def loaded_words(case):
    """Table contents as loaded, from the TABLE_DATA writes in order."""
    tables = {}
    address = 0
    for transfer in case.harness.transfers:
        if not transfer.write or transfer.error:
            continue
        if transfer.address == ADDR_TABLE_ADDR:
            address = transfer.data & 0x7FF
        elif transfer.address == ADDR_TABLE_DATA:
            tables[(address >> 9 & 1, address >> 8 & 1, address & 0xFF)] = unpack_gain(transfer.data)
            address = (address & ~0xFF) | ((address + 1) & 0xFF)
    return tables


def read_table(case, band, tap, bins, copy):
    case.ctrl(0)
    words = {}
    for bin_ in sorted(bins):
        case.write(ADDR_TABLE_ADDR, table_addr(band, tap, bin_, copy))
        words[bin_] = unpack_gain(case.read(ADDR_TABLE_DATA))
    return words


def bins_of(harness):
    result = []
    for edge in range(harness.clk_edge):
        levels = []
        for band in (0, 1):
            valid, xi, xq = harness.inputs[band][edge]
            levels.append(level(xi * xi + xq * xq) if valid else 0)
        result.append((levels[0] << 4) | levels[1])
    return result


def dither(state, step):
    mask = (1 << step) - 1
    return state & 0x7FFF & mask, (state >> 15) & 0x7FFF & mask


# PACKAGE PARAMETER
def test_error_width_from_package():
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "dpd_pkg.sv"
        try:
            error_width_from_package(path)
        except ModelError as error:
            assert "does not exist" in str(error)
        else:
            raise AssertionError("a missing package must fail")
        path.write_text("package dpd_pkg;\n  parameter int ERROR_WIDTH = 7;\nendpackage\n")
        assert error_width_from_package(path) == 7
        path.write_text("package dpd_pkg;\n  localparam int OTHER = 7;\nendpackage\n")
        try:
            error_width_from_package(path)
        except ModelError:
            pass
        else:
            raise AssertionError("a package without the parameter must fail")


# APB AND REGISTERS
def test_registers_and_transfer_length():
    case = Case("test", WIDTH)
    case.start()
    assert case.read(ADDR_ID) == 0x44504431
    assert case.read(ADDR_CONFIG) == WIDTH
    assert case.read(band_base(1) + OFFSET_STEP) == 0x000C0E0E
    assert case.read(band_base(0) + OFFSET_DELAY) == 0x10
    case.write(ADDR_CTRL, 0xFFFFFFFF)
    assert case.read(ADDR_CTRL) == 0x77
    case.write(0x118, 0x12345, error=False)
    assert case.read(0x11C, error=True) == 0
    case.write(0x0FC, 1, error=True)
    cycles = set()
    for transfer in case.harness.transfers:
        ready = next(index for index in range(transfer.setup_edge, len(case.harness.pclk_out))
                     if case.harness.pclk_out[index] & 1)
        cycles.add(ready - transfer.setup_edge + 1)
    assert cycles == {5, 6}, cycles


def test_table_access_and_refusal():
    case = started_case(rectangle(range(2), range(2)), seed=3, spread=1000)
    words = loaded_words(case)
    for copy in (0, 1):
        assert read_table(case, 1, 1, {0x00, 0x01, 0x10, 0x11}, copy) == \
            {bin_: words[(1, 1, bin_)] for bin_ in (0x00, 0x01, 0x10, 0x11)}
    case.write(ADDR_TABLE_ADDR, table_addr(0, 1, 0xFF))
    case.write(ADDR_TABLE_DATA, 0x11112222)
    assert case.read(ADDR_TABLE_ADDR) == table_addr(0, 1, 0x00)
    case.ctrl(0x02)
    case.write(ADDR_TABLE_DATA, 0x33334444, error=True)
    case.read(ADDR_TABLE_DATA, error=True)
    assert case.read(ADDR_TABLE_ADDR) == table_addr(0, 1, 0x00)
    case.write(ADDR_TABLE_ADDR, table_addr(1, 1, 0x00))
    case.read(ADDR_TABLE_DATA)


def test_unloaded_word_is_refused():
    case = Case("test", WIDTH)
    case.start()
    case.write(ADDR_TABLE_ADDR, table_addr(0, 0, 0x40))
    try:
        case.read(ADDR_TABLE_DATA)
    except ModelError:
        pass
    else:
        raise AssertionError("reading an unloaded word must fail")
    case = started_case({0x00})
    case.harness.sources = [Constant(500, 0), Constant(0, 0)]
    try:
        case.ctrl(0x01)
        case.run(40)
    except ModelError:
        pass
    else:
        raise AssertionError("an output from an unloaded bin must fail")


# ACTUATOR
def test_actuator_against_formula():
    case = started_case(set(range(256)), seed=5, spread=40000)
    harness = case.harness
    gaps = random.Random(6)
    harness.sources = [Traffic(7, radius=(1400, 2047), valid=lambda edge: gaps.random() < 0.8),
                       Traffic(8, radius=(1400, 2047))]
    case.run(20)
    first = case.ctrl(0x11).performed_edge + 1
    case.run(1500)
    bypass = case.ctrl(0x10).performed_edge + 1
    case.run(300)
    last = harness.clk_edge - 20
    words = loaded_words(case)
    bin_of = bins_of(harness)
    clips = [0, 0]
    for band in (0, 1):
        for edge in range(first + 1, last):
            valid, xi, xq = harness.inputs[band][edge]
            out = harness.outputs[band][edge + 8]
            if not valid:
                assert out == (0, 0, 0), (band, edge, out)
                continue
            if edge >= bypass and band == 0:
                assert out == (1, xi, xq)
                continue
            gain0 = words[(band, 0, bin_of[edge])]
            gain1 = words[(band, 1, bin_of[edge - 1])]
            before, pi, pq = harness.inputs[band][edge - 1]
            if not before:
                pi = pq = 0
            sum_i = gain0[0] * xi - gain0[1] * xq + gain1[0] * pi - gain1[1] * pq + 0x2000
            sum_q = gain0[0] * xq + gain0[1] * xi + gain1[0] * pq + gain1[1] * pi + 0x2000
            expected = (1, sat(sum_i >> 14, 14), sat(sum_q >> 14, 14))
            assert out == expected, (band, edge, out, expected)
            clips[band] += expected[1:] != (sum_i >> 14, sum_q >> 14)
    assert clips[0] > 3 and clips[1] > 10, clips
    counted = case.read(band_base(1) + OFFSET_OUT_CLIPS)
    assert counted >= clips[1], (counted, clips)


def test_update_latency():
    case = started_case({0x54, 0x50, 0x04, 0x00})
    harness = case.harness
    harness.sources = [Constant(700, 0), Constant(0, -600)]
    harness.observers = [Mirror(harness, band, 16) for band in (0, 1)]
    for band in (0, 1):
        case.write(band_base(band) + OFFSET_STEP, steps(10, 11, 8))
    case.ctrl(0x33)
    case.run(100)
    marker = harness.clk_edge
    harness.observers = [Mirror(harness, band, 16,
                                error=lambda edge, rng: (120, -90) if edge == marker else (0, 0))
                         for band in (0, 1)]
    case.run(40)
    for band in (0, 1):
        outputs = harness.outputs[band]
        changed = next(edge for edge in range(marker - 30, marker + 40)
                       if outputs[edge] != outputs[edge - 1])
        assert changed == marker + 9, (band, changed - marker)


# LEARNER AGAINST SEQUENTIAL LMS
def test_learner_is_sequential_lms():
    bins = rectangle(range(4), range(4))
    case = started_case(bins, seed=9, spread=2000)
    harness = case.harness
    delay = 5
    tap_steps = (5, 6)
    lo_step = 4
    for band in (0, 1):
        case.write(band_base(band) + OFFSET_STEP, steps(*tap_steps, lo_step))
        case.write(band_base(band) + OFFSET_DELAY, delay)
    gaps = random.Random(10)
    harness.sources = [Traffic(11, radius=(0, 500), valid=lambda edge: gaps.random() < 0.85),
                       Traffic(12, radius=(0, 500))]
    case.ctrl(0x77)
    case.run(100)
    harness.observers = [Mirror(harness, band, delay, error=random_error(150), seed=13 + band,
                                valid=(lambda edge: edge % 7 != 3) if band else None)
                         for band in (0, 1)]
    case.run(2500)
    harness.observers = [Mirror(harness, band, delay, valid=lambda edge: False) for band in (0, 1)]
    case.run(30)

    tables = loaded_words(case)
    bin_of = bins_of(harness)
    for band in (0, 1):
        lfsr = list(TAP_SEEDS[band])
        lo_lfsr = LO_SEEDS[band]
        offset = [0, 0]
        updates = 0
        for edge in range(harness.clk_edge):
            valid, zi, zq = harness.observed[band][edge]
            source = edge - delay - 8
            if not valid or source < 1 or not harness.inputs[band][source][0]:
                continue
            updates += 1
            _, xi, xq = harness.inputs[band][source]
            ei, eq = sat(xi - zi, WIDTH), sat(xq - zq, WIDTH)
            before, pi, pq = harness.inputs[band][source - 1]
            if not before:
                pi = pq = 0
            for tap, (ui, uq), bin_ in ((0, (xi, xq), bin_of[source]), (1, (pi, pq), bin_of[source - 1])):
                di, dq = dither(lfsr[tap], tap_steps[tap])
                lfsr[tap] = lfsr_next(lfsr[tap])
                delta_i = sat((ei * ui + eq * uq + di) >> tap_steps[tap], 17)
                delta_q = sat((eq * ui - ei * uq + dq) >> tap_steps[tap], 17)
                old = tables[(band, tap, bin_)]
                tables[(band, tap, bin_)] = (sat(old[0] + delta_i, 16), sat(old[1] + delta_q, 16))
            di, dq = dither(lo_lfsr, lo_step)
            lo_lfsr = lfsr_next(lo_lfsr)
            offset = [sat(offset[0] + ((ei * 256 + di) >> lo_step), 20),
                      sat(offset[1] + ((eq * 256 + dq) >> lo_step), 20)]
        assert updates > 1500
        assert signed(case.read(band_base(band) + OFFSET_LO_I), 32) == offset[0]
        assert signed(case.read(band_base(band) + OFFSET_LO_Q), 32) == offset[1]
        for tap in (0, 1):
            expected = {bin_: tables[(band, tap, bin_)] for bin_ in bins}
            for copy in (0, 1):
                assert read_table(case, band, tap, bins, copy) == expected, (band, tap, copy)


# RESETS
def test_reset_ends_transfers_with_error():
    case = started_case({0x00, 0x01})
    harness = case.harness
    case.write(ADDR_CTRL, 0x11)
    case.reset_clk(30, at=harness.clk_edge + 2)
    transfer = harness.submit(False, ADDR_ID, error=True)
    harness.wait(transfer)
    case.settle()
    assert case.read(ADDR_CTRL) == 0
    for lag in (0, 2, 5):
        case.write(ADDR_TABLE_ADDR, table_addr(0, 0, 0x01))
        transfer = harness.submit(True, ADDR_TABLE_DATA, 0x00004321, error=None)
        while harness.dut.bridge_state != "DONE":
            harness.run_clk(1)
        case.reset_clk(1, at=harness.clk_edge + lag)
        harness.wait(transfer)
        case.settle()
        assert case.read(ADDR_TABLE_ADDR) == 0
        case.write(ADDR_TABLE_ADDR, table_addr(0, 0, 0x00, 1))
        assert case.read(ADDR_TABLE_DATA) == pack_gain((0x4000, 0))
        assert case.read(ADDR_TABLE_DATA) == 0x00004321


def test_acknowledge_outlives_clk_reset():
    case = started_case({0x00})
    harness = case.harness
    for lag in range(4):
        transfer = harness.submit(True, ADDR_CTRL, 0x11 + lag, error=None)
        while harness.dut.bridge_state != "DONE":
            harness.run_clk(1)
        case.reset_clk(1, at=harness.clk_edge + lag)
        harness.wait(transfer)
        assert not transfer.error, f"a write performed {lag} edges before the reset ends with PSLVERR"
        case.settle()


def test_first_write_after_presetn():
    for lag in (5, 40, 300):
        for setup in range(6):
            case = Case("test", WIDTH)
            case.power_on(lag, setup, 0x44)
            assert case.harness.transfers[1].rdata == 0x44


def test_write_captured_at_reset_is_refused():
    for period in (7.2727, 6.25):
        case = Case("test", WIDTH, period)
        case.start()
        harness = case.harness
        for phase in range(8):
            case.settle()
            value = 0x10 | (phase & 1)
            edge = short_reset_edge(harness, 625 + 2500 * phase)
            harness.rst_low.add(edge)
            harness.run_until_pclk(first_pclk_after(harness, harness.clk_time(edge + 1)))
            transfer = harness.submit(True, ADDR_CTRL, value, error=None)
            harness.wait(transfer)
            assert transfer.error, f"write captured at Pb ends OKAY at {period} ns, step {phase}"
            case.settle()
            assert case.read(ADDR_CTRL) == 0, f"refused write performed at {period} ns, step {phase}"


# CLOSED LOOP
def test_closed_loop_converges():
    bins = rectangle(range(6), range(6))
    case = started_case(bins)
    harness = case.harness
    delay = 16
    for band in (0, 1):
        case.write(band_base(band) + OFFSET_STEP, steps(10, 11, 8))
    amplifiers = [PowerAmplifier(21, full_scale=760.0, leakage=(30, -20)),
                  PowerAmplifier(22, full_scale=760.0, leakage=(-25, 35), memory=0.03 + 0.03j,
                                 phase_deg=-6.0)]
    harness.sources = [Traffic(23), Traffic(24)]
    harness.observers = [ClosedLoop(harness, band, amplifiers[band], delay) for band in (0, 1)]
    case.ctrl(0x77)
    start = harness.clk_edge + 40
    case.run(25000)

    def error_power(band, first):
        total = 0
        for edge in range(first, first + 1500):
            _, zi, zq = harness.observed[band][edge]
            _, xi, xq = harness.inputs[band][edge - delay - 8]
            total += (xi - zi) ** 2 + (xq - zq) ** 2
        return total / 1500

    for band in (0, 1):
        early = error_power(band, start)
        late = error_power(band, harness.clk_edge - 1600)
        offset = [signed(case.read(band_base(band) + register), 32) / 256
                  for register in (OFFSET_LO_I, OFFSET_LO_Q)]
        leakage = amplifiers[band].leakage
        print(f"band {band}: error power {early:.0f} -> {late:.0f}, "
              f"offset ({offset[0]:.2f}, {offset[1]:.2f}) against leakage ({leakage.real:.0f}, {leakage.imag:.0f})")
        assert late < early / 8
        assert abs(offset[0] + leakage.real) < 2 and abs(offset[1] + leakage.imag) < 2


# DITHER
def gain_bias(dither_on):
    case = Case("test", WIDTH)
    case.harness = Harness(WIDTH, dither=dither_on)
    case.start()
    case.load_all({0x70, 0x00, 0x07, 0x77})
    harness = case.harness
    case.write(band_base(0) + OFFSET_STEP, steps(15, 15, 15))
    harness.sources = [Constant(1000, 0), Constant(0, 0)]
    noise = random.Random(31)

    def observe(edge):
        _, yi, yq = harness.outputs[0][edge - 16]
        return (1, sat(round(0.95 * yi + noise.gauss(0, 25)), 12),
                sat(round(0.95 * yq + noise.gauss(0, 25)), 12))
    case.run(20)
    harness.observers = [observe, Mirror(harness, 1, 16, valid=lambda edge: False)]
    case.ctrl(0x03)
    case.run(4000)
    first = harness.clk_edge
    case.run(16000)
    total = sum(harness.observed[0][edge][1] for edge in range(first, harness.clk_edge))
    return 1.0 - total / (harness.clk_edge - first) / 1000.0


def test_dither_removes_bias():
    plain = gain_bias(False)
    dithered = gain_bias(True)
    print(f"gain bias: {100 * plain:.2f}% with the plain shift, {100 * dithered:.2f}% with dither")
    assert 0.012 < plain < 0.020
    assert abs(dithered) < 0.002


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    failed = 0
    for test in TESTS:
        began = time.time()
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__}: {error}")
        else:
            print(f"ok   {test.__name__} ({time.time() - began:.1f} s)")
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
