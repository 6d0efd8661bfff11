import os
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from accordion import Access, Accordion, CHOP_SEEDS, GAIN_UNITY, WINDOW, pack_lane_entry  # noqa: E402
from analog import Analog  # noqa: E402
import gen_cases  # noqa: E402
from gen_cases import (CHOP_EN, CTRL, EQ_ON, FRAME_EN, FRAME_LEN, PROFILE, STATUS, FRAME_COUNT,  # noqa: E402
                       LANE_STATUS, lane_reg, lane_word, coef_word)

# A broken model variant (accordion.py fault names) can be chosen to see the tests fail.
FAULT = os.environ.get("ACCORDION_MODEL_FAULT") or None


def model(cycles, accesses, analog, seed=7):
    return Accordion(cycles, accesses, analog, fault=FAULT, seed=seed).run()


def write(cycle, addr, data):
    return Access(cycle, True, addr, data)


def read(cycle, addr):
    return Access(cycle, False, addr)


def frames_script(frames):
    """Grid-sampled writes for a list of (grid edge, CTRL, PROFILE, FRAME_LEN)."""
    accesses = []
    for grid, ctrl, profile, length in frames:
        accesses += [write(grid - 192, PROFILE, profile), write(grid - 144, FRAME_LEN, length),
                     write(grid - 96, CTRL, ctrl)]
    return accesses


# PER-CYCLE PIPELINE

def pipeline(m):
    """dec_data and dec_valid of every cycle from a register-by-register walk of the datapath."""
    cycles = m.cycles
    valid_edge = np.zeros(cycles + 1, bool)
    valid_edge[m.valid_edges] = True
    lanes = m.lanes
    stage_d = [None] * 4
    stage_p = [None] * 4
    stage_m = [None] * 4
    lane_out = [0] * 4
    capture = [0] * 4
    history = [[0] * 32 for _ in range(4)]
    input_reg = [(0, 0, False)] * 4
    valid_pipe = [False] * 12
    look, prev_look = [0] * 4, [0] * 4
    diff = z_diff = mult1 = mult2 = mult3 = z1 = z2 = z3 = None
    out = [0] * 4
    dec = np.zeros((cycles, 4), np.int64)
    dec_valid = np.zeros(cycles, np.uint8)
    coef = [m.equalizer.coefs_at(t) for t in range(cycles)]
    for edge in range(1, cycles):
        t = edge - 1
        # output register loads at this edge from cycle t values
        if valid_pipe[10] and mult3 is not None:
            selected = m.eq_selected[t]
            out = [max(-32768, min(32767, z3[p] - mult3[p])) if selected else z3[p] for p in range(4)]
        new_mult3 = mult2
        new_z3 = z2
        new_mult2 = mult1
        new_z2 = z1
        if diff is not None:
            new_mult1 = [(coef[max(t - 1, 0)][p] * diff[p] + (1 << 18)) >> 19 for p in range(4)]
        else:
            new_mult1 = None
        new_z1 = z_diff
        following = capture
        stream = prev_look[2:4] + look + following[0:2]
        new_diff = [8 * (stream[p + 3] - stream[p + 1]) - (stream[p + 4] - stream[p]) for p in range(4)]
        new_z_diff = list(look)
        new_prev_look, new_look = look, list(capture)
        new_capture = list(lane_out)
        new_valid = [valid_edge[edge]] + valid_pipe[:-1]

        for k, lane in enumerate(lanes):
            y, sign_bit, valid = input_reg[k]
            if stage_m[k] is not None and stage_m[k][1]:
                lane_out[k] = max(-32768, min(32767, (stage_m[k][0] + 8192) >> 14))
            new_m = stage_p[k]
            if stage_d[k] is not None:
                new_p = (stage_d[k][0] * lane.gain.at(t), stage_d[k][1])
            else:
                new_p = None
            offset = lane.offset.at(t)
            lag = lane.lag.at(t)
            d = (y << 4) - (offset >> 8)
            aligned = history[k][lag]
            new_d = (-d if aligned else d, valid)
            sample = int(m.samples[t, k])
            sign = int(m.signs[t, k])
            history[k] = [sign] + history[k][:31]
            input_reg[k] = (sample, sign, valid_edge[edge])
            stage_d[k], stage_p[k], stage_m[k] = new_d, new_p, new_m

        mult3, z3 = new_mult3, new_z3
        mult2, z2, mult1, z1 = new_mult2, new_z2, new_mult1, new_z1
        diff, z_diff = new_diff, new_z_diff
        prev_look, look = new_prev_look, new_look
        capture = new_capture
        valid_pipe = new_valid
        dec[edge] = out
        dec_valid[edge] = valid_pipe[11]
    return dec, dec_valid


def switching_run():
    analog = Analog(seed=5, amplitude=2000, dc=(0, 0, 0, 0), offset=(30, -20, 10, -5), gain=(1, 1.02, 0.98, 1),
                    bandwidth=(0.02, -0.02, 0.01, -0.01), sample_delay=(3, 4, 2, 7), sign_delay=(1, 1, 1, 1))
    accesses = [write(64, lane_word(0, 2, 0), pack_lane_entry(5 << 12, 0x4100, 2) & 0xFFFFFFFF),
                write(112, lane_word(0, 2, 1), pack_lane_entry(5 << 12, 0x4100, 2) >> 32),
                write(160, coef_word(2, 0), (0x1000 << 16) | 0xF000),
                write(208, coef_word(2, 1), (0x0800 << 16) | 0xF800)]
    accesses += frames_script([(512, FRAME_EN | CHOP_EN, 2, 300)])
    accesses += [write(768 + 100, CTRL, EQ_ON | CHOP_EN), write(1024 + 100, CTRL, FRAME_EN | EQ_ON | CHOP_EN)]
    accesses += [write(1280 + 100, CTRL, EQ_ON | CHOP_EN)]
    accesses += [write(1792 + 100, CTRL, FRAME_EN | CHOP_EN), write(2048 + 100, CTRL, CHOP_EN)]
    return model(2600, accesses, analog)


# TESTS

def test_latency_twelve_in_both_modes():
    m = switching_run()
    assert [frame.grid for frame in m.frames] == [512, 1280, 2048]
    firsts = [frame.first for frame in m.frames]
    shown = np.nonzero(m.dec_valid)[0]
    starts = [int(shown[0])] + [int(b) for a, b in zip(shown[:-1], shown[1:]) if b != a + 1]
    assert [start - first for start, first in zip(starts, firsts)] == [11, 11, 11]
    equalized = [bool(m.eq_selected[first + 10]) for first in firsts]
    assert equalized == [False, True, False]


def test_datapath_against_cycle_walk():
    for m in (switching_run(), gen_cases.run_model("eqswitch", fault=FAULT)):
        dec, dec_valid = pipeline(m)
        assert np.array_equal(dec_valid, m.dec_valid)
        mismatch = np.nonzero((dec != m.dec_data).any(axis=1))[0]
        assert len(mismatch) == 0, f"first mismatch in cycle {mismatch[0]}"
        assert (m.equalizer.dec != m.equalizer.z).any()


def window_run(seed):
    analog = Analog(seed=6, amplitude=2000, dc=(0, 0, 0, 0), offset=(40, -40, 20, -20), gain=(1, 1, 1, 1),
                    bandwidth=(0, 0, 0, 0), sample_delay=(1, 1, 1, 1), sign_delay=(1, 1, 1, 1))
    accesses = frames_script([(256, FRAME_EN | EQ_ON | CHOP_EN, 1, WINDOW + 300)])
    return model(WINDOW + 800, accesses, analog, seed=seed)


def test_ring_fill_rule():
    first = window_run(seed=1)
    second = window_run(seed=2)
    for lane_a, lane_b in zip(first.lanes, second.lanes):
        assert lane_a.updates == lane_b.updates
    assert first.equalizer.updates == second.equalizer.updates
    assert np.array_equal(first.dec_data, second.dec_data)

    # the window sums are the sums over the window's own samples
    count = WINDOW
    for lane in first.lanes:
        update = lane.updates[0]
        assert update["window_offset"] == int(lane.y[:count].sum())
        assert update["power"] == int((lane.u[:count].astype(np.int64) ** 2).sum())
    eq = first.equalizer
    start = int(np.searchsorted(first.valid_edges, first.eq_switches[0][0] + 24))
    x = eq.x[start:start + count].astype(np.int64)
    q = np.clip(x >> 6, -511, 511)
    products = np.where(eq.d[start:start + count] < 0, -q, q)
    assert eq.updates[0]["window"] == [int(v) for v in products.sum(axis=0)]


def test_table_defaults_after_sweep():
    accesses = []
    cycle = 0
    for base in [lane_word(k, 0, 0) for k in range(4)] + [coef_word(0, 0)]:
        for entry in range(64):
            accesses += [read(cycle, base + 2 * entry), read(cycle + 1, base + 2 * entry + 1)]
            cycle += 2
    m = model(30000, accesses, Analog())
    for index, access in enumerate(m.accesses):
        lane_table = index < 4 * 128
        high = access.addr & 1
        expect = (GAIN_UNITY >> 8 if high else (GAIN_UNITY & 0xFF) << 24) if lane_table else 0
        assert access.rdata == expect, (hex(access.addr), hex(access.rdata))
    assert m.accesses[0].effective >= 64


def test_staging_and_snapshot():
    table = lane_word(3, 0, 0)
    accesses = [
        write(100, table + 2 * 10, 0xAAAA0001),       # staging only
        read(150, table + 2 * 10),                    # entry untouched: default low
        write(200, table + 2 * 11, 0xBBBB0002),       # staging overwritten
        write(250, table + 2 * 10 + 1, 0x00001234),   # commits {0x1234, 0xBBBB0002} to entry 10
        read(300, table + 2 * 12),                    # snapshot of entry 12
        read(350, table + 2 * 10 + 1),                # high half of entry 12, not 10
        read(400, table + 2 * 10),
        read(450, table + 2 * 10 + 1),
        write(500, table + 2 * 13 + 1, 0x0000ABCD),   # commits with the old staging value
        read(550, table + 2 * 13),
        read(600, table + 2 * 13 + 1),
        read(650, coef_word(5, 1)),                   # snapshot still at reset
    ]
    m = model(800, accesses, Analog())
    reads = [access.rdata for access in m.accesses if not access.write]
    assert reads == [0, 0, 0x40, 0xBBBB0002, 0x1234, 0xBBBB0002, 0xABCD, 0], [hex(r) for r in reads]


def test_lag_kept_at_zero_dc():
    m = gen_cases.run_model("lag", fault=FAULT)
    lags = [lane.updates[-1]["lag"] for lane in m.lanes]
    assert lags[:2] == [3, 5]
    assert lags[2:] == [4, 7]
    statuses = [access.rdata for access in m.accesses if access.addr in [lane_reg(k, LANE_STATUS) for k in range(4)]]
    assert [status & 31 for status in statuses] == [3, 5, 4, 7]


def test_frame_and_chop_timing():
    analog = Analog()
    accesses = frames_script([(256, FRAME_EN | CHOP_EN, 0, 100)]) + [write(320, CTRL, CHOP_EN),
                                                                     read(400, STATUS), read(460, FRAME_COUNT)]
    m = model(700, accesses, analog)
    assert m.frames[0].grid == 256 and m.valid_edges[0] == 272 and m.valid_edges[-1] == 371
    assert not m.chop[:272].any()
    for k, seed in enumerate(CHOP_SEEDS):
        state, bits = seed, []
        for _ in range(100):
            bits.append((state >> 14) & 1)
            state = ((state << 1) & 0x7FFF) | (((state >> 14) ^ (state >> 13)) & 1)
        assert list(m.chop[272:372, k]) == bits
        assert (m.chop[372:, k] == bits[-1]).all()
    assert int(np.nonzero(m.dec_valid)[0][0]) == 283
    assert not m.dec_valid[383:].any()
    assert [access.rdata for access in m.accesses if not access.write] == [0x1, 1]


def test_equalizer_sequencer():
    m = switching_run()
    on, off = 1024, 2048
    assert [m.eq_state[on + step] for step in (0, 1, 16, 17, 20, 21)] == [0, 1, 1, 2, 2, 3]
    assert [m.eq_selected[on + step] for step in (31, 32)] == [0, 1]
    assert [m.eq_selected[off + step] for step in (0, 1)] == [1, 0]
    assert [m.eq_state[off + step] for step in (2, 3)] == [3, 0]


def test_committed_vectors_are_current():
    m = gen_cases.run_model("idle", fault=FAULT)
    high, low = gen_cases.stim_words(m)
    path = os.path.join(ROOT, "tests", "cases", "idle", "stim.hex")
    with open(path) as stim:
        lines = [line.strip() for line in stim if not line.startswith("//")]
    expect = [f"{h:016x}{l:016x}" for h, l in zip(high.tolist(), low.tolist())] + ["f" * 32]
    assert lines == expect


if __name__ == "__main__":
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            began = time.time()
            try:
                test()
                print(f"PASS {name} ({time.time() - began:.1f} s)")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name}: {error}")
    print(f"{failed} failed" if failed else "all passed", f"(fault {FAULT})" if FAULT else "")
    sys.exit(1 if failed else 0)
