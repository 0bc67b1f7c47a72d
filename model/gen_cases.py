#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py
# Bench stimulus and expected outputs for every run
# ----------------------------------------------------------------------------

import argparse
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import channel  # noqa: E402
import meq_model as mm  # noqa: E402

MASTER = mm.CONTROL_MASTER
SING = mm.CONTROL_SING_ENABLE
SNAP = mm.CONTROL_SNAP_ENABLE

MAX_CYCLES = 3000
MAX_TOTAL_BYTES = 15_000_000
INFO_WORDS = 8
RANDOM_START_SEED = 7001


# ----------------------------------------------------------------------------
# Time conversion between the two stimulus grids (half picoseconds)
# ----------------------------------------------------------------------------

def clk_input_time(c):
    return mm.CLK_PERIOD * (c + 1) - mm.CLK_PERIOD // 2


def cfg_input_time(j):
    return mm.CFG_PERIOD * j + mm.CFG_FIRST - 4000


def cfg_after_clk(c):
    """First cfg cycle whose inputs are applied after those of clk cycle c."""
    return max(0, (clk_input_time(c) - cfg_input_time(0)) // mm.CFG_PERIOD + 1)


def clk_after_cfg(j):
    """First clk cycle whose inputs are applied after those of cfg cycle j."""
    return max(0, (cfg_input_time(j) - clk_input_time(0)) // mm.CLK_PERIOD + 1)


def clk_edge_after_cfg_edge(j):
    """First clk edge after cfg edge j."""
    return mm.cfg_time(j) // mm.CLK_PERIOD


def perform_edge(j):
    """Perform edge of a request captured at cfg edge j by an idle core."""
    return clk_edge_after_cfg_edge(j) + 2


# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, cycles, title, workload=False):
        if cycles > MAX_CYCLES:
            raise ValueError(f"{name}: {cycles} cycles")
        self.name = name
        self.title = title
        self.stim = mm.ClkStimulus(cycles)
        self.cfg_rst_n = np.ones(mm.cfg_cycles(cycles), dtype=np.int64)
        self.accesses = []
        self.required = set()
        self.flags = 1 if workload else 0
        self.checks = []
        self.probes = []

    @property
    def cycles(self):
        return len(self.stim)

    def core_reset(self, start, length):
        self.stim.rst_n[start:start + length] = 0

    def cfg_reset(self, start, length):
        self.cfg_rst_n[start:start + length] = 0

    def traffic(self, words, start, stop, valid=1):
        self.stim.smp_data[start:stop] = words[start:stop]
        self.stim.smp_valid[start:stop] = valid

    def access(self, write, addr, wdata=0, at=0, name="", exact=False):
        self.accesses.append(dict(write=write, addr=addr, wdata=wdata, at=at, name=name,
                                  exact=exact))
        return name

    def write(self, addr, wdata, at=0, name="", exact=False):
        return self.access(1, addr, wdata, at, name, exact)

    def read(self, addr, at=0, name="", exact=False):
        return self.access(0, addr, 0, at, name, exact)

    def configure(self, at, values):
        for addr, value in values:
            self.write(addr, value, at)

    def host(self):
        ordered = sorted(self.accesses, key=lambda item: item["at"])
        accesses = [mm.Access(a["write"], a["addr"], a["wdata"], a["at"], a["name"])
                    for a in ordered]
        for access, spec in zip(accesses, ordered):
            access.exact = spec["exact"]
        return mm.Host(accesses)

    def compare_start(self):
        clk = int(np.argmax(self.stim.rst_n == 0))
        cfg = int(np.argmax(self.cfg_rst_n == 0))
        if self.stim.rst_n[clk] != 0 or self.cfg_rst_n[cfg] != 0:
            raise ValueError(f"{self.name}: no reset in one of the domains")

        # The local reset registers pass the core reset on one edge after the
        # synchronizer, so the clk outputs are known one line later
        return clk + 1, cfg


def prologue(case, core_length=30, cfg_length=5):
    case.core_reset(0, core_length)
    case.cfg_reset(0, cfg_length)
    case.read(mm.ADDR_ID, at=10, name="id")


# ----------------------------------------------------------------------------
# Simulation and checks
# ----------------------------------------------------------------------------

class Result:
    def __init__(self, case, model, host, trace):
        self.case = case
        self.model = model
        self.host = host
        self.trace = trace
        self.names = {}
        for domain, edge, name in model.events:
            self.names.setdefault(name, []).append(edge)
        self.accesses = {a.name: a for a in host.done if a.name}

    def edges(self, name):
        return self.names.get(name, [])


def simulate(case, seed=None, probes=True):
    model = mm.Slice()
    if seed is not None:
        model.randomize(np.random.default_rng(seed))
    host = case.host()
    active = [probe() for probe in case.probes] if probes else []

    def probe(m, c):
        for item in active:
            item.sample(m, c)

    trace = mm.run(model, case.stim, case.cfg_rst_n, host, probe if active else None)
    result = Result(case, model, host, trace)
    result.probes = active
    return result


def check(result, other):
    case = result.case
    problems = []
    clk_start, cfg_start = case.compare_start()

    # Start state independence
    pairs = [("sym_valid", result.trace.sym_valid, other.trace.sym_valid),
             ("sym_data", result.trace.sym_data, other.trace.sym_data),
             ("coef_out_valid", result.trace.coef_out_valid, other.trace.coef_out_valid),
             ("coef_out_data", result.trace.coef_out_data, other.trace.coef_out_data)]
    for label, first, second in pairs:
        differ = np.nonzero((first[clk_start:] != second[clk_start:]).reshape(
            len(first) - clk_start, -1).any(axis=1))[0]
        if len(differ):
            problems.append(f"{label} depends on the start state from clk {clk_start + differ[0]}")
    for label, first, second in [("reg_ack", result.trace.reg_ack, other.trace.reg_ack),
                                 ("reg_rdata", result.trace.reg_rdata, other.trace.reg_rdata)]:
        differ = np.nonzero(first[cfg_start:] != second[cfg_start:])[0]
        if len(differ):
            problems.append(f"{label} depends on the start state from cfg {cfg_start + differ[0]}")
    if not np.array_equal(result.trace.cfg_stim, other.trace.cfg_stim):
        problems.append("host stimulus depends on the start state")

    # Host accesses
    if not result.host.finished():
        problems.append("host accesses left at the end of the run")
    for access in result.host.done:
        if getattr(access, "exact", False) and access.raised != access.at:
            problems.append(f"access {access.name} raised at {access.raised}, not {access.at}")

    # Coverage, and coincidences whose outcome the interface leaves open
    for name in sorted(case.required):
        if name not in result.names:
            problems.append(f"event {name} not seen")
    for name in result.names:
        if name.startswith("unspecified_"):
            problems.append(f"{name} at clk {result.names[name][:3]}")

    for item in case.checks:
        problems.extend(item(result))
    for item in result.probes:
        problems.extend(item.problems)
    return problems


# ----------------------------------------------------------------------------
# Hex files
# ----------------------------------------------------------------------------

def pack_fields(values, bits):
    flat = np.asarray(values, dtype=np.int64).reshape(-1) & ((1 << bits) - 1)
    if bits == 8:
        return int.from_bytes(flat.astype(np.uint8).tobytes(), "little")
    spread = ((flat[:, None] >> np.arange(bits)) & 1).astype(np.uint8).reshape(-1)
    return int.from_bytes(np.packbits(spread, bitorder="little").tobytes(), "little")


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(case, result, folder):
    stim = case.stim
    trace = result.trace
    folder.mkdir(parents=True, exist_ok=True)

    stim_clk = [(int(stim.rst_n[c]) & 1) << 1394 | (int(stim.smp_valid[c]) & 1) << 1393
                | pack_fields(stim.smp_data[c], 7) << 833
                | (int(stim.coef_in_valid[c]) & 1) << 832
                | pack_fields(stim.coef_in_data[c], 8)
                for c in range(case.cycles)]
    expect_clk = [(int(trace.sym_valid[c]) & 1) << 961
                  | pack_fields(trace.sym_data[c], 8) << 833
                  | (int(trace.coef_out_valid[c]) & 1) << 832
                  | pack_fields(trace.coef_out_data[c], 8)
                  for c in range(case.cycles)]
    stim_cfg = [int(rst) << 42 | int(req) << 41 | int(wr) << 40 | int(addr) << 32 | int(data)
                for rst, req, wr, addr, data in trace.cfg_stim]
    expect_cfg = [(int(ack) & 1) << 32 | (int(data) & 0xFFFFFFFF)
                  for ack, data in zip(trace.reg_ack, trace.reg_rdata)]
    clk_start, cfg_start = case.compare_start()
    info = [case.cycles, len(trace.cfg_stim), clk_start, cfg_start, case.flags]
    info += [0] * (INFO_WORDS - len(info))

    files = {"stim_clk.hex": hex_lines(stim_clk, 349),
             "expect_clk.hex": hex_lines(expect_clk, 241),
             "stim_cfg.hex": hex_lines(stim_cfg, 11),
             "expect_cfg.hex": hex_lines(expect_cfg, 9),
             "info.hex": hex_lines(info, 8),
             "README.txt": f"Generated by model/gen_cases.py (make cases), do not edit. "
                           f"Run {case.name}: {case.title}.\n"}
    size = 0
    for name, text in files.items():
        (folder / name).write_text(text)
        size += len(text)
    return size


# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------

class HoldProbe:
    """Fails when a piece of state changes inside any of the given windows."""

    def __init__(self, label, windows, read):
        self.label = label
        self.windows = windows
        self.read = read
        self.last = {}
        self.problems = []

    def sample(self, model, c):
        for index, (first, last) in enumerate(self.windows):
            if first <= c <= last:
                value = self.read(model)
                if index in self.last and not np.array_equal(value, self.last[index]):
                    self.problems.append(f"{self.label} moved at clk {c}")
                self.last[index] = value


def probe(label, windows, read):
    return lambda: HoldProbe(label, windows, read)


# ----------------------------------------------------------------------------
# workload
# ----------------------------------------------------------------------------

def workload_figures(result):
    stim = result.case.stim
    trace = result.trace
    clk_start, _ = result.case.compare_start()
    c0 = clk_start + int(np.argmax(stim.smp_valid[clk_start:] == 1))
    c1 = c0 + int(np.argmax(trace.sym_valid[c0:] == 1))
    changed = (trace.coef_out_data[c0 + 1:] != trace.coef_out_data[c0:-1]).reshape(
        len(trace.coef_out_data) - c0 - 1, -1).any(axis=1)
    c2 = c0 + 1 + int(np.argmax(changed))
    lines = len(trace.sym_valid) - c1
    return dict(sample_to_symbol_clocks=c1 - c0,
                symbols_per_clock=8 * int(trace.sym_valid[c1:].sum()) / lines,
                error_to_update_clocks=c2 - c0 - 8)


def check_workload(result):
    figures = workload_figures(result)
    expected = dict(sample_to_symbol_clocks=6, symbols_per_clock=8.0,
                    error_to_update_clocks=8)
    return [f"figure {key} = {figures[key]}, expected {value}"
            for key, value in expected.items() if figures[key] != value]


def build_workload():
    cycles = 2000
    case = Case("workload", cycles, "sustained DP-QPSK traffic in master with "
                "adaptation, singularity detection and snapshots", workload=True)
    prologue(case)
    case.configure(12, [(mm.ADDR_STEP, 0x00080502), (mm.ADDR_GEAR, 0x01000020),
                        (mm.ADDR_SNAP_PERIOD, 256),
                        (mm.ADDR_CONTROL, MASTER | SING | SNAP)])
    case.read(mm.ADDR_CONTROL, at=12, name="control")
    start = 330
    words = channel.dp_qpsk_words(101, cycles)
    case.traffic(words, start, cycles)
    for index, at in enumerate(range(cfg_after_clk(start) + 20, case.cfg_rst_n.size - 10, 60)):
        case.read(mm.ADDR_STATUS, at, f"status{index}")
        case.read(mm.ADDR_UPDATES, at, f"updates{index}")

    def configured_first(result):
        done = result.accesses["control"].acked
        return [] if clk_after_cfg(done) < start else ["configuration ends after traffic"]

    case.checks += [check_workload, configured_first]
    case.required |= {"save_start"}
    return case


# ----------------------------------------------------------------------------
# reset_core
# ----------------------------------------------------------------------------

def build_reset_core():
    cycles = 2500
    case = Case("reset_core", cycles, "core reset alone in traffic, meeting register "
                "accesses in every handshake phase, and resets of one and two clk "
                "periods with updates in flight")
    prologue(case)
    control = MASTER | SNAP
    case.configure(12, [(mm.ADDR_STEP, 0x00090604), (mm.ADDR_SNAP_PERIOD, 64),
                        (mm.ADDR_CONTROL, control)])
    words = channel.dp_qpsk_words(202, cycles)
    case.traffic(words, 200, cycles)

    # Resets in each handshake phase of an access raised at cfg cycle j
    j = 60
    episodes = [("pending", 0, 22, mm.ADDR_CONTROL, control),
                ("performed", 3, 30, mm.ADDR_CONTROL, control),
                ("acknowledged", None, 45, mm.ADDR_STATUS, None),
                ("draining", None, 22, mm.ADDR_STEP, 0x00090605)]
    for phase, offset, length, addr, value in episodes:
        edge = clk_edge_after_cfg_edge(j)
        if phase == "acknowledged":
            edge = clk_edge_after_cfg_edge(j + 3)
        elif phase == "draining":
            edge = clk_edge_after_cfg_edge(j + 4)
        else:
            edge += offset
        case.core_reset(edge, length)
        if value is None:
            case.read(addr, j, f"{phase}", exact=True)
        else:
            case.write(addr, value, j, f"{phase}", exact=True)
        case.write(mm.ADDR_CONTROL, control, j + 16)
        case.read(mm.ADDR_CONTROL, j + 16)
        case.required.add(f"core_reset_{phase}")
        j += 40

    # Request in the first cfg cycle after rst_n rises
    start = clk_after_cfg(j)
    case.core_reset(start, 25)
    first_cfg = cfg_after_clk(start + 25)
    case.write(mm.ADDR_CONTROL, control, first_cfg, "after_rise", exact=True)
    case.read(mm.ADDR_CONTROL, first_cfg)
    j = first_cfg + 40

    # Request reaching the core in its first cycle out of reset, which comes
    # three edges after rst_n rises
    start = clk_after_cfg(j)
    capture = j + 5
    release = perform_edge(capture)
    rise = release - 3
    case.core_reset(start, rise - start)
    case.write(mm.ADDR_CONTROL, control, capture, "after_release", exact=True)
    case.read(mm.ADDR_CONTROL, capture)

    def performed_on_release(result):
        edges = [e for e in result.edges("write_01") if e >= rise]
        return [] if edges and edges[0] == release else \
            [f"release access performed at {edges[:1]}, expected {release}"]

    j = capture + 40

    # Long reset with a request arriving in it
    start = clk_after_cfg(j)
    case.core_reset(start, 110)
    case.write(mm.ADDR_CONTROL, control, j + 8, "in_reset", exact=True)
    case.read(mm.ADDR_CONTROL, j + 8)
    case.read(mm.ADDR_STATUS, j + 40)
    case.read(mm.ADDR_UPDATES, j + 40)

    # Resets of one and two clk periods in traffic, below the 16 ns minimum,
    # with the register port idle at entry. Every pipeline register has its
    # own reset, so the valid words still in the hub at the entry edge must
    # not reach the accumulators, and UPDATES reads 0 within the valid gap.
    j += 60
    short = []
    for index, length in enumerate((1, 2)):
        first_out = perform_edge(j)
        low = first_out - 3 - length
        gap_end = low + 120
        case.core_reset(low, length)
        case.stim.smp_valid[low:gap_end] = 0
        case.write(mm.ADDR_CONTROL, control, j, f"short{index}", exact=True)
        case.read(mm.ADDR_UPDATES, j, f"short{index}_updates")
        case.read(mm.ADDR_STATUS, j, f"short{index}_status")
        short.append((low, first_out, gap_end))
        j += 50

    flight = FlightProbe([low for low, _, _ in short])
    case.probes.append(lambda: flight)

    def short_resets(result):
        problems = []
        idle = result.edges("core_reset_idle")
        writes = result.edges("write_01")
        reads = result.edges("read_0a")
        for index, (low, first_out, gap_end) in enumerate(short):
            if low + 1 not in idle:
                problems.append(f"short reset {index}: port not idle at entry {low + 1}")
            if first_out not in writes:
                problems.append(f"short reset {index}: CONTROL not written at {first_out}")

            # A word left in the hub would be added by edge first_out + 4
            read = [edge for edge in reads if first_out < edge]
            if not read or not first_out + 4 < read[0] < gap_end:
                problems.append(f"short reset {index}: UPDATES read at {read[:1]}, "
                                f"not between clk {first_out + 4} and {gap_end}")
            access = result.accesses.get(f"short{index}_updates")
            if access is None or access.rdata != 0:
                problems.append(f"short reset {index}: UPDATES read "
                                f"{access and access.rdata}, expected 0")
        return problems

    case.checks += [performed_on_release, short_resets]
    return case


class FlightProbe:
    """Fails unless the core enters reset at the edge after each given clk
    cycle with a valid word in every valid stage from the symbol output
    delay to the step shift."""

    def __init__(self, cycles):
        self.cycles = set(cycles)
        self.problems = []

    def sample(self, model, c):
        if c not in self.cycles:
            return
        stages = np.concatenate([model.feed.r.valid_line[4:],
                                 [model.collect.r.hub_v, model.gradient.r.g_v,
                                  model.gradient.r.d_v]])
        if model.was_in_reset or not model.core_reset.in_reset():
            self.problems.append(f"core reset not entered at clk {c + 1}")
        elif not stages.all():
            self.problems.append(f"valid stages {stages.tolist()} at clk {c}")


# ----------------------------------------------------------------------------
# reset_cfg
# ----------------------------------------------------------------------------

def build_reset_cfg():
    cycles = 1250
    case = Case("reset_cfg", cycles, "register port reset alone in traffic, meeting "
                "register accesses in every handshake phase")
    prologue(case)
    control = MASTER | SNAP
    case.configure(12, [(mm.ADDR_SNAP_PERIOD, 64), (mm.ADDR_CONTROL, control)])
    words = channel.dp_qpsk_words(303, cycles)
    case.traffic(words, 150, cycles)

    j = 50
    episodes = [("performed", 1, 4, 0x1111), ("performed", 3, 6, 0x2222),
                ("acknowledged", 4, 4, 0x3333), ("draining", 5, 5, 0x4444)]
    for index, (phase, offset, length, value) in enumerate(episodes):
        case.write(mm.ADDR_CMA_RADIUS, value, j, f"{phase}{index}", exact=True)
        case.cfg_reset(j + offset, length)
        case.read(mm.ADDR_CMA_RADIUS, j + 18, f"readback{index}")
        case.required.add(f"cfg_reset_{phase}")
        j += 30

    # Request in the first cfg cycle after cfg_rst_n rises
    case.cfg_reset(j, 4)
    case.write(mm.ADDR_CMA_RADIUS, 0x5555, j + 4, "after_rise", exact=True)
    case.read(mm.ADDR_CMA_RADIUS, j + 4, "readback_rise")
    case.read(mm.ADDR_STATUS, j + 30)

    def outcomes(result):
        problems = []
        for index, (_, offset, _, value) in enumerate(episodes):
            seen = result.accesses[f"readback{index}"].rdata
            if seen != value:
                problems.append(f"episode {index} read back {seen:#x}, expected {value:#x}")
            if offset <= 3 and not result.accesses[f"{episodes[index][0]}{index}"].aborted:
                problems.append(f"episode {index} not aborted by the reset")
        if result.accesses["readback_rise"].rdata != 0x5555:
            problems.append("access after cfg_rst_n rise lost")
        return problems

    case.checks.append(outcomes)
    return case


# ----------------------------------------------------------------------------
# reset_min
# ----------------------------------------------------------------------------

def build_reset_min():
    cycles = 1450
    case = Case("reset_min", cycles, "both resets at the minimum length, alone and "
                "together, from an undefined start state")
    core_min = 22
    cfg_min = 4
    control = MASTER | SNAP

    # First reset, both together, after a few cycles of undefined state
    case.core_reset(8, core_min)
    case.cfg_reset(cfg_after_clk(8), cfg_min)
    case.read(mm.ADDR_ID, at=12, name="id")
    case.configure(12, [(mm.ADDR_SNAP_PERIOD, 64), (mm.ADDR_CONTROL, control)])
    words = channel.dp_qpsk_words(404, cycles)
    case.traffic(words, 150, cycles)

    j = 50
    for round_index in range(2):
        # Core alone
        case.write(mm.ADDR_CMA_RADIUS, 0x1800 + round_index, j, exact=True)
        case.core_reset(clk_edge_after_cfg_edge(j) + 1, core_min)
        case.write(mm.ADDR_CONTROL, control, j + 12)
        case.read(mm.ADDR_CMA_RADIUS, j + 12)
        j += 34

        # cfg alone
        case.write(mm.ADDR_CMA_RADIUS, 0x1900 + round_index, j, exact=True)
        case.cfg_reset(j + 2, cfg_min)
        case.read(mm.ADDR_CMA_RADIUS, j + 12)
        j += 34

        # Both together
        case.write(mm.ADDR_CMA_RADIUS, 0x1A00 + round_index, j, exact=True)
        case.cfg_reset(j + 1, cfg_min)
        case.core_reset(clk_after_cfg(j + 1), core_min)
        case.write(mm.ADDR_CONTROL, control, j + 12)
        case.read(mm.ADDR_CMA_RADIUS, j + 12)
        case.read(mm.ADDR_STATUS, j + 12)
        j += 34
    return case


# ----------------------------------------------------------------------------
# reset_phase
# ----------------------------------------------------------------------------

def build_reset_phase():
    spacing = 22
    phases = 8
    first = 20
    cycles = clk_after_cfg(first + 2 * phases * spacing) + 40
    case = Case("reset_phase", cycles, "write and read-back with a reset asserted in "
                "each successive cfg cycle of the transfer")
    prologue(case)

    j = first
    for phase in range(phases):
        case.write(mm.ADDR_CMA_RADIUS, 0x2100 + phase, j, f"core{phase}", exact=True)
        case.core_reset(clk_edge_after_cfg_edge(j + phase), 22)
        case.read(mm.ADDR_CMA_RADIUS, j + 13, f"core_read{phase}")
        j += spacing
    for phase in range(phases):
        case.write(mm.ADDR_CMA_RADIUS, 0x2200 + phase, j, f"cfg{phase}", exact=(phase > 0))
        case.cfg_reset(j + phase, 4)
        case.read(mm.ADDR_CMA_RADIUS, j + 13, f"cfg_read{phase}")
        j += spacing
    return case


# ----------------------------------------------------------------------------
# follower
# ----------------------------------------------------------------------------

def build_follower():
    cycles = 2150
    words = channel.dp_qpsk_words(505, cycles)

    # Master slice driving the chain
    master = Case("follower_master", cycles, "chain source")
    prologue(master)
    master.configure(12, [(mm.ADDR_STEP, 0x000A0704), (mm.ADDR_GEAR, 0x00400010),
                          (mm.ADDR_CONTROL, MASTER)])
    master.traffic(words, 150, cycles)
    master_reset = (1000, 40)
    master.core_reset(*master_reset)
    master.write(mm.ADDR_CONTROL, MASTER, cfg_after_clk(1080))
    source = simulate(master, probes=False)

    case = Case("follower", cycles, "follower fed by a master's chain with valid gaps "
                "and a master reset, then promoted and demoted")
    prologue(case)
    case.configure(12, [(mm.ADDR_STEP, 0x000A0704), (mm.ADDR_GEAR, 0x00400010)])
    case.traffic(words, 150, cycles)
    stim = case.stim
    stim.coef_in_valid[1:] = source.trace.coef_out_valid[:-1]
    stim.coef_in_data[1:] = source.trace.coef_out_data[:-1]

    # Valid gaps, with zero data and with live data
    zero_gaps = [(500, 560), (900, 901), (1300, 1330)]
    live_gaps = [(700, 730), (1000, 1002)]
    for first, last in zero_gaps:
        stim.coef_in_valid[first:last] = 0
        stim.coef_in_data[first:last] = 0
    for first, last in live_gaps:
        stim.coef_in_valid[first:last] = 0

    # Promotion and demotion
    promote = 1450
    demote = 1850
    case.write(mm.ADDR_CONTROL, MASTER, cfg_after_clk(promote), "promote")
    case.read(mm.ADDR_UPDATES, cfg_after_clk(promote) + 30)
    case.write(mm.ADDR_CONTROL, 0, cfg_after_clk(demote), "demote")
    case.read(mm.ADDR_UPDATES, cfg_after_clk(demote) + 20)

    # Held set in gaps and during the master's reset
    holds = [(first, last) for first, last in zero_gaps + live_gaps]
    holds.append((master_reset[0] + 2, master_reset[0] + master_reset[1]))
    case.probes.append(probe("follower set", holds, lambda m: m.spine.r.spine))

    def master_reset_seen(result):
        low = stim.coef_in_valid[master_reset[0] + 2:master_reset[0] + master_reset[1]]
        return [] if not low.any() else ["master reset not seen on coef_in_valid"]

    def promoted_adapts(result):
        done = clk_after_cfg(result.accesses["promote"].acked)
        coef = result.trace.coef_out_data
        moved = (coef[done + 200] != coef[done]).any()
        return [] if moved else ["promoted slice does not adapt"]

    case.checks += [master_reset_seen, promoted_adapts]
    case.required |= {"master_rise"}
    return case


# ----------------------------------------------------------------------------
# snapshot
# ----------------------------------------------------------------------------

def build_snapshot(search=True):
    cycles = 2950
    case = Case("snapshot", cycles, "saves every 32 and 33 clocks and at a period set "
                "below the minimum, roll-backs during saves and at a save falling due, "
                "refused roll-backs, reloads waiting for a restore")
    prologue(case)
    control = MASTER | SNAP
    case.configure(12, [(mm.ADDR_STEP, 0x00080604), (mm.ADDR_GEAR, 0x00800020),
                        (mm.ADDR_SNAP_PERIOD, 32), (mm.ADDR_SING_WINDOW, 2),
                        (mm.ADDR_SING_THRESHOLD, 0xFFFFFFFF),
                        (mm.ADDR_CONTROL, control)])
    words = channel.dp_qpsk_words(606, cycles)
    case.traffic(words, 150, cycles)

    # Roll-back to an empty slot, flag read and cleared
    j = 80
    case.write(mm.ADDR_ROLLBACK, 7, j, "empty")
    case.read(mm.ADDR_STATUS, j, "refused_set")
    case.write(mm.ADDR_STATUS, 0xFFFFFFEF, j, "no_clear")
    case.read(mm.ADDR_STATUS, j, "refused_kept")
    case.write(mm.ADDR_STATUS, 0x10, j, "clear")
    case.read(mm.ADDR_STATUS, j, "refused_clear")

    # Roll-backs during saves
    j = 125
    for slot in (1, 2, 0):
        case.write(mm.ADDR_ROLLBACK, slot, j)
        case.read(mm.ADDR_STATUS, j + 1)
        j += 12

    # Reload requests waiting for a restore
    j = 170
    case.write(mm.ADDR_SING_THRESHOLD, 0, j)
    case.write(mm.ADDR_CONTROL, control | SING, j)
    case.write(mm.ADDR_ROLLBACK, 3, j + 16)
    case.read(mm.ADDR_STATUS, j + 16)
    case.write(mm.ADDR_ROLLBACK, 4, j + 30)
    case.write(mm.ADDR_SING_THRESHOLD, 0xFFFFFFFF, j + 44)
    case.read(mm.ADDR_STATUS, j + 52)

    # Roll-back starting in the clock a save falls due
    timed_from = 235
    if search:
        trial = simulate(build_snapshot(search=False), probes=False)
        due = set(trial.edges("save_due"))
        j = next(k for k in range(timed_from, timed_from + 64)
                 if perform_edge(k) + 1 in due)
    else:
        j = timed_from
    case.write(mm.ADDR_ROLLBACK, 5, j, "at_due", exact=True)
    case.read(mm.ADDR_STATUS, j + 1)

    # Roll-back in follower mode
    j = 285
    case.write(mm.ADDR_CONTROL, SNAP, j)
    case.write(mm.ADDR_ROLLBACK, 1, j, "follower")
    case.read(mm.ADDR_STATUS, j, "refused_follower")
    case.write(mm.ADDR_STATUS, 0x10, j)
    case.read(mm.ADDR_STATUS, j)
    case.write(mm.ADDR_CONTROL, control, j)
    case.read(mm.ADDR_UPDATES, j + 20)
    case.read(mm.ADDR_STATUS, j + 20)

    # Periods of 33 clocks and below the minimum, each ending in a roll-back.
    # The counter is stopped while the period changes, because a period below
    # the running count leaves the wrap open.
    periods = ((33, 33, 2), (20, 32, 5))
    j = 345
    for period, used, slot in periods:
        case.write(mm.ADDR_CONTROL, MASTER, j)
        case.write(mm.ADDR_SNAP_PERIOD, period, j)
        case.write(mm.ADDR_CONTROL, control, j, f"period{period}")
        for index in range(6):
            case.read(mm.ADDR_STATUS, j + 21 + 7 * index)
        case.write(mm.ADDR_ROLLBACK, slot, j + 63, f"period{period}_rollback")
        case.read(mm.ADDR_STATUS, j + 70)
        case.read(mm.ADDR_UPDATES, j + 77)
        j += 84

    def save_spacing(result):
        problems = []
        for period, used, _ in periods:
            first = result.accesses[f"period{period}"].acked
            last = result.accesses[f"period{period}_rollback"].raised
            starts = [e for e in result.edges("save_start")
                      if clk_after_cfg(first) <= e < clk_after_cfg(last)]
            spacing = set(np.diff(starts))
            if len(starts) < 8 or spacing != {used}:
                problems.append(f"period {period}: saves at {starts}")
        return problems

    case.checks.append(save_spacing)

    def flags(result):
        problems = []
        for name, expected in (("refused_set", 1), ("refused_kept", 1),
                               ("refused_clear", 0), ("refused_follower", 1)):
            if (result.accesses[name].rdata >> 4) & 1 != expected:
                problems.append(f"{name}: STATUS {result.accesses[name].rdata:#x}")
        return problems

    case.checks.append(flags)
    case.required |= {"save_start", "rollback_refused_empty", "rollback_refused_follower",
                      "rollback_waits_save", "restore_start", "reload_waits_restore",
                      "save_skipped_restore", "update_discarded"}
    if search:
        case.required.add("restore_starts_at_save_due")
    return case


# ----------------------------------------------------------------------------
# singularity
# ----------------------------------------------------------------------------

class LagProbe:
    """Records the lag with the largest correlation at every reload."""

    def __init__(self):
        self.reloads = []
        self.count = 0
        self.problems = []

    def sample(self, model, c):
        count = model.singularity.r.reload_count
        if count != self.count:
            magnitude = np.abs(model.singularity.r.corr_final).sum(axis=1)
            self.reloads.append((c, int(np.argmax(magnitude)) - 2))
            self.count = count


class TestProbe:
    """Records every threshold test: edge, largest magnitude, request after it."""

    def __init__(self):
        self.tests = []
        self.pending = None
        self.problems = []

    def sample(self, model, c):
        sing = model.singularity.r
        if self.pending is not None:
            self.tests.append((c, self.pending, sing.reload_req))
        self.pending = None
        if sing.test_pending:
            self.pending = int(np.abs(sing.corr_final).sum(axis=1).max())

    def at(self, edge):
        return next((test for test in self.tests if test[0] == edge), None)


SING_LOW = 60000
SING_HIGH = 0xFFFFFFFF


def threshold_search(case, after, offset):
    """First cfg cycle from after whose threshold write performs offset edges
    before a test that SING_LOW would fail and SING_HIGH would pass."""
    trial = simulate(case)
    tests = next(item for item in trial.probes if isinstance(item, TestProbe)).tests
    failing = {edge for edge, magnitude, _ in tests if magnitude > SING_LOW}
    return next(j for j in range(after, after + 200) if perform_edge(j) + offset in failing)


def build_singularity(timed=None):
    segment = 400
    start = 300
    lags = (-2, -1, 0, 1, 2)
    timing = 580
    timing_start = start + segment * len(lags)
    cycles = timing_start + timing + 60

    # The timed writes are placed from trial runs, the second one with the
    # first write in place, because a reload moves every later test
    if timed is None:
        late = threshold_search(build_singularity({}), cfg_after_clk(timing_start) + 24, 1)
        early = threshold_search(build_singularity({"late": late}), late + 24, 2)
        timed = {"late": late, "early": early}

    case = Case("singularity", cycles, "Y input equal to X shifted by -2 to +2 symbols, "
                "reloads at each lag, a reload request waiting for a save, threshold "
                "writes one and two edges before a test")
    prologue(case)
    case.configure(12, [(mm.ADDR_STEP, 0x000C0C0C), (mm.ADDR_SING_WINDOW, 5),
                        (mm.ADDR_SING_THRESHOLD, SING_LOW), (mm.ADDR_SNAP_PERIOD, 32)])

    # Uneven starting set loaded from the chain
    rng = np.random.default_rng(707)
    chain = np.zeros((4, mm.CHAIN_TAPS, 2), dtype=np.int64)
    taps = case_taps()
    chain[:, :taps] = rng.integers(-3, 4, (4, taps, 2))
    chain[0, (taps - 1) // 2] = (64, 0)
    chain[3, (taps - 1) // 2] = (60, 4)
    case.stim.coef_in_valid[120:124] = 1
    case.stim.coef_in_data[120:124] = chain
    case.write(mm.ADDR_CONTROL, MASTER | SING | SNAP, cfg_after_clk(160), "enable")

    for index, lag in enumerate(lags):
        first = start + index * segment
        words = channel.shifted_pair_words(800 + index, cycles, lag)
        case.traffic(words, first, first + segment)
        case.read(mm.ADDR_STATUS, cfg_after_clk(first + segment) - 2, f"status{index}")

    lag_probe = LagProbe()
    case.probes.append(lambda: lag_probe)
    test_probe = TestProbe()
    case.probes.append(lambda: test_probe)

    # Threshold timing. The test takes SING_THRESHOLD from a copy register, so
    # a write performed one edge before a test is not yet seen by it and a
    # write performed two edges before is. Each low write lands on a test
    # whose sums are above SING_LOW, with SING_HIGH in force before it.
    case.traffic(channel.shifted_pair_words(805, cycles, 0), timing_start, cycles)
    case.write(mm.ADDR_SING_THRESHOLD, SING_HIGH, cfg_after_clk(timing_start))
    if "late" in timed:
        case.write(mm.ADDR_SING_THRESHOLD, SING_LOW, timed["late"], "late", exact=True)
        case.write(mm.ADDR_SING_THRESHOLD, SING_HIGH, timed["late"] + 14, "late_high")
        case.read(mm.ADDR_STATUS, timed["late"] + 14)
    if "early" in timed:
        case.write(mm.ADDR_SING_THRESHOLD, SING_LOW, timed["early"], "early", exact=True)
        case.read(mm.ADDR_STATUS, timed["early"] + 10)

    def reload_each_lag(result):
        problems = []
        previous = 0
        for index, lag in enumerate(lags):
            count = result.accesses[f"status{index}"].rdata >> 24
            if count <= previous:
                problems.append(f"no reload counted for lag {lag}")
            previous = count
            first = start + index * segment + 80
            seen = [found for c, found in lag_probe.reloads
                    if first <= c < start + (index + 1) * segment]
            if not seen or any(found != lag for found in seen):
                problems.append(f"lag {lag}: reloads found lags {seen}")
        return problems

    def threshold_timing(result):
        problems = []
        writes = result.edges("write_06")
        for name, offset, request in (("late", 1, 0), ("early", 2, 1)):
            edge = perform_edge(result.accesses[name].raised)
            test = test_probe.at(edge + offset)
            if edge not in writes:
                problems.append(f"{name} threshold write not performed at {edge}")
            elif test is None or test[1] <= SING_LOW or test[2] != request:
                problems.append(f"{name} threshold write at {edge}: test {test}")
        late = perform_edge(result.accesses["late"].raised)
        high = perform_edge(result.accesses["late_high"].raised)
        if not any(late + 1 < edge < high and request for edge, _, request in test_probe.tests):
            problems.append("late threshold write never used")
        return problems

    case.checks.append(reload_each_lag)
    if "early" in timed:
        case.checks.append(threshold_timing)
    case.required |= {"reload", "reload_waits_save"}
    return case


# ----------------------------------------------------------------------------
# saturation
# ----------------------------------------------------------------------------

def build_saturation():
    cycles = 2000
    case = Case("saturation", cycles, "full-scale samples and chain coefficients, "
                "saturating accumulators, long valid gaps")
    prologue(case)
    case.configure(12, [(mm.ADDR_STEP, 0x00020100), (mm.ADDR_GEAR, 0x00780028),
                        (mm.ADDR_SING_WINDOW, 3), (mm.ADDR_SING_THRESHOLD, 0xFFFFFFFF)])
    words = channel.full_scale_words(909, cycles)
    rng = np.random.default_rng(910)
    junk = channel.full_scale_words(911, cycles)

    # Full-scale chain coefficients in follower
    taps = case_taps()
    chain = np.where(rng.integers(0, 2, (cycles, 4, mm.CHAIN_TAPS, 2)) == 1, 127, -128)
    chain[:, :, taps:] = 0
    case.stim.coef_in_valid[150:400] = 1
    case.stim.coef_in_data[150:400] = chain[150:400]

    # Valid traffic with 200-clock gaps of junk samples
    case.stim.smp_data[:] = junk
    segments = [(150, 650), (850, 1150), (1350, 1650), (1850, cycles)]
    for first, last in segments:
        case.traffic(words, first, last)
    gaps = [(segments[i][1], segments[i + 1][0]) for i in range(len(segments) - 1)]

    case.write(mm.ADDR_CONTROL, MASTER | SING, cfg_after_clk(450), "master")
    for index, (first, last) in enumerate(gaps):
        case.read(mm.ADDR_STATUS, cfg_after_clk(first + 20), f"gap{index}_status0")
        case.read(mm.ADDR_UPDATES, cfg_after_clk(first + 20), f"gap{index}_updates0")
        case.read(mm.ADDR_STATUS, cfg_after_clk(first + 120), f"gap{index}_status1")
        case.read(mm.ADDR_UPDATES, cfg_after_clk(first + 120), f"gap{index}_updates1")

    case.probes.append(probe("accumulators", [(a + 14, b + 12) for a, b in gaps],
                             lambda m: np.append(m.accumulators.r.acc, m.accumulators.r.count)))
    case.probes.append(probe("correlator", [(a + 9, b + 7) for a, b in gaps],
                             lambda m: np.append(m.singularity.r.corr, m.singularity.r.cnt)))

    def gap_reads(result):
        problems = []
        for index in range(len(gaps)):
            for name in ("status", "updates"):
                first = result.accesses[f"gap{index}_{name}0"].rdata
                second = result.accesses[f"gap{index}_{name}1"].rdata
                if first != second:
                    problems.append(f"gap {index}: {name} {first:#x} then {second:#x}")
        return problems

    case.checks.append(gap_reads)
    case.required |= {"accumulator_saturated"}
    return case


# ----------------------------------------------------------------------------
# registers
# ----------------------------------------------------------------------------

REGISTER_RESET = {mm.ADDR_ID: None, mm.ADDR_CONTROL: 0, mm.ADDR_CMA_RADIUS: 0x2000,
                  mm.ADDR_STEP: 0x000C0A08, mm.ADDR_GEAR: 0x10000400,
                  mm.ADDR_SING_WINDOW: 0x8, mm.ADDR_SING_THRESHOLD: 0x00100000,
                  mm.ADDR_SNAP_PERIOD: 0x0400, mm.ADDR_ROLLBACK: 0, mm.ADDR_STATUS: 0,
                  mm.ADDR_UPDATES: 0}

REGISTER_MASKS = {mm.ADDR_CONTROL: 0x7, mm.ADDR_CMA_RADIUS: 0xFFFF,
                  mm.ADDR_STEP: 0x000F0F0F, mm.ADDR_GEAR: 0xFFFFFFFF,
                  mm.ADDR_SING_WINDOW: 0xF, mm.ADDR_SING_THRESHOLD: 0xFFFFFFFF,
                  mm.ADDR_SNAP_PERIOD: 0xFFFF}

UNMAPPED = (0x0B, 0x80, 0xFF)


def build_registers():
    cycles = 2260
    case = Case("registers", cycles, "every register written and read back, read-only "
                "and unmapped addresses, W1C of ROLLBACK_REFUSED, back-to-back accesses")
    prologue(case)
    expected = {}
    taps = case_taps()

    def read(addr, value, label):
        expected[label] = value
        case.read(addr, 11, label)

    # Reset values
    for addr, value in REGISTER_RESET.items():
        read(addr, mm.ID_BASE | taps if value is None else value, f"reset{addr:02x}")

    # All ones, one register at a time
    for addr, mask in REGISTER_MASKS.items():
        case.write(addr, 0xFFFFFFFF, 11)
        read(addr, mask, f"ones{addr:02x}")

    # Alternate bits, all written before the reads
    pattern = 0x5A5A5A5A
    for addr in REGISTER_MASKS:
        case.write(addr, pattern, 11)
    for addr, mask in REGISTER_MASKS.items():
        read(addr, pattern & mask, f"alternate{addr:02x}")

    # Read-only and unmapped addresses
    for addr in (mm.ADDR_ID, mm.ADDR_UPDATES) + UNMAPPED:
        case.write(addr, 0xFFFFFFFF, 11)
    read(mm.ADDR_ID, mm.ID_BASE | taps, "id_kept")
    read(mm.ADDR_UPDATES, 0, "updates_kept")
    for addr in UNMAPPED:
        read(addr, 0, f"unmapped{addr:02x}")

    # Refused roll-back and W1C of the flag
    refused = 1 << 4
    case.write(mm.ADDR_ROLLBACK, 0x12345678, 11)
    read(mm.ADDR_ROLLBACK, 0, "rollback_reads_zero")
    read(mm.ADDR_STATUS, refused, "refused")
    case.write(mm.ADDR_STATUS, 0xFFFFFFEF, 11)
    read(mm.ADDR_STATUS, refused, "refused_kept")
    case.write(mm.ADDR_STATUS, refused, 11)
    read(mm.ADDR_STATUS, 0, "refused_cleared")

    def values(result):
        problems = []
        for label, value in expected.items():
            seen = result.accesses[label].rdata
            if seen != value:
                problems.append(f"{label}: read {seen:#010x}, expected {value:#010x}")
        return problems

    def back_to_back(result):
        done = result.host.done
        gaps = [b.raised - a.acked for a, b in zip(done, done[1:])]
        return [] if max(gaps) <= 4 else [f"accesses not back to back: gap {max(gaps)}"]

    case.checks += [values, back_to_back]
    case.required |= {"rollback_refused_follower"}
    return case


def case_taps():
    return mm.package_taps()


BUILDERS = {"workload": build_workload, "reset_core": build_reset_core,
            "reset_cfg": build_reset_cfg, "reset_min": build_reset_min,
            "reset_phase": build_reset_phase, "follower": build_follower,
            "snapshot": build_snapshot, "singularity": build_singularity,
            "saturation": build_saturation, "registers": build_registers}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write tests/cases from the model")
    parser.add_argument("--out", default=str(mm.ROOT / "tests" / "cases"))
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--report", default=None)
    parser.add_argument("--no-write", action="store_true")
    args = parser.parse_args()

    names = args.only or list(BUILDERS)
    out = Path(args.out)
    lines = []
    total = 0
    failed = False
    started = time.time()
    for name in names:
        begin = time.time()
        case = BUILDERS[name]()
        result = simulate(case)
        other = simulate(case, seed=RANDOM_START_SEED, probes=False)
        problems = check(result, other)
        size = 0 if args.no_write else write_case(case, result, out / name)
        total += size
        events = sorted(n for n in result.names if not n.startswith(("read_", "write_")))
        ended = max((a.raised for a in result.host.done), default=0) + 7
        line = (f"{name:12s} clk {case.cycles:5d}  cfg {len(result.trace.cfg_stim):4d}  "
                f"accesses {len(result.host.done):3d}  last access clk {clk_after_cfg(ended):5d}  "
                f"bytes {size:8d}  {time.time() - begin:5.1f} s")
        lines.append(line)
        lines.append("             events " + " ".join(events))
        if name == "workload":
            lines.append(f"             figures {workload_figures(result)}")
        for problem in problems[:12]:
            lines.append(f"             FAIL {problem}")
        if len(problems) > 12:
            lines.append(f"             FAIL and {len(problems) - 12} more")
        failed = failed or bool(problems)
        print("\n".join(lines[-(2 + min(len(problems), 13) + (name == 'workload')):]), flush=True)

    lines.append(f"total bytes {total}, {time.time() - started:.1f} s")
    print(lines[-1])
    if total > MAX_TOTAL_BYTES:
        print(f"FAIL cases exceed {MAX_TOTAL_BYTES} bytes")
        failed = True
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
