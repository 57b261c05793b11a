import re
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PACKAGE_FILE = ROOT / "rtl" / "dpd_pkg.sv"

# REGISTER MAP
ADDR_ID = 0x000
ADDR_CONFIG = 0x004
ADDR_CTRL = 0x008
ADDR_STATUS = 0x00C
ADDR_COUNT_CLEAR = 0x010
ADDR_TABLE_ADDR = 0x020
ADDR_TABLE_DATA = 0x024
OFFSET_STEP = 0x00
OFFSET_DELAY = 0x04
OFFSET_OUT_CLIPS = 0x08
OFFSET_GAIN_SATS = 0x0C
OFFSET_ERR_CLIPS = 0x10
OFFSET_LO_I = 0x14
OFFSET_LO_Q = 0x18

ID_VALUE = 0x44504431
CTRL_MASK = 0x77
STEP_MASK = 0x000F0F0F
STEP_RESET = 0x000C0E0E
DELAY_RESET = 0x10
TABLE_ADDR_MASK = 0x7FF
COUNT_MAX = 0xFFFF

TAP_SEEDS = ((0x1A2B3C4D, 0x2B3C4D5E), (0x3C4D5E6F, 0x4D5E6F70))
LO_SEEDS = (0x5E6F7081, 0x6F708192)

PCLK_HALF_PS = 10000


def band_base(band):
    return 0x100 * (band + 1)


def table_addr(band, tap, bin_, copy=0):
    return (copy << 10) | (band << 9) | (tap << 8) | (bin_ & 0xFF)


class ModelError(Exception):
    pass


def error_width_from_package(path=PACKAGE_FILE):
    path = Path(path)
    if not path.is_file():
        raise ModelError(f"{path} does not exist; ERROR_WIDTH is read from its "
                         "'parameter int ERROR_WIDTH = N;' line")
    match = re.search(r"^\s*parameter\s+int\s+ERROR_WIDTH\s*=\s*(\d+)\s*;",
                      path.read_text(), re.MULTILINE)
    if match is None:
        raise ModelError(f"{path} has no line 'parameter int ERROR_WIDTH = N;'")
    width = int(match.group(1))
    if not 6 <= width <= 10:
        raise ModelError(f"{path}: ERROR_WIDTH = {width} is outside 6 to 10")
    return width


# ARITHMETIC
def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_gain(gain):
    return ((gain[1] & 0xFFFF) << 16) | (gain[0] & 0xFFFF)


def unpack_gain(word):
    return (signed(word, 16), signed(word >> 16, 16))


def lfsr_next(state):
    return ((state << 1) & 0x7FFFFFFF) | (((state >> 30) ^ (state >> 27)) & 1)


def level(power):
    return min(15, _isqrt(power >> 14))


def _isqrt(value):
    root = int(value ** 0.5)
    while root * root > value:
        root -= 1
    while (root + 1) * (root + 1) <= value:
        root += 1
    return root


def cmul(gain, xi, xq):
    if not (xi or xq):
        return (0, 0)
    if gain is None:
        return None
    return (gain[0] * xi - gain[1] * xq, gain[0] * xq + gain[1] * xi)


# EMPTY PIPELINE STAGES
NO_ENTRY = (False, None, 0, 0)
EMPTY_S0 = (0, 0, 0, 0)
EMPTY_S1 = (0, 0, 0, 0, 0)
EMPTY_S2 = (0, 0, 0, 0, 0)
EMPTY_S5 = (0, 0, 0, 0, 0, (0, 0), (0, 0))
EMPTY_S7 = (0, 0, 0, 0, False, 0, 0, 0)
EMPTY_U0 = (0, 0, 0, NO_ENTRY, NO_ENTRY)
EMPTY_U1 = (0, 0, 0, 0, False, None, 0, 0, None, 0, 0)
EMPTY_U2 = (0, 0, 0, None, 0, 0, None, 0, 0)
EMPTY_U3 = (0, None, 0, 0, None, 0, 0)
EMPTY_U4 = (0, False)

# BRIDGE STATES
IDLE, START, WAIT, FLAG = "IDLE", "START", "WAIT", "FLAG"
WAIT_LOW, BUSY, DONE = "WAIT_LOW", "BUSY", "DONE"


class Band:
    def reset(self, band):
        self.s0 = EMPTY_S0
        self.s1 = EMPTY_S1
        self.s2 = self.s3 = self.s4 = EMPTY_S2
        self.s5 = self.s6 = EMPTY_S5
        self.s7 = EMPTY_S7
        self.tap1 = (0, 0)
        self.out = (0, 0, 0)
        self.u0 = EMPTY_U0
        self.u1 = EMPTY_U1
        self.u2 = EMPTY_U2
        self.u3 = EMPTY_U3
        self.u4 = EMPTY_U4
        self.read_formed = 0
        self.read_captured = 0
        self.lfsr = list(TAP_SEEDS[band])
        self.lo_lfsr = LO_SEEDS[band]
        self.lo = (0, 0)
        self.counters = [0, 0, 0]
        self.step = STEP_RESET
        self.delay = DELAY_RESET

    def busy(self):
        return bool(self.u1[0] or self.u2[0] or self.u3[0] or self.u4[0])


class Dut:
    """dhulera_dpd at its ports: call clk_edge, pclk_edge and presetn_change in time order."""

    def __init__(self, error_width, dither=True):
        self.error_width = error_width
        self.dither = dither
        self.act = [[[None] * 256 for _ in range(2)] for _ in range(2)]
        self.lrn = [[[None] * 256 for _ in range(2)] for _ in range(2)]
        self.entries = [[None] * 256 for _ in range(2)]
        self.flags = [[False] * 256 for _ in range(2)]
        self.writes = []
        self.bands = [Band(), Band()]
        self.rst_sync = (0, 0)
        self.rst_active = True
        self.read_hold = 0
        self.error_hold = 0
        self.performed = None
        self.hold_addr = 0
        self.hold_data = 0
        self.hold_write = 0
        self._reset_clk()
        self.flag = 1
        self.ack = 0
        self.presetn = 0
        self.presetn_change(0)

    # CLK DOMAIN RESET
    def _reset_clk(self):
        for index, band in enumerate(self.bands):
            band.reset(index)
            self.flags[index] = [False] * 256
        self.ctrl = 0
        self.table_addr = 0
        self.bridge_state = WAIT_LOW
        self.open_sync = (0, 0)
        # The request synchronizer resets to 1, so the clk side waits until it has truly
        # seen the request low. With 0, a request still high after a short reset would be
        # performed a second time.
        self.req_sync = (1, 1)
        self.read_edge = None
        self.read_word = None

    # APB SIDE RESET
    def _reset_apb(self):
        self.ack = 0
        self.apb_state = IDLE
        self.req = 0
        self.pready = 0
        self.pslverr = 0
        self.prdata = 0
        self.ack_sync = (0, 0)
        self.flag_sync = (0, 0)
        self.release_hold = (0, 0)
        self.presetn_sync = (0, 0)

    def presetn_change(self, presetn):
        self.presetn = presetn
        if not presetn:
            self._reset_apb()

    def outputs(self):
        return tuple(band.out for band in self.bands)

    def apb_outputs(self):
        return (self.pready, self.pslverr, self.prdata)

    # CLK EDGE
    def clk_edge(self, edge, rst_n, samples, observations):
        if not self.rst_active:
            self._clk_normal(edge, samples, observations)
        self._land_writes(edge)
        self.rst_sync = (rst_n, self.rst_sync[0])
        self.rst_active = not self.rst_sync[1]
        if self.rst_active:
            self._reset_clk()
            self.flag = 1
        return self.outputs()

    def _land_writes(self, edge):
        if not self.writes:
            return
        later = []
        for write in self.writes:
            when, band, tap, bin_, gain = write
            if when == edge:
                self.act[band][tap][bin_] = gain
                self.lrn[band][tap][bin_] = gain
            else:
                later.append(write)
        self.writes = later

    def _pending(self, edge, band, tap, bin_):
        found = False
        gain = None
        for when, b, t, address, value in self.writes:
            if when == edge and b == band and t == tap and address == bin_:
                found = True
                gain = value
        return found, gain

    def _clk_normal(self, edge, samples, observations):
        ctrl = self.ctrl
        width = self.error_width
        bands = self.bands
        busy = (bands[0].busy(), bands[1].busy())
        update = self._bridge_clk(edge, busy)

        out_clip = [False, False]
        gain_sat = [False, False]
        err_clip = [False, False]

        # SAMPLE PATH, LAST STAGE FIRST
        for b in (0, 1):
            band = bands[b]
            valid, act, yi, yq, clip, xi, xq, bin_ = band.s7
            band.out = (1, yi, yq) if valid else (0, 0, 0)
            out_clip[b] = bool(valid and act and clip)
            slot = edge & 0xFF
            self.entries[b][slot] = (bin_, xi, xq)
            self.flags[b][slot] = bool(valid and act)

            valid, xi, xq, act, bin_, prod0, prod1 = band.s6
            clip = False
            if valid and act:
                tap1 = band.tap1
                if prod0 is None or tap1 is None:
                    raise ModelError(f"edge {edge}: band {b} output uses an unloaded table word")
                sum_i = prod0[0] + tap1[0] + (band.lo[0] << 6) + 0x2000
                sum_q = prod0[1] + tap1[1] + (band.lo[1] << 6) + 0x2000
                yi = sat(sum_i >> 14, 14)
                yq = sat(sum_q >> 14, 14)
                clip = yi != sum_i >> 14 or yq != sum_q >> 14
            elif valid:
                yi, yq = xi, xq
            else:
                yi = yq = 0
            band.s7 = (valid, act, yi, yq, clip, xi, xq, bin_)
            band.tap1 = prod1

            valid, xi, xq, act, bin_, gain0, gain1 = band.s5
            band.s6 = (valid, xi, xq, act, bin_, cmul(gain0, xi, xq), cmul(gain1, xi, xq))

            # Reading the copy as it stands before this edge gives the write bypass:
            # every write landed at or before edge r+1 for a read captured at edge r.
            valid, xi, xq, act, bin_ = band.s4
            band.s5 = (valid, xi, xq, act, bin_, self.act[b][0][bin_], self.act[b][1][bin_])
            band.s4 = band.s3
            band.s3 = band.s2

        bin_ = (level(bands[0].s1[4]) << 4) | level(bands[1].s1[4])
        for b in (0, 1):
            band = bands[b]
            valid, xi, xq, act, power = band.s1
            band.s2 = (valid, xi, xq, act, bin_)
            valid, xi, xq, act = band.s0
            if not valid:
                xi = xq = 0
            band.s1 = (valid, xi, xq, act, xi * xi + xq * xq)
            valid, xi, xq = samples[b]
            band.s0 = (1 if valid else 0, xi if valid else 0, xq if valid else 0,
                       (ctrl >> (4 * b)) & 1)

        # LEARNER, LAST STAGE FIRST
        for b in (0, 1):
            band = bands[b]
            valid, saturated = band.u4
            gain_sat[b] = bool(valid and saturated)

            valid, bin0, d0i, d0q, bin1, d1i, d1q = band.u3
            if valid:
                saturated0 = self._recurrence(edge, b, 0, bin0, d0i, d0q)
                saturated1 = self._recurrence(edge, b, 1, bin1, d1i, d1q)
                band.u4 = (1, saturated0 or saturated1)
            else:
                band.u4 = EMPTY_U4

            valid, ei, eq, bin0, u0i, u0q, bin1, u1i, u1q = band.u2
            if valid:
                step = band.step
                d0i, d0q = self._delta(band, 0, ei, eq, u0i, u0q, step & 15)
                d1i, d1q = self._delta(band, 1, ei, eq, u1i, u1q, (step >> 8) & 15)
                band.u3 = (1, bin0, d0i, d0q, bin1, d1i, d1q)
            else:
                band.u3 = EMPTY_U3

            tap_valid, lo_valid, ei, eq, clip, bin0, u0i, u0q, bin1, u1i, u1q = band.u1
            err_clip[b] = bool(clip and (tap_valid or lo_valid))
            if lo_valid:
                lo_step = (band.step >> 16) & 15
                state = band.lo_lfsr
                band.lo_lfsr = lfsr_next(state)
                di, dq = self._dither(state, lo_step)
                band.lo = (sat(band.lo[0] + ((ei * 256 + di) >> lo_step), 20),
                           sat(band.lo[1] + ((eq * 256 + dq) >> lo_step), 20))
            band.u2 = (tap_valid, ei, eq, bin0, u0i, u0q, bin1, u1i, u1q)

            obs_valid, zi, zq, aligned, predecessor = band.u0
            flag, bin0, xi, xq = aligned
            update_valid = obs_valid and flag
            raw_i = xi - zi
            raw_q = xq - zq
            ei = sat(raw_i, width)
            eq = sat(raw_q, width)
            flag1, bin1, u1i, u1q = predecessor
            if not flag1:
                u1i = u1q = 0
            band.u1 = (1 if update_valid and (ctrl >> (4 * b + 1)) & 1 else 0,
                       1 if update_valid and (ctrl >> (4 * b + 2)) & 1 else 0,
                       ei, eq, ei != raw_i or eq != raw_q,
                       bin0, xi, xq, bin1, u1i, u1q)

            slot = band.read_captured & 0xFF
            entry = self.entries[b][slot]
            if entry is None:
                entry = (None, 0, 0)
            valid, zi, zq = observations[b]
            band.u0 = (1 if valid else 0, zi, zq,
                       (self.flags[b][slot],) + entry, aligned)
            band.read_captured = band.read_formed
            band.read_formed = edge + 2 - max(2, band.delay)

        # COUNTERS
        clear = update.get("clear", 0)
        for b in (0, 1):
            counters = bands[b].counters
            for index, event in enumerate((out_clip[b], gain_sat[b], err_clip[b])):
                if (clear >> b) & 1:
                    counters[index] = 0
                elif event and counters[index] < COUNT_MAX:
                    counters[index] += 1

        # REGISTER WRITES
        if "ctrl" in update:
            self.ctrl = update["ctrl"]
        if "table_addr" in update:
            self.table_addr = update["table_addr"]
        if "step" in update:
            band, value = update["step"]
            bands[band].step = value
        if "delay" in update:
            band, value = update["delay"]
            bands[band].delay = value

    def _dither(self, state, step):
        if not self.dither:
            return 0, 0
        mask = (1 << step) - 1
        return state & 0x7FFF & mask, (state >> 15) & 0x7FFF & mask

    def _delta(self, band, tap, ei, eq, ui, uq, step):
        state = band.lfsr[tap]
        band.lfsr[tap] = lfsr_next(state)
        di, dq = self._dither(state, step)
        product_i = ei * ui + eq * uq
        product_q = eq * ui - ei * uq
        return sat((product_i + di) >> step, 17), sat((product_q + dq) >> step, 17)

    def _recurrence(self, edge, band, tap, bin_, delta_i, delta_q):
        if bin_ is None:
            return False
        found, old = self._pending(edge, band, tap, bin_)
        if not found:
            old = self.lrn[band][tap][bin_]
        if old is None:
            if delta_i or delta_q:
                raise ModelError(f"edge {edge}: band {band} tap {tap} learns on unloaded bin {bin_:#04x}")
            return False
        gain_i = old[0] + delta_i
        gain_q = old[1] + delta_q
        new = (sat(gain_i, 16), sat(gain_q, 16))
        self.writes.append((edge + 1, band, tap, bin_, new))
        return new != (gain_i, gain_q)

    # BRIDGE, CLK SIDE
    def _bridge_clk(self, edge, busy):
        update = {}
        seen = self.req_sync[1]
        state = self.bridge_state
        if state == WAIT_LOW:
            if not seen:
                self.ack = 0
                if self.open_sync[1]:
                    self.bridge_state = IDLE
        elif state == IDLE:
            if seen:
                self.bridge_state = self._perform(edge, busy, update)
        elif state == BUSY:
            if edge == self.read_edge + 1:
                band, tap, bin_, copy = self.read_address
                if self._pending(edge, band, tap, bin_)[0]:
                    raise ModelError(f"edge {edge}: table read meets a write of the same word")
                self.read_word = (self.lrn if copy else self.act)[band][tap][bin_]
            elif edge == self.read_edge + 3:
                self.read_hold = None if self.read_word is None else pack_gain(self.read_word)
                self.error_hold = 0
                if seen:
                    self._acknowledge()
                self.bridge_state = DONE
        elif state == DONE:
            if not seen:
                self.ack = 0
                self.bridge_state = IDLE
        self.req_sync = (self.req, self.req_sync[0])
        self.open_sync = (1 - self.flag, self.open_sync[0])
        return update

    def _acknowledge(self):
        # presetn holds the acknowledge low, and a clk-domain reset leaves it alone
        if self.presetn_sync[1]:
            self.ack = 1

    def _perform(self, edge, busy, update):
        self.performed = edge
        address = self.hold_addr & 0xFFC
        write = self.hold_write
        data = self.hold_data
        error = 0
        value = 0
        band_index = (address >> 8) - 1
        offset = address & 0xFF
        if address == ADDR_ID:
            value = ID_VALUE
        elif address == ADDR_CONFIG:
            value = self.error_width
        elif address == ADDR_CTRL:
            value = self.ctrl
            if write:
                update["ctrl"] = data & CTRL_MASK
        elif address == ADDR_STATUS:
            value = int(busy[0]) | (int(busy[1]) << 1)
        elif address == ADDR_COUNT_CLEAR:
            if write:
                update["clear"] = data & 3
        elif address == ADDR_TABLE_ADDR:
            value = self.table_addr
            if write:
                update["table_addr"] = data & TABLE_ADDR_MASK
        elif address == ADDR_TABLE_DATA:
            band = (self.table_addr >> 9) & 1
            tap = (self.table_addr >> 8) & 1
            bin_ = self.table_addr & 0xFF
            copy = (self.table_addr >> 10) & 1
            if (self.ctrl >> (4 * band + 1)) & 1 or busy[band]:
                error = 1
            else:
                update["table_addr"] = (self.table_addr & ~0xFF) | ((bin_ + 1) & 0xFF)
                if write:
                    self.writes.append((edge + 1, band, tap, bin_, unpack_gain(data)))
                else:
                    self.read_edge = edge
                    self.read_address = (band, tap, bin_, copy)
                    self.read_word = None
                    return BUSY
        elif band_index in (0, 1) and offset <= OFFSET_LO_Q:
            band = self.bands[band_index]
            if offset == OFFSET_STEP:
                value = band.step
                if write:
                    update["step"] = (band_index, data & STEP_MASK)
            elif offset == OFFSET_DELAY:
                value = band.delay
                if write:
                    update["delay"] = (band_index, data & 0xFF)
            elif offset in (OFFSET_OUT_CLIPS, OFFSET_GAIN_SATS, OFFSET_ERR_CLIPS):
                value = band.counters[(offset - OFFSET_OUT_CLIPS) >> 2]
            elif offset == OFFSET_LO_I:
                value = band.lo[0] & 0xFFFFFFFF
            else:
                value = band.lo[1] & 0xFFFFFFFF
        else:
            error = 1
        self.read_hold = 0 if error else value
        self.error_hold = error
        self._acknowledge()
        return DONE

    # PCLK EDGE
    def pclk_edge(self, psel, pwrite, paddr, pwdata):
        if self.presetn_sync[1]:
            flag_seen = self.flag_sync[1]
            ack_seen = self.ack_sync[1]
            request = self.req
            ready = self.pready
            self.pready = 0
            self.pslverr = 0
            state = self.apb_state
            if state == IDLE:
                if psel and not ready:
                    self.hold_addr = paddr
                    self.hold_data = pwdata
                    self.hold_write = pwrite
                    self.apb_state = START
            elif state == START:
                if flag_seen:
                    self.pready = 1
                    self.pslverr = 1
                    self.apb_state = IDLE
                elif not ack_seen:
                    self.req = 1
                    self.apb_state = WAIT
            elif state == WAIT and not ack_seen:
                if flag_seen:
                    self.apb_state = FLAG
            elif state in (WAIT, FLAG):
                self.req = 0
                self.pready = 1
                self.pslverr = 1
                if ack_seen:
                    self.pslverr = self.error_hold
                    if not self.hold_write:
                        if self.read_hold is None:
                            raise ModelError("an unloaded table word is read back over APB")
                        self.prdata = self.read_hold
                self.apb_state = IDLE
            # a release is tried only on a flag sampled after the last try
            release = flag_seen and not request and not any(self.release_hold)
            self.release_hold = (release, self.release_hold[0])
            self.ack_sync = (self.ack, self.ack_sync[0])
            self.flag_sync = (self.flag, self.flag_sync[0])
        else:
            release = True
        if release and not self.rst_active:
            self.flag = 0
        self.presetn_sync = (1, self.presetn_sync[0]) if self.presetn else (0, 0)
        return self.apb_outputs()


# APB MASTER
class Transfer:
    def __init__(self, write, address, data=0, error=False, after_clk=None):
        self.write = write
        self.address = address
        self.data = data
        self.expect_error = error
        self.after_clk = after_clk
        self.setup_edge = None
        self.performed_edge = None
        self.phase = None
        self.done = False
        self.aborted = False
        self.error = None
        self.rdata = None

    def check(self):
        if self.aborted or self.expect_error is None:
            return
        if bool(self.error) != bool(self.expect_error):
            kind = "write" if self.write else "read"
            raise ModelError(f"{kind} of {self.address:#05x} at pclk edge {self.setup_edge}: "
                             f"PSLVERR {self.error}, expected {int(self.expect_error)}")


def idle_source(edge):
    return (0, 0, 0)


class Harness:
    """Runs the model in integer picoseconds and records the four port traces."""

    def __init__(self, error_width, period_ns=7.2727, dither=True, transfer_limit=200):
        self.dut = Dut(error_width, dither=dither)
        self.half = round(500 * period_ns)
        self.period_ns = period_ns
        self.clk_edge = 0
        self.pclk_edge = 0
        self.pclk_inputs_set = False
        self.sources = [idle_source, idle_source]
        self.observers = [idle_source, idle_source]
        self.rst_low = set()
        self.presetn_low = set()
        self.queue = deque()
        self.current = None
        self.bus = (0, 0, 0, 0, 0)
        self.presetn = 0
        self.transfer_limit = transfer_limit
        self.clk_in = []
        self.clk_out = []
        self.pclk_in = []
        self.pclk_out = []
        self.inputs = [[], []]
        self.outputs = [[], []]
        self.observed = [[], []]
        self.transfers = []

    # TIME
    def clk_time(self, edge):
        return self.half * (2 * edge + 1)

    def pclk_time(self, edge):
        return PCLK_HALF_PS * (2 * edge + 1)

    def _step(self):
        t_clk = self.clk_time(self.clk_edge)
        if self.pclk_inputs_set:
            t_pclk = self.pclk_time(self.pclk_edge)
        else:
            t_pclk = 2 * PCLK_HALF_PS * self.pclk_edge
        if t_clk == t_pclk:
            raise ModelError(f"clk and pclk events coincide at {t_clk} ps")
        if t_clk < t_pclk:
            self._do_clk()
        elif self.pclk_inputs_set:
            self._do_pclk()
        else:
            self._set_pclk_inputs()

    def _do_clk(self):
        edge = self.clk_edge
        rst_n = 0 if edge in self.rst_low else 1
        samples = tuple(source(edge) for source in self.sources)
        observations = tuple(observer(edge) for observer in self.observers)
        outputs = self.dut.clk_edge(edge, rst_n, samples, observations)
        if self.dut.performed == edge and self.current is not None:
            self.current.performed_edge = edge
        word = rst_n
        for position, (valid, xi, xq) in zip((1, 26, 51, 76), samples + observations):
            word |= ((1 if valid else 0) | ((xi & 0xFFF) << 1) | ((xq & 0xFFF) << 13)) << position
        self.clk_in.append(word)
        word = 0
        for position, (valid, yi, yq) in zip((0, 29), outputs):
            word |= (valid | ((yi & 0x3FFF) << 1) | ((yq & 0x3FFF) << 15)) << position
        self.clk_out.append(word)
        for b in (0, 1):
            self.inputs[b].append(samples[b])
            self.outputs[b].append(outputs[b])
            self.observed[b].append(observations[b])
        self.clk_edge += 1

    def _set_pclk_inputs(self):
        edge = self.pclk_edge
        self.presetn = 0 if edge in self.presetn_low else 1
        self.dut.presetn_change(self.presetn)
        transfer = self.current
        if not self.presetn:
            if transfer is not None:
                transfer.aborted = True
                transfer.done = True
                self.current = None
            self.bus = (0, 0, 0, 0, 0)
        elif transfer is None:
            self._start_next(edge)
        elif transfer.phase == "setup":
            transfer.phase = "access"
            self.bus = (1, 1) + self.bus[2:]
        elif transfer.phase == "last":
            transfer.done = True
            transfer.check()
            self.current = None
            self._start_next(edge)
        else:
            if edge - transfer.setup_edge > self.transfer_limit:
                raise ModelError(f"transfer started at pclk edge {transfer.setup_edge} never ends")
            pready, pslverr, prdata = self.dut.apb_outputs()
            if pready:
                transfer.phase = "last"
                transfer.error = pslverr
                transfer.rdata = prdata
        self.pclk_inputs_set = True

    def _start_next(self, edge):
        self.bus = (0, 0, 0, 0, 0)
        if not self.queue:
            return
        transfer = self.queue[0]
        if transfer.after_clk is not None and self.clk_edge < transfer.after_clk:
            return
        self.queue.popleft()
        transfer.setup_edge = edge
        transfer.phase = "setup"
        self.current = transfer
        self.bus = (1, 0, int(transfer.write), transfer.address & 0xFFF,
                    transfer.data & 0xFFFFFFFF if transfer.write else 0)

    def _do_pclk(self):
        psel, penable, pwrite, paddr, pwdata = self.bus
        pready, pslverr, prdata = self.dut.pclk_edge(psel, pwrite, paddr, pwdata)
        self.pclk_in.append(self.presetn | (psel << 1) | (penable << 2) | (pwrite << 3)
                            | (paddr << 4) | (pwdata << 16))
        self.pclk_out.append(pready | (pslverr << 1) | (prdata << 2))
        self.pclk_edge += 1
        self.pclk_inputs_set = False

    # RUNNING
    def run_clk(self, cycles):
        self.run_until_clk(self.clk_edge + cycles)

    def run_until_clk(self, edge):
        while self.clk_edge < edge:
            self._step()

    def run_until_pclk(self, edge):
        """Stop just before the bus inputs for pclk edge `edge` are driven."""
        if self.pclk_edge > edge or (self.pclk_edge == edge and self.pclk_inputs_set):
            raise ModelError(f"pclk edge {edge} has passed")
        while not (self.pclk_edge == edge and not self.pclk_inputs_set
                   and self.clk_time(self.clk_edge) > 2 * PCLK_HALF_PS * edge):
            self._step()

    def submit(self, write, address, data=0, error=False, after_clk=None):
        transfer = Transfer(write, address, data, error, after_clk)
        self.queue.append(transfer)
        self.transfers.append(transfer)
        return transfer

    def wait(self, transfer=None):
        while True:
            pending = self.queue or self.current is not None
            if transfer is not None:
                pending = not transfer.done
            if not pending:
                break
            self._step()

    def write(self, address, data, error=False):
        transfer = self.submit(True, address, data, error)
        self.wait(transfer)
        return transfer

    def read(self, address, error=False):
        transfer = self.submit(False, address, 0, error)
        self.wait(transfer)
        return transfer.rdata

    def finish(self, clk_cycles=40):
        self.wait()
        self.run_clk(clk_cycles)
        end = self.clk_time(self.clk_edge - 1)
        while self.pclk_time(self.pclk_edge) < end:
            self._step()
        return self.clk_edge, self.pclk_edge
