import bisect
import heapq
from dataclasses import dataclass

import numpy as np

# SIZES
LAGS = 8
BLOCK = 64
WINDOW_BLOCKS = 256
WINDOW = BLOCK * WINDOW_BLOCKS
TABLE_ENTRIES = 64
GRID = 256
SWEEP_CYCLES = 64

# FRAME AND LANE TIMING (cycles after the grid edge or after E)
FIRST_SAMPLE = 16
LAST_AFTER_CLEAR = 15
LOAD_HOLD = 8
CAL_POWER_CYCLE = 16
CAL_REF_CYCLE = 24
UPDATE_HOLD = 32
DEC_DELAY = 11
COEF_USE = 6
SELECT_USE = 10

# EQUALIZER SEQUENCER (cycles after the grid edge)
EQ_OPEN = 17
EQ_RUN = 21
EQ_WINDOW_START = 24
EQ_LOAD_HOLD = 28
EQ_SELECT_ON = 32
EQ_SELECT_OFF = 1
EQ_RESET_ON = 3

# REGISTER RESET VALUES
ID_VALUE = 0x0ACC0100
LANE_CONFIG_RESET = 0x7088
LAG_MARGIN_RESET = 0x100000
EQ_CONFIG_RESET = 0x18
GAIN_UNITY = 0x4000
CHOP_SEEDS = (0x1ACE, 0x2B1D, 0x4C3F, 0x7E21)

# REGISTER FIELDS
# Bits outside the listed fields are not stored and read as zero.
CTRL_BITS = 0x7
PROFILE_BITS = 0x3F
FRAME_LEN_BITS = 0xFFFFFF
EQ_CONFIG_BITS = 0x1F
LANE_CONFIG_BITS = 0x77FF
LAG_MARGIN_BITS = 0xFFFFFF

# READINGS OF OPEN POINTS
# PEAK_LAG holds j*, not lag_base + j*.
PEAK_LAG_ADDS_BASE = False
# A lane write-back writes the reserved bits [63:45] as zero.
WRITEBACK_RESERVED = 0
# After reset the active entry is 0, so a first frame on entry 0 loads nothing.
RESET_ACTIVE_ENTRY = 0
# Without eq_adapt a fresh equalizer window does not step, and writes back only if this is set.
EQ_WRITEBACK_WITHOUT_ADAPT = False
# ctl_load is high in this cycle after the grid edge of a frame start.
LOAD_PULSE = 1

# BROKEN VARIANTS FOR THE SELF-TEST
FAULTS = ("latency", "no_zero_fill", "sweep", "staging", "lag_no_margin", "chop_seed", "lookahead")

MASK24 = (1 << 24) - 1
MASK40 = (1 << 40) - 1
MASK48 = (1 << 48) - 1


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def sat_array(values, width):
    high = (1 << (width - 1)) - 1
    return np.clip(values, -high - 1, high)


def pack_lane_entry(offset, gain, lag, reserved=0):
    return ((reserved & 0x7FFFF) << 45) | ((lag & 31) << 40) | ((gain & 0xFFFF) << 24) | (offset & MASK24)


def unpack_lane_entry(word):
    return signed(word, 24), (word >> 24) & 0xFFFF, (word >> 40) & 31


def pack_coefs(coefs):
    word = 0
    for phase, coef in enumerate(coefs):
        word |= (coef & 0xFFFF) << (16 * phase)
    return word


def unpack_coefs(word):
    return tuple(signed(word >> (16 * phase), 16) for phase in range(4))


def chop_sequence(seed, length):
    state = seed
    bits = np.zeros(length, np.uint8)
    for index in range(length):
        bits[index] = (state >> 14) & 1
        state = ((state << 1) & 0x7FFF) | (((state >> 14) ^ (state >> 13)) & 1)
    return bits


CHOP_PERIOD = 32767


def decode(addr):
    if addr >> 12:
        return ("none", None, 0)
    target = (addr >> 9) & 7
    word = addr & 0x1FF
    if target == 0:
        return ("top", None, word)
    if target <= 4:
        if word < 0x00A or 0x100 <= word < 0x180:
            return ("lane", target - 1, word)
        return ("none", None, 0)
    if target == 5 and word < 0x80:
        return ("coef", None, word)
    return ("none", None, 0)


def is_table_word(addr):
    kind, _, word = decode(addr)
    return kind == "coef" or (kind == "lane" and word >= 0x100)


@dataclass
class Freedom:
    """Timing the documents leave to the implementation; vectors must not depend on it."""
    access_latency: int = 8      # cfg_req sample to clk_adc effect, 4 to 15
    access_busy: int = 30        # access start to cfg_ack
    writeback_offset: int = 32   # after E, 32 to 63
    status_offset: int = 32      # PEAK_*, WIN_POWER, LANE_STATUS after E
    frame_drain: int = 12        # frame_active after the last capture edge
    load_read: int = 1           # table read of a frame-start load after G
    commit_reload: int = 2       # working values after a commit


NOMINAL = Freedom()
EARLY = Freedom(access_latency=4, writeback_offset=32, status_offset=1, frame_drain=12, load_read=1,
                commit_reload=1)
LATE = Freedom(access_latency=15, writeback_offset=63, status_offset=64, frame_drain=80, load_read=7,
               commit_reload=4)


@dataclass
class Access:
    cycle: int
    write: bool
    addr: int
    data: int = 0
    mask: int = 0xFFFFFFFF
    note: str = ""
    rdata: int = 0
    start: int = 0
    effective: int = 0


class Track:
    """A value that changes at given cycles and holds in between."""

    def __init__(self, value):
        self.times = [-(1 << 40)]
        self.values = [value]
        self._arrays = None

    def set(self, cycle, value):
        index = bisect.bisect_right(self.times, cycle)
        if index > 0 and self.times[index - 1] == cycle:
            index -= 1
        del self.times[index:]
        del self.values[index:]
        self.times.append(cycle)
        self.values.append(value)
        self._arrays = None

    def at(self, cycle):
        return self.values[bisect.bisect_right(self.times, cycle) - 1]

    def lookup(self, cycles):
        if self._arrays is None:
            self._arrays = (np.array(self.times, np.int64), np.array(self.values, np.int64))
        times, values = self._arrays
        return values[np.searchsorted(times, cycles, side="right") - 1]


@dataclass
class Frame:
    grid: int
    entry: int
    changed: bool
    first: int
    last: int | None
    length_end: bool = False


class Events:
    def __init__(self):
        self.heap = []
        self.serial = 0

    def push(self, need, cycle, priority, handler, *args):
        self.serial += 1
        heapq.heappush(self.heap, (need, cycle, priority, self.serial, handler, args))

    def peek(self):
        return self.heap[0][0] if self.heap else None

    def pop(self):
        return heapq.heappop(self.heap)


# DATAPATH PRIORITY
PRIO_RESTART = 0
PRIO_DATAPATH = 1
PRIO_ACCESS = 2


class Accordion:
    """Bit- and cycle-exact model of accordion_cal from the release of the clk_adc reset (cycle 0)."""

    def __init__(self, cycles, accesses, analog, freedom=NOMINAL, lags=LAGS, fault=None, seed=7):
        self.cycles = cycles
        assert fault is None or fault in FAULTS, fault
        self.accesses = sorted(accesses, key=lambda access: access.cycle)
        self.analog = analog
        self.freedom = freedom
        self.lags = lags
        self.fault = fault
        self.rng = np.random.default_rng(seed)

    # RUN

    def run(self):
        self._schedule_accesses()
        self._control()
        self._chop()
        self.samples, self.signs = self.analog.drive(self.chop)
        edges = self.valid_edges
        self.sample_at_edge = self.samples[edges - 1].astype(np.int64)
        self.lanes = [Lane(self, k) for k in range(4)]
        self.lanes[0].run()
        self._gain_reference()
        for lane in self.lanes[1:]:
            lane.run()
        self.equalizer = Equalizer(self)
        self.equalizer.run()
        self._top_reads()
        self._outputs()
        return self

    # REGISTER PORT

    def _schedule_accesses(self):
        done = 0
        for access in self.accesses:
            access.start = max(access.cycle, done)
            effective = access.start + self.freedom.access_latency
            if is_table_word(access.addr) and effective < SWEEP_CYCLES:
                effective = SWEEP_CYCLES
            access.effective = effective
            done = effective + self.freedom.access_busy
        self.top_regs = {
            1: Track(0),
            2: Track(0),
            3: Track(0),
            5: Track(EQ_CONFIG_RESET),
        }
        bits = {1: CTRL_BITS, 2: PROFILE_BITS, 3: FRAME_LEN_BITS, 5: EQ_CONFIG_BITS}
        for access in self.accesses:
            kind, _, word = decode(access.addr)
            if kind == "top" and access.write and word in bits:
                self.top_regs[word].set(access.effective, access.data & bits[word])

    # CONTROL GRID, FRAMES, EQUALIZER SEQUENCER

    def _control(self):
        self.frames = []
        self.eq_switches = []
        self.chop_enable = Track(0)
        self.eq_config = Track(EQ_CONFIG_RESET)
        self.active = Track(RESET_ACTIVE_ENTRY)
        frame = None
        eq_on_state = False
        active_entry = RESET_ACTIVE_ENTRY
        for grid in range(GRID, self.cycles, GRID):
            ctrl = self.top_regs[1].at(grid - 1)
            frame_en = ctrl & 1
            eq_on = (ctrl >> 1) & 1
            self.chop_enable.set(grid, (ctrl >> 2) & 1)
            self.eq_config.set(grid, self.top_regs[5].at(grid - 1))

            if frame is not None and frame.last is not None and frame.last + self.freedom.frame_drain < grid:
                frame = None
            if frame is not None and not frame_en:
                if frame.last is None or frame.last > grid + LAST_AFTER_CLEAR:
                    frame.last = grid + LAST_AFTER_CLEAR
                    frame.length_end = False
            # the frame length is taken once, at the frame start
            if frame is None and frame_en and grid >= SWEEP_CYCLES:
                entry = self.top_regs[2].at(grid - 1)
                length = self.top_regs[3].at(grid - 1)
                last = grid + FIRST_SAMPLE + length - 1 if length else None
                frame = Frame(grid, entry, entry != active_entry, grid + FIRST_SAMPLE, last, bool(length))
                active_entry = entry
                self.active.set(grid, entry)
                self.frames.append(frame)

            if eq_on and not eq_on_state:
                self.eq_switches.append((grid, True))
                eq_on_state = True
            elif not eq_on and eq_on_state:
                self.eq_switches.append((grid, False))
                eq_on_state = False

        ranges = []
        for frame in self.frames:
            last = frame.last if frame.last is not None else self.cycles - 1
            last = min(last, self.cycles - 1)
            if last >= frame.first:
                ranges.append(np.arange(frame.first, last + 1, dtype=np.int64))
        self.valid_edges = np.concatenate(ranges) if ranges else np.zeros(0, np.int64)

        # equalizer state per cycle
        cycles = self.cycles
        self.eq_state = np.zeros(cycles, np.int8)
        self.eq_selected = np.zeros(cycles, np.int8)
        self.eq_running = []
        for index, (grid, on) in enumerate(self.eq_switches):
            if on:
                self.eq_state[grid + 1:] = 1
                self.eq_state[grid + EQ_OPEN:] = 2
                self.eq_state[grid + EQ_RUN:] = 3
                self.eq_selected[grid + EQ_SELECT_ON:] = 1
                self.eq_running.append([grid + EQ_RUN, 1 << 62])
            else:
                self.eq_selected[grid + EQ_SELECT_OFF:] = 0
                self.eq_state[grid + EQ_RESET_ON:] = 0
                self.eq_running[-1][1] = grid + EQ_RESET_ON

    def frame_active_at(self, cycle):
        for frame in self.frames:
            last = frame.last if frame.last is not None else 1 << 40
            if frame.grid <= cycle <= last + self.freedom.frame_drain:
                return True
        return False

    def region_running_at(self, cycle):
        return any(start <= cycle < end for start, end in self.eq_running)

    # CHOP GENERATORS

    def _chop(self):
        edges = self.valid_edges
        count = len(edges)
        enable = self.chop_enable.lookup(edges - 1) if count else np.zeros(0, np.int64)
        self.chop = np.zeros((self.cycles, 4), np.uint8)
        index = np.searchsorted(edges, np.arange(self.cycles), side="right") - 1
        held = index >= 0
        for k, seed in enumerate(CHOP_SEEDS):
            sequence = chop_sequence(seed, CHOP_PERIOD)
            if self.fault == "chop_seed" and k == 1:
                sequence = chop_sequence(seed ^ 1, CHOP_PERIOD)
            values = sequence[np.arange(count) % CHOP_PERIOD] * enable.astype(np.uint8)
            self.chop[held, k] = values[index[held]]

    # GAIN REFERENCE

    def _gain_reference(self):
        changes = [(0, False, 0)]
        for frame in self.frames:
            if frame.changed:
                changes.append((frame.grid + LOAD_PULSE, False, 0))
        changes += self.lanes[0].cal_power
        changes.sort(key=lambda item: item[0])
        self.gain_ref = Track((False, 0))
        for cycle, valid, value in changes:
            self.gain_ref.set(cycle, (valid, value))

    # TOP REGISTERS

    def status_at(self, cycle):
        state = int(self.eq_state[cycle]) if cycle < self.cycles else int(self.eq_state[-1])
        selected = int(self.eq_selected[cycle]) if cycle < self.cycles else int(self.eq_selected[-1])
        return ((cycle >= SWEEP_CYCLES) | (self.frame_active_at(cycle) << 1) | (state << 2) | (selected << 4)
                | (self.active.at(cycle) << 8))

    def _top_reads(self):
        for access in self.accesses:
            kind, _, word = decode(access.addr)
            if access.write:
                continue
            if kind == "none":
                access.rdata = 0
            elif kind == "top":
                cycle = access.effective
                if word == 0:
                    access.rdata = ID_VALUE
                elif word in self.top_regs:
                    access.rdata = self.top_regs[word].at(cycle)
                elif word == 4:
                    access.rdata = self.status_at(cycle)
                elif word == 6:
                    access.rdata = sum(1 for frame in self.frames if frame.grid <= cycle) & 0xFFFF
                else:
                    access.rdata = 0

    # OUTPUTS

    def _outputs(self):
        cycles = self.cycles
        edges = self.valid_edges
        self.dec_valid = np.zeros(cycles, np.uint8)
        delay = DEC_DELAY + 1 if self.fault == "latency" else DEC_DELAY
        shown = edges + delay
        self.dec_valid[shown[shown < cycles]] = 1
        index = np.searchsorted(edges, np.arange(cycles) - delay, side="right") - 1
        self.dec_data = np.zeros((cycles, 4), np.int32)
        held = index >= 0
        self.dec_data[held] = self.equalizer.dec[index[held]]


class Lane:
    def __init__(self, top, k):
        self.top = top
        self.k = k
        self.edges = top.valid_edges
        self.y = top.sample_at_edge[:, k]
        self.sign = np.zeros(top.cycles + 1, np.int8)
        self.sign[1:] = top.signs[:, k]
        self.u = np.zeros(len(self.edges), np.int64)
        self.done = 0

        self.offset = Track(0)
        self.gain = Track(GAIN_UNITY)
        self.lag = Track(0)
        self.config = Track(LANE_CONFIG_RESET)
        self.margin = Track(LAG_MARGIN_RESET)

        # power-up contents, overwritten by the sweep (tables) or hidden by the fill rule (ring)
        self.ring = [int(word) for word in top.rng.integers(0, 1 << 63, WINDOW_BLOCKS, dtype=np.int64)]
        default = pack_lane_entry(0, GAIN_UNITY, 0)
        self.table = [default] * TABLE_ENTRIES
        if top.fault == "sweep":
            self.table[5] = pack_lane_entry(1, GAIN_UNITY, 0)
        self.staging = 0
        self.snapshot = 0

        self.peak_lag = 0
        self.peak_mag = 0
        self.peak_next = 0
        self.win_power = 0
        self.fresh_count = 0
        self.window_full = 0

        self.token = 0
        self.cal_power = []
        self.updates = []
        self._restart_state()

    def _restart_state(self):
        self.count = 0
        self.blocks = 0
        self.partial_y = np.zeros(0, np.int64)
        self.partial_p = np.zeros(0, np.int64)
        self.window_offset = 0
        self.window_power = 0
        self.correlators = np.zeros(self.top.lags, np.int64)

    # EVENT LOOP

    def run(self):
        top = self.top
        events = self.events = Events()
        for frame in top.frames:
            if frame.changed:
                pulse = frame.grid + LOAD_PULSE
                events.push(pulse, pulse, PRIO_RESTART, self._frame_load, frame)
        for access in top.accesses:
            kind, lane, _ = decode(access.addr)
            if kind == "lane" and lane == self.k:
                events.push(access.effective, access.effective, PRIO_ACCESS, self._access, access)
        count = len(self.edges)
        while True:
            need = events.peek()
            fresh = self.done + (WINDOW - self.count % WINDOW) - 1
            if fresh < count and (need is None or self.edges[fresh] <= need):
                self._advance(fresh + 1)
                self._fresh(int(self.edges[fresh]))
                continue
            if need is None:
                self._advance(count)
                break
            _, _, _, _, handler, args = events.pop()
            self._advance(int(np.searchsorted(self.edges, need, side="right")))
            handler(*args)

    def _advance(self, end):
        start = self.done
        if end <= start:
            return
        edges = self.edges[start:end]
        y = self.y[start:end]
        offset = self.offset.lookup(edges)
        lag = self.lag.lookup(edges)
        gain = self.gain.lookup(edges + 1)
        aligned = self.sign[edges - lag]
        d = (y << 4) - (offset >> 8)
        e = np.where(aligned == 1, -d, d)
        u = sat_array((e * gain + 8192) >> 14, 16)
        self.u[start:end] = u

        base = (self.config.at(int(edges[0])) >> 8) & 7
        shifts = base + np.arange(self.top.lags)
        history = self.sign[edges[None, :] - shifts[:, None]]
        self.correlators += (y[None, :] * (1 - 2 * history)).sum(axis=1)

        self._blocks(y, u * u)
        self.count += end - start
        self.done = end

    def _blocks(self, y, power):
        y = np.concatenate([self.partial_y, y])
        power = np.concatenate([self.partial_p, power])
        whole = len(y) // BLOCK
        if whole:
            offsets = y[:whole * BLOCK].reshape(whole, BLOCK).sum(axis=1)
            powers = power[:whole * BLOCK].reshape(whole, BLOCK).sum(axis=1)
            for block_offset, block_power in zip(offsets.tolist(), powers.tolist()):
                self._ring_block(block_offset, block_power)
        self.partial_y = y[whole * BLOCK:]
        self.partial_p = power[whole * BLOCK:]

    def _ring_block(self, block_offset, block_power):
        slot = self.blocks % WINDOW_BLOCKS
        old = self.ring[slot]
        if self.blocks < WINDOW_BLOCKS and self.top.fault != "no_zero_fill":
            old = 0
        old_offset = signed(old, 24)
        old_power = (old >> 24) & MASK40
        self.window_offset = signed(self.window_offset + signed(block_offset, 24) - old_offset, 48)
        self.window_power = (self.window_power + (block_power & MASK40) - old_power) & MASK48
        self.ring[slot] = ((block_power & MASK40) << 24) | (block_offset & MASK24)
        self.blocks += 1

    # FRESH WINDOW AND UPDATE

    def _fresh(self, edge):
        top = self.top
        freedom = top.freedom
        magnitudes = [abs(signed(int(value), 26)) for value in self.correlators]
        best = max(range(len(magnitudes)), key=lambda j: (magnitudes[j], -j))
        second = max(magnitudes[:best] + magnitudes[best + 1:])
        result = dict(edge=edge, window_offset=self.window_offset, power=self.window_power, best=best,
                      peak=magnitudes[best], second=second, config=self.config.at(edge),
                      margin=self.margin.at(edge), token=self.token)
        self.correlators = np.zeros(top.lags, np.int64)
        events = self.events
        if self.k == 0:
            events.push(edge + CAL_POWER_CYCLE, edge + CAL_POWER_CYCLE, PRIO_DATAPATH, self._cal_power, result)
        hold = edge + UPDATE_HOLD
        events.push(hold - 2, hold, PRIO_DATAPATH, self._update, result)
        status = edge + freedom.status_offset
        events.push(status, status, PRIO_DATAPATH, self._status, result)

    def _cal_power(self, result):
        if result["token"] == self.token:
            self.cal_power.append((result["edge"] + CAL_POWER_CYCLE + 1, True, result["power"]))

    def _update(self, result):
        if result["token"] != self.token:
            return
        top = self.top
        edge = result["edge"]
        hold = edge + UPDATE_HOLD
        config = result["config"]
        offset = self.offset.at(hold - 1)
        gain = self.gain.at(hold - 1)
        lag = self.lag.at(hold - 1)

        new_offset = offset
        if (config >> 12) & 1:
            shift = min(config & 15, 12)
            mean = result["window_offset"] >> 2
            new_offset = sat(offset + ((mean - offset) >> shift), 24)

        new_gain = gain
        reference = None
        if (config >> 13) & 1 and self.k != 0:
            valid, reference = top.gain_ref.at(edge + CAL_REF_CYCLE)
            if valid:
                step = 1 << ((config >> 4) & 15)
                if result["power"] > reference:
                    new_gain = max(gain - step, 0)
                elif result["power"] < reference:
                    new_gain = min(gain + step, 0xFFFF)

        new_lag = lag
        margin = -1 if top.fault == "lag_no_margin" else result["margin"]
        if (config >> 14) & 1 and result["peak"] - result["second"] > margin:
            new_lag = ((config >> 8) & 7) + result["best"]

        self.offset.set(hold, new_offset)
        self.gain.set(hold, new_gain)
        self.lag.set(hold, new_lag)
        entry = top.active.at(edge)
        word = pack_lane_entry(new_offset, new_gain, new_lag, WRITEBACK_RESERVED)
        writeback = edge + top.freedom.writeback_offset
        self.events.push(writeback, writeback, PRIO_DATAPATH, self._writeback, entry, word, result["token"])
        self.updates.append(dict(edge=edge, offset=new_offset, gain=new_gain, lag=new_lag, entry=entry,
                                 power=result["power"], reference=reference, best=result["best"],
                                 peak=result["peak"], second=result["second"],
                                 window_offset=result["window_offset"]))

    def _status(self, result):
        if result["token"] != self.token:
            return
        config = result["config"]
        base = (config >> 8) & 7 if PEAK_LAG_ADDS_BASE else 0
        self.peak_lag = base + result["best"]
        self.peak_mag = result["peak"]
        self.peak_next = result["second"]
        self.win_power = result["power"]
        self.fresh_count = (self.fresh_count + 1) & 0xFFFF
        self.window_full = 1

    def _writeback(self, entry, word, token):
        if token == self.token:
            self.table[entry] = word

    # RESTARTS AND LOADS

    def _restart(self):
        self.token += 1
        self._restart_state()
        self.fresh_count = 0
        self.window_full = 0

    def _frame_load(self, frame):
        self._restart()
        read = frame.grid + self.top.freedom.load_read
        self.events.push(read, read, PRIO_DATAPATH, self._load_read, frame, self.token)

    def _load_read(self, frame, token):
        if token != self.token:
            return
        word = self.table[frame.entry]
        hold = frame.grid + LOAD_HOLD
        self.events.push(hold - 2, hold, PRIO_DATAPATH, self._load_apply, word, hold, token)

    def _load_apply(self, word, hold, token):
        if token != self.token:
            return
        self._set_working(word, hold)

    def _set_working(self, word, cycle):
        offset, gain, lag = unpack_lane_entry(word)
        self.offset.set(cycle, offset)
        self.gain.set(cycle, gain)
        self.lag.set(cycle, lag)

    # REGISTER ACCESS

    def _access(self, access):
        cycle = access.effective
        word = decode(access.addr)[2]
        if word >= 0x100:
            entry = (word >> 1) & 63
            high = word & 1
            if access.write and not high:
                self.staging = access.data
                if self.top.fault == "staging":
                    self.table[entry] = (self.table[entry] & ~0xFFFFFFFF) | access.data
            elif access.write:
                value = (access.data << 32) | self.staging
                self.table[entry] = value
                if entry == self.top.active.at(cycle):
                    self._restart()
                    self._set_working(value, cycle + self.top.freedom.commit_reload)
            elif not high:
                self.snapshot = self.table[entry]
                access.rdata = self.snapshot & 0xFFFFFFFF
            else:
                access.rdata = self.snapshot >> 32
            return
        if access.write:
            if word == 0:
                self.config.set(cycle, access.data & LANE_CONFIG_BITS)
            elif word == 1:
                self.margin.set(cycle, access.data & LAG_MARGIN_BITS)
            return
        values = {
            0: lambda: self.config.at(cycle),
            1: lambda: self.margin.at(cycle),
            2: lambda: self.lag.at(cycle) | (self.window_full << 8) | (self.fresh_count << 16),
            3: lambda: self.offset.at(cycle) & MASK24,
            4: lambda: self.gain.at(cycle),
            5: lambda: self.peak_lag,
            6: lambda: self.peak_mag,
            7: lambda: self.peak_next,
            8: lambda: self.win_power & 0xFFFFFFFF,
            9: lambda: self.win_power >> 32,
        }
        access.rdata = values[word]()


class Equalizer:
    def __init__(self, top):
        self.top = top
        edges = self.edges = top.valid_edges
        count = len(edges)
        u = np.stack([lane.u for lane in top.lanes], axis=1)
        self.z = u
        previous = np.zeros_like(u)
        previous[1:] = u[:-1]
        following = u.copy()
        adjacent = np.zeros(count, bool)
        adjacent[:-1] = edges[1:] == edges[:-1] + 1
        if top.fault != "lookahead":
            following[:-1][adjacent[:-1]] = u[1:][adjacent[:-1]]
        # stream neighbours z[i-2], z[i-1], z[i+1], z[i+2] of each phase
        minus2 = np.stack([previous[:, 2], previous[:, 3], u[:, 0], u[:, 1]], axis=1)
        minus1 = np.stack([previous[:, 3], u[:, 0], u[:, 1], u[:, 2]], axis=1)
        plus1 = np.stack([u[:, 1], u[:, 2], u[:, 3], following[:, 0]], axis=1)
        plus2 = np.stack([u[:, 2], u[:, 3], following[:, 0], following[:, 1]], axis=1)
        self.d = 8 * (plus1 - minus1) - (plus2 - minus2)
        del previous, following, minus2, minus1, plus1, plus2
        self.dec = np.zeros((count, 4), np.int32)
        self.x = np.zeros((count, 4), np.int32)
        self.done = 0

        self.coefs = Track(0)
        self.coef_values = [(0, 0, 0, 0)]
        self.table = [0] * TABLE_ENTRIES
        if top.fault == "sweep":
            self.table[5] = 1
        self.staging = 0
        self.snapshot = 0
        self.ring = [int(word) for word in top.rng.integers(0, 1 << 63, WINDOW_BLOCKS, dtype=np.int64)]
        self.token = 0
        self.counting = False
        self.count_from = count
        self.updates = []
        self._restart_state()

    def _restart_state(self):
        self.count = 0
        self.blocks = 0
        self.partial = np.zeros((0, 4), np.int64)
        self.window = [0, 0, 0, 0]

    def _set_coefs(self, cycle, coefs):
        self.coef_values.append(tuple(coefs))
        self.coefs.set(cycle, len(self.coef_values) - 1)

    def coefs_at(self, cycle):
        return self.coef_values[self.coefs.at(cycle)]

    # EVENT LOOP

    def run(self):
        top = self.top
        events = self.events = Events()
        for grid, on in top.eq_switches:
            if on:
                events.push(grid + EQ_RUN, grid + EQ_RUN, PRIO_RESTART, self._power_on, grid)
            else:
                events.push(grid, grid, PRIO_RESTART, self._power_off, grid)
        for frame in top.frames:
            if frame.changed:
                pulse = frame.grid + LOAD_PULSE
                events.push(pulse, pulse, PRIO_RESTART, self._frame_load, frame)
        for access in top.accesses:
            if decode(access.addr)[0] == "coef":
                events.push(access.effective, access.effective, PRIO_ACCESS, self._access, access)
        count = len(self.edges)
        while True:
            need = events.peek()
            fresh = None
            if self.counting:
                fresh = max(self.done, self.count_from) + (WINDOW - self.count % WINDOW) - 1
            if fresh is not None and fresh < count and (need is None or self.edges[fresh] <= need):
                self._advance(fresh + 1)
                self._fresh(int(self.edges[fresh]))
                continue
            if need is None:
                self._advance(count)
                break
            _, _, _, _, handler, args = events.pop()
            self._advance(int(np.searchsorted(self.edges, need, side="right")))
            handler(*args)

    def _advance(self, end):
        start = self.done
        if end <= start:
            return
        edges = self.edges[start:end]
        index = self.coefs.lookup(edges + COEF_USE)
        coefs = np.array(self.coef_values, np.int64)[index]
        d = self.d[start:end]
        z = self.z[start:end]
        r = (coefs * d + (1 << 18)) >> 19
        x = sat_array(z - r, 16)
        self.x[start:end] = x
        selected = self.top.eq_selected[np.minimum(edges + SELECT_USE, self.top.cycles - 1)]
        self.dec[start:end] = np.where(selected[:, None] == 1, x, z)

        if self.counting:
            first = max(start, self.count_from)
            if first < end:
                q = np.clip(x[first - start:] >> 6, -511, 511)
                products = np.where(d[first - start:] < 0, -q, q)
                self._blocks(products)
                self.count += end - first
        self.done = end

    def _blocks(self, products):
        products = np.concatenate([self.partial, products])
        whole = len(products) // BLOCK
        if whole:
            sums = products[:whole * BLOCK].reshape(whole, BLOCK, 4).sum(axis=1)
            for block in sums.tolist():
                self._ring_block(block)
        self.partial = products[whole * BLOCK:]

    def _ring_block(self, block):
        slot = self.blocks % WINDOW_BLOCKS
        old = self.ring[slot]
        if self.blocks < WINDOW_BLOCKS and self.top.fault != "no_zero_fill":
            old = 0
        word = 0
        for phase in range(4):
            value = signed(block[phase], 16)
            self.window[phase] = signed(self.window[phase] + value - signed(old >> (16 * phase), 16), 24)
            word |= (value & 0xFFFF) << (16 * phase)
        self.ring[slot] = word
        self.blocks += 1

    # FRESH WINDOW AND UPDATE

    def _fresh(self, edge):
        top = self.top
        config = top.eq_config.at(edge)
        result = dict(edge=edge, window=list(self.window), config=config, token=self.token)
        if (config >> 4) & 1 or EQ_WRITEBACK_WITHOUT_ADAPT:
            hold = edge + UPDATE_HOLD
            self.events.push(hold - COEF_USE - 1, hold, PRIO_DATAPATH, self._update, result)

    def _update(self, result):
        if result["token"] != self.token:
            return
        top = self.top
        edge = result["edge"]
        hold = edge + UPDATE_HOLD
        shift = result["config"] & 15
        window = result["window"]
        mean = sum(window) >> 2
        old = self.coefs_at(hold - 1)
        new = old
        if (result["config"] >> 4) & 1:
            step = [(window[phase] - mean) >> shift for phase in range(3)]
            step.append(-sum(step))
            new = tuple(sat(old[phase] + step[phase], 16) for phase in range(4))
            self._set_coefs(hold, new)
        entry = top.active.at(edge)
        writeback = edge + top.freedom.writeback_offset
        self.events.push(writeback, writeback, PRIO_DATAPATH, self._writeback, entry, pack_coefs(new),
                         result["token"])
        self.updates.append(dict(edge=edge, coefs=new, window=window, entry=entry))

    def _writeback(self, entry, word, token):
        if token == self.token:
            self.table[entry] = word

    # SEQUENCER, RESTARTS AND LOADS

    def _restart(self, from_edge):
        self.token += 1
        self._restart_state()
        self.count_from = int(np.searchsorted(self.edges, from_edge, side="left"))

    def _power_on(self, grid):
        self._restart(grid + EQ_WINDOW_START)
        self.counting = True
        word = self.table[self.top.active.at(grid + EQ_RUN)]
        self._set_coefs(grid + EQ_LOAD_HOLD, unpack_coefs(word))

    def _power_off(self, grid):
        self.token += 1
        self.counting = False
        self._restart_state()
        self._set_coefs(grid + EQ_RESET_ON, (0, 0, 0, 0))

    def _frame_load(self, frame):
        if not self.top.region_running_at(frame.grid + LOAD_PULSE):
            return
        if not self.top.region_running_at(frame.grid + LOAD_HOLD):
            return
        self._restart(frame.grid + LOAD_PULSE + 1)
        read = frame.grid + self.top.freedom.load_read
        self.events.push(read, read, PRIO_DATAPATH, self._load_read, frame, self.token)

    def _load_read(self, frame, token):
        if token != self.token:
            return
        word = self.table[frame.entry]
        hold = frame.grid + LOAD_HOLD
        self.events.push(hold - COEF_USE - 1, hold, PRIO_DATAPATH, self._load_apply, word, hold, token)

    def _load_apply(self, word, hold, token):
        if token == self.token:
            self._set_coefs(hold, unpack_coefs(word))

    # REGISTER ACCESS

    def _access(self, access):
        cycle = access.effective
        word = decode(access.addr)[2]
        entry = (word >> 1) & 63
        high = word & 1
        if access.write and not high:
            self.staging = access.data
        elif access.write:
            value = (access.data << 32) | self.staging
            self.table[entry] = value
            if entry == self.top.active.at(cycle) and self.top.region_running_at(cycle):
                self._restart(cycle + 1)
                self._set_coefs(cycle + self.top.freedom.commit_reload, unpack_coefs(value))
        elif not high:
            self.snapshot = self.table[entry]
            access.rdata = self.snapshot & 0xFFFFFFFF
        else:
            access.rdata = self.snapshot >> 32
