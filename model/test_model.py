# ----------------------------------------------------------------------------
# test_model.py
# Self-checks of the slice reference model
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import meq_model as mm  # noqa: E402

TAPS = mm.package_taps()
CENTRE = (TAPS - 1) // 2


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------

def stimulus(cycles, core_reset=30, cfg_reset=5):
    stim = mm.ClkStimulus(cycles)
    stim.rst_n[:core_reset] = 0
    cfg_rst_n = np.ones(mm.cfg_cycles(cycles), dtype=np.int64)
    cfg_rst_n[:cfg_reset] = 0
    return stim, cfg_rst_n


def traffic(stim, start, seed=1, amplitude=40):
    rng = np.random.default_rng(seed)
    count = len(stim) - start
    stim.smp_valid[start:] = 1
    stim.smp_data[start:] = rng.integers(-amplitude, amplitude + 1, (count, 20, 2, 2))


def simulate(stim, cfg_rst_n, accesses, probe=None, seed=None):
    model = mm.Slice(TAPS)
    if seed is not None:
        model.randomize(np.random.default_rng(seed))
    host = mm.Host(accesses)
    trace = mm.run(model, stim, cfg_rst_n, host, probe)
    return model, host, trace


def events(model, name):
    return [edge for domain, edge, event in model.events if event == name]


def write(addr, value, at=10):
    return mm.Access(1, addr, value, at)


def read(addr, at=10, name=""):
    return mm.Access(0, addr, 0, at, name)


class StateLog:
    """Copies of chosen registers after every clk edge."""

    def __init__(self, read_state):
        self.read_state = read_state
        self.values = []

    def __call__(self, model, c):
        self.values.append(self.read_state(model))


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def test_rounding_and_saturation():
    assert mm.rnd(7, 0) == 7
    assert mm.rnd(5, 1) == 3
    assert mm.rnd(-5, 1) == -2
    assert mm.rnd(6, 2) == 2
    assert mm.rnd(-6, 2) == -1
    assert mm.rnd(-7, 2) == -2
    assert mm.sat(200, 8) == 127
    assert mm.sat(-200, 8) == -128
    assert mm.sat(-128, 8) == -128
    assert mm.round_sat(16384, 8, 8) == 64
    assert mm.round_sat(32767, 8, 8) == 127
    assert mm.round_sat(-32768, 8, 8) == -128
    assert mm.round_sat(-32640, 8, 8) == -127
    assert mm.round_sat(-32641, 8, 8) == -128
    assert mm.round_sat(8160, 6, 8) == 127
    assert mm.round_sat(-8193, 6, 8) == -128
    values = np.array([-8193, -33, -32, 31, 32, 8191])
    assert mm.round_sat(values, 6, 8).tolist() == [-128, -1, 0, 0, 1, 127]


# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------

def test_sample_to_symbol_and_coefficient_latency():
    stim, cfg_rst_n = stimulus(400)
    first = 300
    traffic(stim, first)
    accesses = [write(mm.ADDR_STEP, 0x00080502), write(mm.ADDR_CONTROL, mm.CONTROL_MASTER)]
    _, host, trace = simulate(stim, cfg_rst_n, accesses)
    assert host.finished()

    symbol = first + int(np.argmax(trace.sym_valid[first:]))
    assert symbol - first == 6

    changed = (trace.coef_out_data[first + 1:] != trace.coef_out_data[first:-1])
    changed = changed.reshape(len(changed), -1).any(axis=1)
    assert int(np.argmax(changed)) + 1 == 16


def test_error_to_update_by_tile_group():
    stim, cfg_rst_n = stimulus(400)
    traffic(stim, 300)
    accesses = [write(mm.ADDR_STEP, 0x00080502), write(mm.ADDR_CONTROL, mm.CONTROL_MASTER)]
    log = StateLog(lambda m: (m.tiles.r.err, m.tiles.r.c_own, m.tiles.r.c_cross,
                              m.collect.r.hub_v, m.collect.r.hub_tile))
    simulate(stim, cfg_rst_n, accesses, log)

    # Error register of the first tile that the hub takes with a valid word
    hub = next(c for c, value in enumerate(log.values) if value[3])
    tile = log.values[hub][4]
    error = next(c for c, value in enumerate(log.values) if value[0][tile].any())
    assert hub - error == 2

    # First coefficient change in each tile of that polarization
    delays = {}
    for t in range(tile % 2, mm.TILES, 2):
        loaded = next(c for c in range(1, len(log.values))
                      if not np.array_equal(log.values[c][1][t], log.values[c - 1][1][t])
                      or not np.array_equal(log.values[c][2][t], log.values[c - 1][2][t]))
        delays[t] = loaded - error
    assert delays == {t: 7 if t < 4 else 8 for t in delays}


# ----------------------------------------------------------------------------
# Y reload
# ----------------------------------------------------------------------------

def test_reload_maps_taps():
    stim, cfg_rst_n = stimulus(700)

    # Uneven chain set, with -128 parts to reach the saturating negation
    rng = np.random.default_rng(3)
    chain = np.zeros((4, mm.CHAIN_TAPS, 2), dtype=np.int64)
    chain[:, :TAPS] = rng.integers(-40, 41, (4, TAPS, 2))
    chain[0, 1, 1] = -128
    chain[1, 2, 0] = -128
    stim.coef_in_valid[100:102] = 1
    stim.coef_in_data[100:102] = chain
    traffic(stim, 350)

    accesses = [write(mm.ADDR_STEP, 0x000F0F0F), write(mm.ADDR_SING_WINDOW, 1),
                write(mm.ADDR_SING_THRESHOLD, 0),
                write(mm.ADDR_CONTROL, mm.CONTROL_MASTER | mm.CONTROL_SING_ENABLE, 40)]
    log = StateLog(lambda m: m.accumulators.r.acc)
    model, _, _ = simulate(stim, cfg_rst_n, accesses, log)

    reloads = events(model, "reload")
    assert reloads
    checked = 0
    for edge in reloads:
        before = log.values[edge - 1]
        after = log.values[edge]
        hxx = before[0, ::-1]
        hxy = before[1, ::-1]
        assert np.array_equal(after[3, :, 0], hxx[:, 0])
        assert np.array_equal(after[3, :, 1], np.clip(-hxx[:, 1], -32768, 32767))
        assert np.array_equal(after[2, :, 0], np.clip(-hxy[:, 0], -32768, 32767))
        assert np.array_equal(after[2, :, 1], hxy[:, 1])
        checked += int((hxx[:, 1] == -32768).any())
    assert checked


def test_threshold_copy_one_edge_late():
    stim, cfg_rst_n = stimulus(700)
    stim.rst_n[400:430] = 0
    values = (0x00012345, 0xFFFFFFFF, 0, 0x00ABCDEF)
    accesses = [write(mm.ADDR_SING_THRESHOLD, value, at)
                for value, at in zip(values, (20, 30, 72, 76))]
    log = StateLog(lambda m: (m.regfile.r.sing_threshold, m.singularity.r.threshold,
                              m.core_reset.in_reset()))
    model, host, _ = simulate(stim, cfg_rst_n, accesses, log)
    assert host.finished()

    # Copy after edge c = register file after edge c-1, or the reset value
    # when the core is in reset at edge c
    for c in range(31, len(log.values)):
        copy = log.values[c][1]
        if log.values[c - 1][2]:
            assert copy == 0x00100000
        else:
            assert copy == log.values[c - 1][0]
    seen = {value[1] for value in log.values[31:]}
    assert set(values) | {0x00100000} <= seen


def test_threshold_test_uses_copy():
    unit = mm.Singularity()
    unit.r.test_pending = 1
    unit.r.corr_final = np.array([[100, -20]] + [[0, 0]] * 4)
    sym = np.zeros((mm.POSITIONS, 2, 2), dtype=np.int64)

    # Copy above the sums, new register value below: no request yet
    unit.r.threshold = 120
    after = unit.step(False, True, False, sym, 0, 5, 119, [])
    assert after.reload_req == 0 and after.threshold == 119

    # The next test sees the lower value
    unit.r = after
    unit.r.test_pending = 1
    after = unit.step(False, True, False, sym, 0, 5, 119, [])
    assert after.reload_req == 1

    # Reset value of the copy
    assert unit.step(True, True, False, sym, 0, 5, 0, []).threshold == 0x00100000


# ----------------------------------------------------------------------------
# Snapshot round trip
# ----------------------------------------------------------------------------

def test_save_and_restore_round_trip():
    stim, cfg_rst_n = stimulus(1000)
    traffic(stim, 250)
    control = mm.CONTROL_MASTER | mm.CONTROL_SNAP_ENABLE
    accesses = [write(mm.ADDR_STEP, 0x00060403), write(mm.ADDR_SNAP_PERIOD, 32),
                write(mm.ADDR_CONTROL, control), write(mm.ADDR_ROLLBACK, 0, at=120)]
    log = StateLog(lambda m: (m.accumulators.r.acc, m.snapshot.r.sram, m.spine.r.spine))
    model, _, trace = simulate(stim, cfg_rst_n, accesses, log)
    words = 2 * TAPS

    # Save copies word i from the live accumulators of copy clock i
    save = events(model, "save_start")[0]
    sram = log.values[save + 1 + words][1]
    for index in range(words):
        live = mm.snapshot_words(log.values[save + index][0])[index]
        assert np.array_equal(sram[index], live)

    # Restore loads slot 0 and the spine takes it at the end
    restore = events(model, "restore_start")[0]
    saved = log.values[restore][1][:words].reshape(4, TAPS, 2)
    last_write = restore + 2 + words
    assert np.array_equal(log.values[last_write][0], saved)
    assert not np.array_equal(log.values[restore][0], saved)
    held = log.values[restore][2]
    for edge in range(restore + 1, last_write + 1):
        assert np.array_equal(log.values[edge][2], held)
    assert np.array_equal(log.values[last_write + 1][2], mm.round_sat(saved, 8, 8))
    assert np.array_equal(trace.coef_out_data[last_write + 3, :, :TAPS],
                          mm.round_sat(saved, 8, 8))


@pytest.mark.parametrize("period, used", [(0, 32), (20, 32), (31, 32), (32, 32),
                                          (33, 33), (47, 47)])
def test_save_period(period, used):
    stim, cfg_rst_n = stimulus(400)
    control = mm.CONTROL_MASTER | mm.CONTROL_SNAP_ENABLE
    accesses = [write(mm.ADDR_SNAP_PERIOD, period), write(mm.ADDR_CONTROL, control)]
    model, _, _ = simulate(stim, cfg_rst_n, accesses)
    enable = events(model, "write_01")[0]
    starts = events(model, "save_start")
    assert starts[0] == enable + used
    assert set(np.diff(starts)) == {used}


# ----------------------------------------------------------------------------
# Follower chain
# ----------------------------------------------------------------------------

def test_follower_chain_delay():
    stim, cfg_rst_n = stimulus(200)
    rng = np.random.default_rng(5)
    pulses = (60, 61, 90, 130)
    for cycle in pulses:
        stim.coef_in_valid[cycle] = 1
        stim.coef_in_data[cycle] = rng.integers(-128, 128, (4, mm.CHAIN_TAPS, 2))
    _, _, trace = simulate(stim, cfg_rst_n, [])

    for index, cycle in enumerate(pulses):
        expected = stim.coef_in_data[cycle].copy()
        expected[:, TAPS:] = 0
        assert trace.coef_out_valid[cycle + 3] == 1
        assert np.array_equal(trace.coef_out_data[cycle + 3], expected)
        following = pulses[index + 1] if index + 1 < len(pulses) else len(stim) - 3
        for later in range(cycle + 3, following + 3):
            assert np.array_equal(trace.coef_out_data[later], expected)
    assert trace.coef_out_valid.sum() == len(pulses)


# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

def test_reset_values_and_start_state():
    stim, cfg_rst_n = stimulus(900, core_reset=0, cfg_reset=0)
    stim.rst_n[8:30] = 0
    cfg_rst_n[2:6] = 0
    traffic(stim, 100)
    stim.rst_n[500:530] = 0
    accesses = [read(mm.ADDR_ID, 12), write(mm.ADDR_STEP, 0x00060403),
                write(mm.ADDR_CMA_RADIUS, 0x1234), write(mm.ADDR_SNAP_PERIOD, 32),
                write(mm.ADDR_CONTROL, mm.CONTROL_MASTER | mm.CONTROL_SNAP_ENABLE),
                read(mm.ADDR_STATUS, 80, "status_before"),
                read(mm.ADDR_CONTROL, 120, "control_after"),
                read(mm.ADDR_CMA_RADIUS, 120, "radius_after"),
                read(mm.ADDR_STATUS, 120, "status_after")]
    first, host, trace = simulate(stim, cfg_rst_n, accesses, seed=11)
    second, _, other = simulate(stim, cfg_rst_n, accesses, seed=12)

    # Outputs do not depend on the start state once the first reset has acted
    assert np.array_equal(trace.sym_data[9:], other.sym_data[9:])
    assert np.array_equal(trace.coef_out_data[9:], other.coef_out_data[9:])
    assert np.array_equal(trace.reg_rdata[2:], other.reg_rdata[2:])

    # Reset state during the mid-run reset
    reset_set = np.zeros((4, mm.CHAIN_TAPS, 2), dtype=np.int64)
    reset_set[0, CENTRE, 0] = 64
    reset_set[3, CENTRE, 0] = 64
    assert not np.array_equal(trace.coef_out_data[500], reset_set)
    assert trace.coef_out_valid[500] == 1
    for cycle in range(501, len(stim)):
        assert np.array_equal(trace.coef_out_data[cycle], reset_set)
        assert trace.coef_out_valid[cycle] == 0
    assert trace.sym_valid[500]
    assert not trace.sym_valid[501:539].any()
    assert trace.sym_valid[539]
    assert not trace.sym_data[501:536].any()

    # Registers back at their reset values
    done = {access.name: access for access in host.done}
    assert done["control_after"].rdata == 0
    assert done["radius_after"].rdata == 0x2000
    assert done["status_before"].rdata >> 8 & 0xFF
    assert done["status_after"].rdata == 0
    assert first.accumulators.r.count == 0


# ----------------------------------------------------------------------------
# Register access over a core reset
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("reset_offset", [0, 1, 3])
def test_access_held_over_core_reset(reset_offset):
    stim, cfg_rst_n = stimulus(700)
    raise_cycle = 60
    capture_edge = mm.cfg_time(raise_cycle) // mm.CLK_PERIOD
    reset_start = capture_edge + reset_offset
    stim.rst_n[reset_start:reset_start + 40] = 0
    release = reset_start + 40 + 3
    accesses = [read(mm.ADDR_ID, 12), write(mm.ADDR_CMA_RADIUS, 0x4321, raise_cycle),
                read(mm.ADDR_CMA_RADIUS, raise_cycle + 1, "readback")]
    model, host, _ = simulate(stim, cfg_rst_n, accesses)

    writes = events(model, "write_02")
    after = [edge for edge in writes if edge >= reset_start]
    assert after == [release]
    assert host.finished()
    done = {access.name: access for access in host.done}
    assert done["readback"].rdata == 0x4321
    assert not any(access.aborted for access in host.done)


# ----------------------------------------------------------------------------
# Reset timing
# ----------------------------------------------------------------------------

def test_reset_edges_of_top_and_tiles():
    stim, cfg_rst_n = stimulus(300)
    traffic(stim, 60)
    stim.rst_n[150:172] = 0
    log = StateLog(lambda m: (m.feed.r.smp_vq, m.tiles.r.w_own[0].any()))
    simulate(stim, cfg_rst_n, [], log)
    top = [value[0] for value in log.values]
    tile = [value[1] for value in log.values]

    # Entry, with rst_n low from line 150
    assert top[150] == 1 and top[151] == 0
    assert tile[151] and not tile[152]

    # Release, with rst_n high again from line 172
    assert top[174] == 0 and top[175] == 1
    assert not tile[175] and tile[176]
