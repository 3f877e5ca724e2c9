#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Generates the testbench cases in tests/cases from the model
# ============================================================================

import argparse
import bisect
import math
import multiprocessing
import pathlib
import random
import sys

import cru_model as model
from cru_model import CHANNELS, Loop, Scenario, FrameDesc

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/make_cases.py"

# ============================================================================
# Register map
# ============================================================================

ID           = 0x00
CONTROL      = 0x01
CH_ENABLE    = 0x02
CH_RESET     = 0x03
CH_TYPE      = 0x04
START_FILL   = 0x05
LOOP         = 0x06
STATUS       = 0x07
IRQ_STATUS   = 0x08
IRQ_ENABLE   = 0x09
BIST_CONTROL = 0x0A
BIST_STATUS  = 0x0B
BIST_CYCLES  = 0x0C
MODEM_BYTES  = 0x0D
ALIGN_ERRORS = 0x0E
JUST_ERRORS  = 0x0F
SLIP_COUNT   = 0x10
FREQ         = 0x20
FREQ_HI      = 0x30
FILL         = 0x40

ID_VALUE     = 0x43520200     # chip 0x4352, base layer 0x02, metal 0x00
LOOP_RESET   = 0x0005140A

# ECO rehearsal build (CRU_ECO_REHEARSAL)
ID_REHEARSAL = 0x43520201
MODEM_RESET  = 1 << 0
SCRATCH      = 1 << 1

# ============================================================================
# Case file layout (32-bit words for $readmemh)
# ============================================================================

# Header words: 0 magic, 1 frames, 2 frame table, 3 SPI operations, 4 their table,
# 5 windows, 6 their table, 7 actions, 8 their table, 9 modem edge of the first
# sof, 10 last core edge, 11 channel types of the frames, 12 modem clocks with
# modem_valid high, 16..31 pattern offset per channel, 32..47 bits each channel
# must have checked by the end.
MAGIC        = 0x43525501
HEADER_WORDS = 64
FRAME_WORDS  = 9
OP_WORDS     = 6
WINDOW_WORDS = 6
ACTION_WORDS = 4

# SPI operation kinds and flags
OP_WRITE     = 0
OP_READ      = 1
OP_WRITE_CUT = 2
OP_READ_CUT  = 3
FLAG_BYTES   = 1 << 8         # print FIGURE modem_bytes_per_clock from this read
FLAG_BIST    = 1 << 9         # this write starts BIST: measure bist_cycles
FLAG_SAME    = 1 << 10        # must equal the previous read of the same address
FLAG_DELTA   = 1 << 11        # low..high bound the increase since the previous read
FLAG_PRODUCT = 1 << 12        # only the product build makes this operation or action
FLAG_ECO     = 1 << 13        # only the ECO rehearsal build makes this operation or action
BUILDS       = FLAG_PRODUCT | FLAG_ECO

# Actions
ACT_RESET    = 1              # rst_n low 1 ns after the edge, for param ns
ACT_IRQ      = 2              # irq_n must equal param
ACT_BIST_PIN = 3              # {bist_fail, bist_done} must equal param
ACT_RATE     = 4              # trib_clk rises of the channels in param[15:0], the last `extra` of them,
                              # spaced param[23:16] to param[31:24] core cycles apart
ACT_TEST     = 5              # read of address param in test mode, which must return extra
TEST_EDGES   = 150            # core edges from that action to rst_n rising in functional mode

# Window flags
WIN_AIS      = 1              # all ones must precede the resumed data
WIN_MUST     = 2              # the channel must resynchronize inside the window

# Timing of the testbench (core edges)
WRITE_SLOT   = 420            # 40 SPI clocks and the gap before the next transfer
READ_SLOT    = 500            # 48 SPI clocks and the gap
FRAME_EDGES  = 4 * model.FRAME_CLOCKS


def busy_edges(edges, hold):
    """Core edges from one transfer's start to the earliest start of the next (spi_cs_n high 100 ns)."""
    last = 100 * edges - 50
    return max(-(-(last + max(hold, 50)) // 10) + 1, -(-(last + hold + 100) // 10))


class Case:
    """One case file: header, frames, SPI operations, resynchronization windows and actions."""

    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.notes = []
        self.frames = []
        self.checksums = []
        self.ops = []
        self.windows = []
        self.actions = []
        self.first_modem_edge = 0
        self.end_edge = 0
        self.traffic_end = 0
        self.types = 0
        self.valid_clocks = 0
        self.offsets = [0] * CHANNELS
        self.min_bits = [0] * CHANNELS

    def note(self, text):
        self.notes.append(text)

    def write(self, start, address, data, flags=0, hold=0, extra=0):
        """extra: SPI clocks sent after the last edge of the transfer, which the chip must ignore."""
        self.ops.append((start, OP_WRITE, address, data, 0, 0, flags | extra, hold))
        if extra:
            return start + busy_edges(40 + extra, hold or 50) + 20
        return start + (WRITE_SLOT if not hold else busy_edges(40, hold))

    def read(self, start, address, low, high=None, mask=0xFFFFFFFF, flags=0, hold=0, extra=0):
        high = low if high is None else high
        self.ops.append((start, OP_READ, address, mask, low & mask, high & mask, flags | extra, hold))
        if extra:
            return start + busy_edges(48 + extra, hold or 50) + 20
        return start + (READ_SLOT if not hold else busy_edges(48, hold))

    def cut(self, start, write, address, data, edges):
        kind = OP_WRITE_CUT if write else OP_READ_CUT
        self.ops.append((start, kind, address, data, 0, 0, edges, 0))
        return start + busy_edges(edges, 50)

    def window(self, channel, first, last, low, high, flags):
        self.windows.append((channel, first, last, low, high, flags))

    def action(self, edge, kind, param=0, extra=0):
        self.actions.append((edge, kind, param, extra))

    def builds(self):
        """Operations and actions, each read of ID or CONTROL split where the two builds answer it differently.

        The product expectation is the one given. In the ECO rehearsal build ID reads ID_REHEARSAL and
        SCRATCH holds bit 1 of the last CONTROL write since rst_n. A read that already names its build
        is kept, once its expectation agrees with this."""
        resets = sorted(edge for edge, kind, _, _ in self.actions if kind in (ACT_RESET, ACT_TEST))
        writes = sorted((access(op[0], True), op[3] >> 1 & 1, op[0]) for op in self.ops
                        if op[1] == OP_WRITE and op[2] == CONTROL)
        for effect, _, start in writes:
            if any(start <= reset <= effect + model.ACCESS_LATE for reset in resets):
                raise ValueError(f"{self.name}: rst_n meets the CONTROL write at edge {start}")

        def scratch(edge):
            since = max((reset for reset in resets if reset < edge), default=-1)
            held = [bit for effect, bit, _ in writes if since < effect < edge]
            return held[-1] if held else 0

        def answers(address, low, high, mask, flags, sample, what):
            if address == ID:
                product = ID_VALUE & mask
            else:
                product = low & ~SCRATCH
            rehearsal = ID_REHEARSAL & mask if address == ID else (product | scratch(sample) * SCRATCH) & mask
            expected = rehearsal if flags & FLAG_ECO else product
            if low != high or low != expected:
                build = "ECO rehearsal" if flags & FLAG_ECO else "product"
                raise ValueError(f"{self.name}: {what} expects 0x{low:08x}, the {build} build reads 0x{expected:08x}")
            return product, rehearsal

        ops = []
        for op in self.ops:
            start, kind, address, mask, low, high, flags, hold = op
            if kind != OP_READ or address not in (ID, CONTROL):
                ops.append(op)
                continue
            what = f"read 0x{address:02x} at edge {start}"
            product, rehearsal = answers(address, low, high, mask, flags, access(start, False), what)
            if flags & BUILDS or product == rehearsal:
                ops.append(op)
            else:
                ops.append((start, kind, address, mask, product, product, flags | FLAG_PRODUCT, hold))
                ops.append((start, kind, address, mask, rehearsal, rehearsal, flags | FLAG_ECO, hold))
        actions = []
        for action in self.actions:
            edge, kind, address, value = action
            if kind != ACT_TEST or address not in (ID, CONTROL):
                actions.append(action)
                continue
            what = f"test mode read 0x{address:02x} at edge {edge}"
            product, rehearsal = answers(address, value, value, 0xFFFFFFFF, 0, edge + 1, what)
            if product == rehearsal:
                actions.append(action)
            else:
                actions.append((edge, FLAG_PRODUCT << 16 | kind, address, product))
                actions.append((edge, FLAG_ECO << 16 | kind, address, rehearsal))
        return ops, actions

    def words(self):
        ops, actions = self.builds()
        ops.sort(key=lambda op: op[0])
        for before, after in zip(ops, ops[1:]):
            # The two builds' variants of one read share its slot
            if before[0] == after[0] and {before[6] & BUILDS, after[6] & BUILDS} == {FLAG_PRODUCT, FLAG_ECO}:
                continue
            edges = {OP_WRITE: 40, OP_READ: 48}.get(before[1], 0) + (before[6] & 0xFF)
            if after[0] < before[0] + busy_edges(edges, before[7] or 50):
                raise ValueError(f"{self.name}: SPI operations overlap at edge {after[0]}")
        if self.end_edge < self.traffic_end:
            raise ValueError(f"{self.name}: the case ends at edge {self.end_edge}, before its frames")
        windows = sorted(self.windows, key=lambda w: (w[1], w[0]))
        for channel in range(CHANNELS):
            own = [window for window in windows if window[0] == channel]
            for before, after in zip(own, own[1:]):
                if after[1] <= before[2]:
                    raise ValueError(f"{self.name}: windows of channel {channel} overlap at edge {after[1]}")
        actions.sort()
        frame_base = HEADER_WORDS
        op_base = frame_base + FRAME_WORDS * len(self.frames)
        window_base = op_base + OP_WORDS * len(ops)
        action_base = window_base + WINDOW_WORDS * len(windows)
        header = [0] * HEADER_WORDS
        header[0:13] = [MAGIC, len(self.frames), frame_base, len(ops), op_base, len(windows), window_base,
                        len(actions), action_base, self.first_modem_edge, self.end_edge, self.types,
                        self.valid_clocks]
        header[16:32] = self.offsets
        header[32:48] = self.min_bits
        sections = [("header", header)]
        frames = []
        for desc, check in zip(self.frames, self.checksums):
            flips = [0, 0, 0, 0]
            for channel in range(CHANNELS):
                flips[channel // 4] |= (desc.flips[channel] & 0x3F) << (8 * (channel % 4))
            just = sum(code << (2 * channel) for channel, code in enumerate(desc.just))
            burst = desc.burst_start() << 16 | desc.burst if desc.burst else 0
            frames += [desc.align[0] << 24 | desc.align[1] << 16 | desc.length, desc.clocks << 16 | desc.stop,
                       just] + flips + [check, burst]
        sections.append(("frames: {align, length}, {clocks, stop}, stuff codes, control flips, checksum, "
                         "{burst first period, periods}", frames))
        op_words = []
        for start, kind, address, data, low, high, flags, hold in ops:
            op_words += [start, flags << 16 | kind << 8 | address, data, low, high, hold]
        sections.append(("SPI operations: edge, {flags, kind, address}, data or mask, low, high, hold", op_words))
        window_words = []
        for window in windows:
            window_words += list(window)
        sections.append(("resynchronization windows: channel, first edge, last edge, low, high, flags", window_words))
        action_words = []
        for edge, kind, param, extra in actions:
            action_words += [edge, kind, param, extra]
        kind = "{flags, kind}" if any(action[1] >> 16 for action in actions) else "kind"
        last = "count or value" if any(action[3] for action in actions) else "0"
        sections.append((f"actions: edge, {kind}, parameter, {last}", action_words))
        return sections

    def text(self):
        sections = self.words()
        ops, actions = self.builds()
        notes = list(self.notes)
        if any(item[6] & BUILDS for item in ops) or any(item[1] >> 16 for item in actions):
            notes.append("each read of CONTROL or ID that the builds answer differently is made twice in one slot,"
                         " once for each build")
        lines = [f"// Generated by {COMMAND} (case {self.name}); do not edit",
                 f"// {self.title}"]
        lines += [f"// {note}" for note in notes]
        for title, words in sections:
            lines.append(f"// {title}")
            for index in range(0, len(words), 8):
                lines.append(" ".join(f"{word & 0xFFFFFFFF:08x}" for word in words[index:index + 8]))
        return "\n".join(lines) + "\n"


# End of a BIST run's hold, in core edges after the request edge of the START write. It comes no
# earlier than the 10,288 test operations and the shortest hand-over steps of the plan allow
# (frauenfeld-cru Specification, section 10.5), and a margin is left above the planned 10,314. The
# bench's runs take 10,309 cycles (FIGURE bist_cycles), and their hold ends that many edges after
# the request edge.
BIST_HOLD_END = (10303, 10400)
BIST_MEASURED = 10309


# ============================================================================
# Traffic helpers
# ============================================================================

OFFSETS = [(2039 * channel + 101) % model.PRBS_PERIOD for channel in range(CHANNELS)]


def types_of(mask):
    return [mask >> channel & 1 for channel in range(CHANNELS)]


def loop_word(loop):
    return loop.leak << 16 | loop.ki << 8 | loop.kp


def stuff_plan(types, ppm, count, phase):
    """Stuff codes per frame that give each channel its offset in ppm (one frame = 125 us)."""
    accumulator = list(phase)
    plan = []
    for _ in range(count):
        row = []
        for channel in range(CHANNELS):
            bits = 193 if types[channel] else 256
            accumulator[channel] += bits * ppm[channel]
            if accumulator[channel] >= 1_000_000:
                accumulator[channel] -= 1_000_000
                row.append(model.JUST_NEGATIVE)
            elif accumulator[channel] <= -1_000_000:
                accumulator[channel] += 1_000_000
                row.append(model.JUST_POSITIVE)
            else:
                row.append(model.JUST_NONE)
        plan.append(row)
    return plan


def plain_frames(plan):
    return [FrameDesc(just=row, flips=[0] * CHANNELS) for row in plan]


def modem_edge_after(edge):
    """First modem edge (22 + 40 m ns) after a core edge (5 + 10 n ns)."""
    return (10 * edge + 5 - 22) // 40 + 1


def e1_wraps(last, release=model.CORE_RELEASE):
    """Edges at which every NCO wraps while it still runs the reset word (E1 nominal)."""
    word = model.nominal_word(False)
    edges = []
    count = 1
    while True:
        edge = release + -(-(count << model.ACC_WIDTH) // word)
        if edge > last:
            return edges
        edges.append(edge)
        count += 1


def quiet(wraps, edge, before=1, after=7):
    return not any(edge - before <= wrap <= edge + after for wrap in wraps)


def quiet_start(wraps, start, write=True):
    """Earliest transfer start at or after start whose request meets no wrap."""
    while not quiet(wraps, model.spi_request_edge(start, write)):
        start += 1
    return start


class Setup:
    """Register writes after reset: T1 channels are held in reset while their type changes."""

    def __init__(self, case, mask, loop, start_fill_code, start=200, irq_enable=None, release=model.CORE_RELEASE):
        self.config = []
        types = types_of(mask)
        loop_value = Loop(loop.kp, loop.ki, loop.leak, model.clamp_start_fill(start_fill_code))
        self.loop = loop_value
        self.release = release
        wraps = e1_wraps(start + 8 * WRITE_SLOT, release)
        edge = start
        if mask:
            edge = case.write(edge, CH_RESET, mask)
            hold = model.spi_request_edge(edge - WRITE_SLOT, True) + model.ACCESS_NOMINAL
            edge = quiet_start(wraps, edge)
            type_edge = model.spi_request_edge(edge, True) + model.ACCESS_NOMINAL
            edge = case.write(edge, CH_TYPE, mask)
            t1_wraps = self.t1_wraps(wraps, type_edge, start + 12 * WRITE_SLOT, release)
        edge = case.write(edge, LOOP, loop_word(loop))
        edge = case.write(edge, START_FILL, start_fill_code)
        if irq_enable is not None:
            edge = case.write(edge, IRQ_ENABLE, irq_enable)
        if mask:
            edge = quiet_start(t1_wraps, edge)
            release = model.spi_request_edge(edge, True) + model.ACCESS_NOMINAL
            edge = case.write(edge, CH_RESET, 0)
        for channel in range(CHANNELS):
            events = [(0, "loop", loop_value)]
            if types[channel]:
                events += [(hold, "active", False), (type_edge, "t1", True), (release, "active", True)]
            self.config.append(events)
        self.done = edge

    @staticmethod
    def t1_wraps(wraps, type_edge, last, release):
        first = min(wrap for wrap in wraps if wrap > type_edge + 4)
        word_e1 = model.nominal_word(False)
        word_t1 = model.nominal_word(True)
        phase = ((first - release) * word_e1) % (1 << model.ACC_WIDTH)
        edges = []
        edge = first
        while edge <= last:
            step = -(-((1 << model.ACC_WIDTH) - phase) // word_t1)
            edge += step
            phase = phase + step * word_t1 - (1 << model.ACC_WIDTH)
            edges.append(edge)
        return edges


def traffic(case, mask, frames, first_modem_edge):
    types = types_of(mask)
    schedule = model.Schedule(OFFSETS, types, frames, first_modem_edge)
    case.frames = frames
    case.checksums = schedule.checksums()
    case.first_modem_edge = first_modem_edge
    case.types = mask
    case.offsets = OFFSETS
    case.valid_clocks = schedule.valid_clocks
    case.traffic_end = 4 * schedule.last_modem_edge + 10
    return schedule


# ============================================================================
# Scenario sweep
# ============================================================================

SCENARIOS = [Scenario(place, sample, broadcast)
             for place in range(8, 16) for sample in range(-4, 5) for broadcast in range(2, 9)]
NOMINAL = Scenario()


def run_channel(job):
    channel, scenario, loop, config, placements, end, frame_changes = job[:7]
    release = job[7] if len(job) > 7 else model.CORE_RELEASE
    run = model.ChannelRun(channel, False, loop, scenario, release, placements, config, end, frame_changes)
    result = run.run()
    first_bit = result.bit_starts[0] if result.bit_starts else None
    return result.words, result.slips, first_bit, len(result.bit_starts)


def channel_jobs(channels, scenarios, configs, frames, first_modem_edge, mask, end):
    """One job per channel and scenario; the write path moves with each scenario's place."""
    types = types_of(mask)
    deframed = {}
    jobs = []
    for scenario in scenarios:
        if scenario.place not in deframed:
            schedule = model.Schedule(OFFSETS, types, frames, first_modem_edge, scenario)
            deframed[scenario.place] = schedule.deframe()
        result = deframed[scenario.place]
        for channel in channels:
            placements = [placement[:3] for placement in result.placements[channel]]
            loop = configs[channel][0][2]
            config = configs[channel][1:]
            jobs.append((channel, scenario, loop, config, placements, end, result.frame_changes))
    return jobs


def sweep(jobs):
    with multiprocessing.Pool() as pool:
        return pool.map(run_channel, jobs, chunksize=4)


def word_range(timelines, first, last):
    """Lowest and highest word that any scenario holds after any edge from first to last."""
    low = high = None
    for timeline in timelines:
        edges = timeline[0]
        index = max(bisect.bisect_right(edges, first) - 1, 0)
        while True:
            word = timeline[1][index]
            low = word if low is None else min(low, word)
            high = word if high is None else max(high, word)
            index += 1
            if index >= len(edges) or edges[index] > last:
                break
    return low, high


def timeline(words):
    return [edge for edge, _ in words], [word for _, word in words]


def read_window(start):
    """Core edges after which the word returned by a read starting at start may have been taken."""
    request = model.spi_request_edge(start, False)
    return request + model.ACCESS_EARLY - 1, request + model.ACCESS_LATE


def nominal_runs(setup, deframed, end):
    jobs = []
    for channel in range(CHANNELS):
        placements = [placement[:3] for placement in deframed.placements[channel]]
        jobs.append((channel, NOMINAL, setup.config[channel][0][2], setup.config[channel][1:], placements, end,
                     deframed.frame_changes))
    return [run_channel(job) for job in jobs]


def first_bit_windows(case, schedule, deframed, results, margin_bits=256):
    """Initial windows close a little after each channel's first data bit; minimum bits at the end."""
    first = deframed.processed[0]
    for channel, (_, _, first_bit, count) in enumerate(results):
        if first_bit is None:
            raise ValueError(f"{case.name}: channel {channel} sends no data in the model")
        index = schedule.frame_pointer[first][channel] + 32
        if first_bit[1] != 32:
            raise ValueError(f"{case.name}: channel {channel} starts at store bit {first_bit[1]}, not 32")
        case.window(channel, 0, first_bit[0] + 8000, index, index, WIN_AIS | WIN_MUST)
        case.min_bits[channel] = max(count - margin_bits, 0)


# ============================================================================
# Cases
# ============================================================================

def workload():
    case = Case("workload", "all channels, mixed E1 and T1, modem_valid held high for every frame")
    mask = 0xA5C3
    types = types_of(mask)
    loop = Loop(kp=14, ki=8, leak=64)
    setup = Setup(case, mask, loop, 6)
    count = 24
    ppm = [(50, -50, 30, -30, 0, 80, -80, 15)[channel % 8] for channel in range(CHANNELS)]
    plan = stuff_plan(types, ppm, count, [400_000 + 37_000 * channel for channel in range(CHANNELS)])
    first_modem_edge = modem_edge_after(setup.done + 200)
    schedule = traffic(case, mask, plain_frames(plan), first_modem_edge)
    drained = 4 * schedule.last_modem_edge + 100
    edge = case.read(drained, STATUS, 0xFFFF0001, mask=0xFFFF0001)
    edge = case.read(edge, MODEM_BYTES, schedule.valid_clocks, flags=FLAG_BYTES)
    for channel in range(CHANNELS):
        edge = case.read(edge, SLIP_COUNT + channel, 0)
    case.end_edge = edge + 100
    deframed = schedule.deframe(end=case.end_edge)
    results = nominal_runs(setup, deframed, case.end_edge)
    for channel, result in enumerate(results):
        if result[1]:
            raise ValueError(f"workload: channel {channel} slips in the model: {result[1][:3]}")
    first_bit_windows(case, schedule, deframed, results)
    case.note(f"{count} frames, CH_TYPE 0x{mask:04x}, START_FILL 6, LOOP 0x{loop_word(loop):08x}")
    case.note(f"modem clocks with valid high: {schedule.valid_clocks}")
    return case


def ppm_case(sign):
    name = "ppm_plus" if sign > 0 else "ppm_minus"
    case = Case(name, f"all channels at {sign * 50:+d} ppm, frequency words against the model")
    mask = 0x3C3C
    types = types_of(mask)
    loop = Loop(kp=17, ki=12, leak=40)
    setup = Setup(case, mask, loop, 10)
    count = 20
    lock_frame = 6

    # At 50 ppm a channel stuffs once in 78 E1 frames (104 T1 frames). Each channel's phase puts its
    # one stuff event in the run, four channels a frame from frame 7, so that every leak ramp
    # (8.4 frames at LEAK 40) ends inside it.
    ppm = [sign * 50] * CHANNELS
    phase = []
    for channel in range(CHANNELS):
        per_frame = (193 if types[channel] else 256) * 50
        phase.append(sign * (1_000_000 - per_frame * (8 + channel // 4)))
    plan = stuff_plan(types, ppm, count, phase)
    frames = plain_frames(plan)
    first_modem_edge = modem_edge_after(setup.done + 200)
    schedule = traffic(case, mask, frames, first_modem_edge)
    traffic_end = 4 * schedule.last_modem_edge
    check_end = traffic_end - 8 * READ_SLOT
    end = traffic_end + 40 * READ_SLOT
    jobs = channel_jobs(range(CHANNELS), SCENARIOS, setup.config, frames, first_modem_edge, mask, end)
    results = sweep(jobs)
    timelines = [[] for _ in range(CHANNELS)]
    for job, result in zip(jobs, results):
        if result[1]:
            raise ValueError(f"{name}: channel {job[0]} slips in scenario {job[1]}: {result[1][:2]}")
        timelines[job[0]].append(timeline(result[0]))
    nominal = {job[0]: result for job, result in zip(jobs, results) if job[1] == NOMINAL}

    # Frequency reads, each channel in turn, at the narrowest envelope near each slot
    first_read = 4 * schedule.frame_start[6]
    edge = first_read
    reads = 0
    widths = []
    while edge + 2 * READ_SLOT < check_end:
        channel = reads % CHANNELS
        best = None
        for start in range(edge, edge + 400, 7):
            first, last = read_window(start)
            low, high = word_range(timelines[channel], first, last)
            if best is None or high - low < best[2] - best[1]:
                best = (start, low, high)
        start, low, high = best
        case.read(start, FREQ + channel, low, high)
        widths.append(high - low)
        reads += 1
        edge = start + READ_SLOT + (check_end - first_read) // 170
    edge = check_end
    for channel in range(CHANNELS):
        edge = case.read(edge, SLIP_COUNT + channel, 0)
    edge = case.read(edge, STATUS, 0xFFFF0001, mask=0xFFFF0001)
    edge = case.read(edge, JUST_ERRORS, 0)
    edge = case.read(edge, ALIGN_ERRORS, 0)
    case.end_edge = edge + 100
    deframed = schedule.deframe(end=case.end_edge)
    first_bit_windows(case, schedule, deframed, [nominal[channel] for channel in range(CHANNELS)])

    # Lock: from lock_frame on, the fill that the nominal scenario's visit before each sof sees
    # spans at most 3 bits, so the output phase follows the input's through the stuff events.
    spans = []
    models = nominal_models(setup, deframed, traffic_end)
    sofs = [4 * schedule.frame_start[frame] for frame in range(lock_frame, count)]
    for channel in range(CHANNELS):
        visits = models[channel].visits
        edges = [visit[0] for visit in visits]
        fills = [visits[bisect.bisect_right(edges, sof) - 1][1] for sof in sofs]
        spans.append(max(fills) - min(fills))
        if spans[-1] > 3:
            raise ValueError(f"{name}: channel {channel} does not lock in the model (fill at sof {fills})")
    widths.sort()
    case.note(f"{count} frames, CH_TYPE 0x{mask:04x}, START_FILL 10, LOOP 0x{loop_word(loop):08x}")
    case.note(f"{reads} FREQ reads, each expecting the range over {len(SCENARIOS)} timing scenarios (place 8..15,")
    case.note(f"sample -4..4, broadcast 2..8) and the read's 1..5-cycle access window;"
              f" median width {widths[len(widths) // 2]}, widest {widths[-1]}")
    case.note(f"model fill span at each sof from frame {lock_frame} on (bits): " + " ".join(str(span) for span in spans))
    return case


def ppm_plus():
    return ppm_case(+1)


def ppm_minus():
    return ppm_case(-1)


def nominal_models(setup, deframed, end, channels=range(CHANNELS)):
    """Channel models of the nominal scenario, with every bit start kept."""
    result = {}
    for channel in channels:
        placements = [placement[:3] for placement in deframed.placements[channel]]
        run = model.ChannelRun(channel, False, setup.config[channel][0][2], NOMINAL, setup.release, placements,
                               setup.config[channel][1:], end, deframed.frame_changes)
        result[channel] = run.run()
    return result


def output_edge(channel_model, store_index):
    for edge, index in channel_model.bit_starts:
        if index == store_index:
            return edge
    raise ValueError(f"channel {channel_model.channel}: store bit {store_index} is never sent")


def gap_edges(schedule, frame):
    """Core edges between the last data byte of a frame and the first of the next."""
    first = 4 * (schedule.frame_start[frame] + model.CONTAINER) + 10
    last = 4 * (schedule.frame_start[frame + 1] + 18) + 10
    return first, last


def quiet_reads(events, start):
    """Earliest read start at or after start whose access cannot meet an event."""
    while True:
        request = model.spi_request_edge(start, False)
        if not any(request - 2 <= event <= request + model.ACCESS_LATE + 2 for event in events):
            return start
        start += 3


def access(start, write):
    return model.spi_request_edge(start, write) + model.ACCESS_NOMINAL


def spi():
    case = Case("spi", "register access: reset values, read-back, clear on read, short transfers, spi_cs_n timing, "
                "SCRATCH of the ECO rehearsal build, a read in test mode")
    nominal_e1 = model.nominal_word(False)
    edge = 200
    for address, value in [(ID, ID_VALUE), (CONTROL, 0), (CH_ENABLE, 0xFFFF), (CH_RESET, 0), (CH_TYPE, 0),
                           (START_FILL, 128), (LOOP, LOOP_RESET), (STATUS, 0), (IRQ_STATUS, 0), (IRQ_ENABLE, 0),
                           (BIST_CONTROL, 0), (BIST_STATUS, 0), (BIST_CYCLES, 0), (MODEM_BYTES, 0),
                           (ALIGN_ERRORS, 0), (JUST_ERRORS, 0), (SLIP_COUNT, 0), (SLIP_COUNT + 15, 0),
                           (FREQ, nominal_e1), (FREQ + 15, nominal_e1), (FREQ_HI, 0), (FILL, 0), (FILL + 9, 0),
                           (0x31, 0), (0x3F, 0), (0x50, 0), (0x7F, 0)]:
        edge = case.read(edge, address, value)

    # Register next to address 0, spi_cs_n raised at its earliest (40 ns) and latest (10 us)
    for data, hold_write, hold_read in [(0xFFFFFFFF, 40, 40), (0, 10000, 10000), (1, 10000, 40), (0, 40, 10000)]:
        edge = case.write(edge, CONTROL, data, hold=hold_write)
        edge = case.read(edge, CONTROL, data & 1, hold=hold_read)

    # SCRATCH set and cleared beside MODEM_RESET. The product reads CONTROL bit 1 as 0, and
    # Case.builds adds the rehearsal build's value of each read.
    for data in (SCRATCH, SCRATCH | MODEM_RESET, MODEM_RESET, SCRATCH, 0):
        edge = case.write(edge, CONTROL, data)
        edge = case.read(edge, CONTROL, data & MODEM_RESET)

    # SCRATCH through writes to the addresses one bit away from CONTROL and to CH_ENABLE, with bit 1
    # the opposite of SCRATCH, before CH_ENABLE is restored. CH_RESET and IRQ_ENABLE take bit 1 clear
    # only, which leaves channel 1 running and its interrupt masked.
    for scratch, others in [(SCRATCH, [(ID, 0xFFFFFFFD), (CH_RESET, 0), (START_FILL, 0xFD), (IRQ_ENABLE, 0),
                                       (SLIP_COUNT + 1, 0xFFFFFFFD), (FREQ + 1, 0xFFFFFFFD), (FILL + 1, 0xFFFFFFFD),
                                       (CH_ENABLE, 0xFFFD), (CH_ENABLE, 0xFFFF)]),
                            (0, [(ID, 0xFFFFFFFF), (START_FILL, 0x82), (SLIP_COUNT + 1, 0xFFFFFFFF),
                                 (FREQ + 1, 0xFFFFFFFF), (FILL + 1, 0xFFFFFFFF), (CH_ENABLE, 0xFFFF)])]:
        edge = case.write(edge, CONTROL, scratch)
        for address, data in others:
            edge = case.write(edge, address, data)
            edge = case.read(edge, CONTROL, 0)
    edge = case.write(edge, START_FILL, 128)

    # rst_n at its minimum length clears SCRATCH, and the first write after it sets it again
    edge = case.write(edge, CONTROL, SCRATCH)
    edge = case.read(edge, CONTROL, 0)
    reset_pulse(case, edge)
    edge = case.read(edge + 20, CONTROL, 0)
    edge = case.read(edge, ID, ID_VALUE)
    edge = case.write(edge, CONTROL, SCRATCH)
    edge = case.read(edge, CONTROL, 0)
    edge = case.write(edge, CONTROL, 0)

    # Field widths and read-only registers
    for address, data, value in [(CH_TYPE, 0xFFFFFFFF, 0xFFFF), (CH_TYPE, 0xA5A55A5A, 0x5A5A), (CH_TYPE, 0, 0),
                                 (LOOP, 0xFFFFFFFF, 0x00FF1F1F), (LOOP, LOOP_RESET, LOOP_RESET),
                                 (IRQ_ENABLE, 0xFFFFFFFF, 0x3FFFF), (IRQ_ENABLE, 0, 0),
                                 (BIST_CONTROL, 0x0000AA00, 0xAA00), (BIST_CONTROL, 0, 0),
                                 (START_FILL, 0xFFFFFFFF, 0xFF), (ID, 0, ID_VALUE), (MODEM_BYTES, 5, 0),
                                 (0x7F, 0xFFFFFFFF, 0), (FREQ_HI, 0xFFFFFFFF, 0)]:
        edge = case.write(edge, address, data)
        edge = case.read(edge, address, value)

    # Writes cut short before their request make no access
    edge = case.write(edge, START_FILL, 0x55)
    for edges in (39, 33, 9, 1):
        edge = case.cut(edge, True, START_FILL, 0xAA, edges)
        edge = case.read(edge, START_FILL, 0x55)
    edge = case.write(edge, START_FILL, 0x2A, hold=40)
    edge = case.read(edge, START_FILL, 0x2A)
    edge = case.write(edge, START_FILL, 128)

    # Alignment: bad first byte, bad second byte, both bad, and good words, then clear on read
    good, first_bad, second_bad, both_bad = (0xF6, 0x28), (0xF7, 0x28), (0xF6, 0x29), (0x09, 0xD7)
    aligns = [first_bad, second_bad, good, first_bad, good, good, second_bad, both_bad, first_bad, good,
              first_bad, second_bad, both_bad, first_bad, good]
    count = len(aligns)
    frames = [FrameDesc(just=[0] * CHANNELS, flips=[0] * CHANNELS, align=align) for align in aligns]
    first_modem_edge = modem_edge_after(edge + 100)
    schedule = traffic(case, 0, frames, first_modem_edge)
    end = 4 * schedule.last_modem_edge + 4 * READ_SLOT
    deframed = schedule.deframe(end=end)
    events = deframed.align_events
    if len(events) != sum(1 for align in aligns if align != good):
        raise ValueError("spi: every bad alignment word must count")
    if deframed.processed != [5, 6, 7, 8, 9, 10, 11, 12]:
        raise ValueError(f"spi: unexpected frames in use {deframed.processed}")
    cleared = 0

    def counted(start):
        request = access(start, False)
        return sum(1 for event in events if cleared < event <= request)

    def frame_edge(frame, fraction):
        return 4 * schedule.frame_start[frame] + int(fraction * FRAME_EDGES)

    def status(start):
        in_frame = deframed.in_frame(access(start, False))
        return case.read(start, STATUS, int(in_frame), mask=1)

    edge = quiet_reads(events, frame_edge(1, 0.3))
    case.read(edge, ALIGN_ERRORS, counted(edge))
    cleared = access(edge, False)
    # A read cut before edge 8 makes no access; one cut after it clears the counter
    edge = quiet_reads(events, frame_edge(2, 0.3))
    edge = case.cut(edge, False, ALIGN_ERRORS, 0, 7)
    edge = status(edge)
    edge = quiet_reads(events, frame_edge(3, 0.3))
    case.read(edge, ALIGN_ERRORS, counted(edge))
    cleared = access(edge, False)
    edge = quiet_reads(events, frame_edge(4, 0.3))
    edge = case.cut(edge, False, ALIGN_ERRORS, 0, 8)
    cleared = access(edge - busy_edges(8, 50), False)
    edge = status(edge)
    edge = quiet_reads(events, frame_edge(5, 0.3))
    edge = case.read(edge, ALIGN_ERRORS, counted(edge))
    cleared = access(edge - READ_SLOT, False)
    edge = status(edge)
    edge = quiet_reads(events, frame_edge(5, 0.6))
    case.cut(edge, False, ALIGN_ERRORS, 0, 30)
    cleared = access(edge, False)
    # spi_cs_n held 10 us after a clearing read while an event arrives: the event must stay counted
    edge = quiet_reads(events, 4 * schedule.frame_start[7] - 400)
    case.read(edge, ALIGN_ERRORS, counted(edge), hold=10000)
    cleared = access(edge, False)
    if counted(edge + 1400) != 1:
        raise ValueError("spi: no event during the held spi_cs_n")
    for frame in (7, 9, 11, 13, 14):
        edge = quiet_reads(events, frame_edge(frame, 0.3))
        edge = case.read(edge, ALIGN_ERRORS, counted(edge))
        cleared = access(edge - READ_SLOT, False)
        edge = status(edge)
    edge = case.read(edge, IRQ_STATUS, 1 << 16 if deframed.lof_events else 0, mask=1 << 16)
    edge = quiet_reads(events, max(edge, end - 2 * READ_SLOT))
    edge = case.read(edge, ALIGN_ERRORS, counted(edge))

    # ID read in test mode, then rst_n back to functional mode
    edge = max(edge, case.traffic_end) + 100
    case.action(edge, ACT_TEST, ID, ID_VALUE)
    case.end_edge = edge + TEST_EDGES + 300
    case.note(f"{count} frames with alignment words " + " ".join(f"{a:02x}{b:02x}" for a, b in aligns))
    return case


def bist():
    case = Case("bist", "memory BIST of all banks, error injection per bank, BIST during traffic")
    mask = 0x0F00
    types = types_of(mask)
    loop = Loop(kp=17, ki=3, leak=40)
    setup = Setup(case, mask, loop, 4, irq_enable=1 << 17)
    edge = setup.done
    pins = 0
    for number, inject in enumerate([0x00, 0x55, 0xAA] + [1 << bank for bank in range(8)]):
        start = edge
        request = model.spi_request_edge(start, True)
        case.action(start - 5, ACT_BIST_PIN, pins)
        edge = case.write(start, BIST_CONTROL, inject << 8 | 1, flags=FLAG_BIST if number == 0 else 0)
        case.action(request + 200, ACT_BIST_PIN, 0)
        edge = case.read(edge, BIST_STATUS, 0x4, mask=0x5)
        if number == 0:
            # A second START in mid-run is ignored, so the run still ends in time
            edge = case.write(request + 5000, BIST_CONTROL, 1)
        edge = max(edge, request + 12010)
        pins = (2 if inject else 0) | 1
        case.action(edge, ACT_BIST_PIN, pins)
        edge = case.read(edge, BIST_STATUS, inject << 8 | pins)
        edge = case.read(edge, BIST_CYCLES, 10288, 11999)
        edge = case.read(edge, IRQ_STATUS, 1 << 17, mask=1 << 17)
        case.action(edge, ACT_IRQ, 0)
        edge = case.write(edge, IRQ_STATUS, 1 << 17)
        case.action(edge, ACT_IRQ, 1)
        edge = case.read(edge, BIST_CONTROL, inject << 8)

    # BIST during traffic, released in a frame's gap so that the refill point is exact
    edge = case.write(edge, BIST_CONTROL, 0)
    count, second_frame = 16, 13
    plan = stuff_plan(types, [50, -50] * 8, count, [500_000] * CHANNELS)
    first_modem_edge = modem_edge_after(edge + 100)
    schedule = traffic(case, mask, plain_frames(plan), first_modem_edge)
    gap_first, gap_last = gap_edges(schedule, 5)
    request = gap_first + 60 - 10288
    start = request - (model.spi_request_edge(0, True) - 0)
    while model.spi_request_edge(start, True) < request:
        start += 1
    request = model.spi_request_edge(start, True)
    if request + 12000 + model.ACCESS_LATE > gap_last - 60:
        raise ValueError("bist: release does not fit the gap")
    case.write(start, BIST_CONTROL, 1)
    edge = case.read(request + 12010, BIST_STATUS, 1)
    edge = case.read(edge, IRQ_STATUS, 1 << 17, mask=1 << 17)
    edge = case.write(edge, IRQ_STATUS, 1 << 17)
    traffic_end = 4 * schedule.last_modem_edge
    hold = (access(start, True), access(start, True) + 10400)
    config = [events + [(hold[0], "hold", True), (hold[1], "hold", False)] for events in setup.config]

    # Words after the refill: the integrator, strong here (KI 3), is held through BIST. The hold
    # begins 1 to 8 edges after the write's request edge (crossing, bist_ctrl, es_ctrl), so a channel
    # whose fill sample can fall in that span may track for one visit more or less.
    reads_from = 4 * schedule.frame_start[8]
    first_hold = request + 1
    jobs = []
    for channel in range(CHANNELS):
        samples = [model.CORE_RELEASE + 4 * channel + sample for sample in range(-4, 5)]
        near = any((first_hold - edge) % 64 < 8 or (edge - first_hold) % 64 < 8 for edge in samples)
        for begin in (range(first_hold, first_hold + 8) if near else [hold[0]]):
            events = setup.config[channel] + [(begin, "hold", True), (hold[1], "hold", False)]
            held_config = [events] * CHANNELS
            jobs += channel_jobs([channel], SCENARIOS, held_config, case.frames, first_modem_edge, mask,
                                 4 * schedule.frame_start[second_frame])
    timelines = [[] for _ in range(CHANNELS)]
    for job, result in zip(jobs, sweep(jobs)):
        timelines[job[0]].append(timeline(result[0]))
    edge = max(edge, reads_from)
    for channel in list(range(CHANNELS)) * 4:
        best = None
        for begin in range(edge, edge + 300, 7):
            low, high = word_range(timelines[channel], *read_window(begin))
            if best is None or high - low < best[2] - best[1]:
                best = (begin, low, high)
        begin, low, high = best
        edge = case.read(begin, FREQ + channel, low, high) + 100
    for channel in range(CHANNELS):
        edge = case.read(edge, SLIP_COUNT + channel, 0)
    edge = case.read(edge, STATUS, 0xFFFF0001, mask=0xFFFF0003)

    # A second run in traffic, whose hold ends one edge after a T1 byte that straddles two words is
    # placed, then a CH_ENABLE release timed the same way on another T1 channel. The START is timed
    # with the measured run length. Each byte is held in some timing scenarios and written in others,
    # so its channel resumes with one of two words. Of the pairs in which the enable's earliest access
    # follows the hold's latest end, the one is taken whose next words open with the most ones.
    nominal = schedule.deframe()
    by_place = {place: model.Schedule(OFFSETS, types, case.frames, first_modem_edge,
                                      Scenario(place=place)).deframe() for place in range(8, 16)}
    store_base = [schedule.frame_pointer[nominal.processed[0]][channel] for channel in range(CHANNELS)]
    frame_edge = [4 * start for start in schedule.frame_start]
    candidates = [(channel, byte) for channel in range(8, 12)
                  for byte in straddling_bytes(nominal, store_base, channel, frame_edge[second_frame],
                                               frame_edge[second_frame + 1])]
    spacing = BIST_HOLD_END[1] - BIST_MEASURED + model.ACCESS_LATE - model.ACCESS_EARLY
    pairs = [(held, enabled) for held in candidates for enabled in candidates
             if held[0] != enabled[0] and enabled[1][0] > held[1][0] + spacing]

    def score(pair):
        (_, held), (_, enabled) = pair
        return min(held[2], enabled[2]), held[2] + enabled[2], -held[0]

    (held_channel, held_byte), (disabled, enable_byte) = max(pairs, key=score)
    request = held_byte[0] + 1 - BIST_MEASURED
    start = request - model.spi_request_edge(0, True)
    disable_start = start - WRITE_SLOT
    if disable_start < edge:
        raise ValueError("bist: the second run starts before the reads of the first end")
    case.write(disable_start, CH_ENABLE, 0xFFFF & ~(1 << disabled))
    case.write(start, BIST_CONTROL, 1)
    enable_start = enable_byte[0] + 1 - model.ACCESS_LATE - model.spi_request_edge(0, True)
    edge = case.write(enable_start, CH_ENABLE, 0xFFFF)
    edge = case.read(edge, BIST_STATUS, 1)
    edge = case.read(edge, IRQ_STATUS, 1 << 17, mask=1 << 17)
    edge = case.write(edge, IRQ_STATUS, 1 << 17)
    edge = case.read(traffic_end - 2 * READ_SLOT, STATUS, 0xFFFF0001, mask=0xFFFF0003)
    enable_request = model.spi_request_edge(enable_start, True)
    resumes = []
    for channel in range(CHANNELS):
        if channel == disabled:
            ends = [enable_request + delay for delay in range(model.ACCESS_EARLY, model.ACCESS_LATE + 1)]
        else:
            ends = range(request + BIST_HOLD_END[0], request + BIST_HOLD_END[1] + 1)
        words = {by_place[place].written_by(channel, end) // 32 + 1 for place in by_place for end in ends}
        resumes.append((min(words), max(words)))
    for channel, byte in ((held_channel, held_byte), (disabled, enable_byte)):
        if resumes[channel] != (byte[1] + 1, byte[1] + 2):
            raise ValueError(f"bist: channel {channel} resumes at words {resumes[channel]}, not on either side of its"
                             f" byte at edge {byte[0]}")
    second_hold = (access(start, True), request + BIST_MEASURED)
    enabling = [(access(disable_start, True), "active", False), (access(enable_start, True), "active", True)]
    config = [own + [(second_hold[0], "hold", True), (second_hold[1], "hold", False)] for own in config]
    config[disabled] = config[disabled] + enabling
    case.end_edge = max(edge, case.traffic_end) + 100
    deframed = schedule.deframe(end=case.end_edge)
    held = Setup.__new__(Setup)
    held.config = config
    held.release = setup.release
    models = nominal_models(held, deframed, case.end_edge)
    drift = [abs(sent.integ - (sent.nominal << 16)) >> 16 for sent in nominal_models(held, deframed, hold[0]).values()]
    if min(drift) < 400 >> max(0, 32 - model.ACC_WIDTH):
        raise ValueError(f"bist: the integrator stays too near nominal to show it is held ({min(drift)})")
    case.note(f"integrator away from nominal at BIST by {min(drift)} to {max(drift)} counts")
    first = deframed.processed[0]
    for channel in range(CHANNELS):
        sent = models[channel]
        if sent.slips:
            raise ValueError(f"bist: channel {channel} slips in the model: {sent.slips}")
        index = schedule.frame_pointer[first][channel] + 32
        case.window(channel, 0, output_edge(sent, 32) + 8000, index, index, WIN_AIS | WIN_MUST)
        written = deframed.written_by(channel, gap_first)
        resume = 32 * (written // 32 + 1)
        index = schedule.frame_pointer[first][channel] + resume
        case.window(channel, hold[0] - 20, output_edge(sent, resume) + 8000 + 2000, index, index, WIN_AIS | WIN_MUST)
        low, high = resumes[channel]
        close = output_edge(sent, 32 * high) + 8000
        if close > traffic_end:
            raise ValueError(f"bist: channel {channel} resumes too late after the second run in traffic")
        opened = enabling[0][0] if channel == disabled else second_hold[0]
        index = store_base[channel]
        case.window(channel, opened - 20, close, index + 32 * low, index + 32 * high, WIN_AIS | WIN_MUST)
        case.min_bits[channel] = 200
    case.note(f"BIST with INJECT 00 55 aa 01..80, then during traffic (CH_TYPE 0x{mask:04x}, START_FILL 4)")
    case.note(f"second run in traffic ends one edge after channel {held_channel}'s byte from bit 28 of word"
              f" {held_byte[1]} (edge {held_byte[0]}); CH_ENABLE of channel {disabled} released one edge after its"
              f" byte from bit 28 of word {enable_byte[1]} (edge {enable_byte[0]})")
    return case


def lof():
    case = Case("lof", "modem_clk stopped past the loss-of-frame timeout: words held, traffic recovered")
    mask = 0x5555
    types = types_of(mask)
    loop = Loop(kp=17, ki=12, leak=40)
    setup = Setup(case, mask, loop, 20, irq_enable=1 << 16)
    before, after, stop = 12, 7, 6250
    plan = stuff_plan(types, [50, -50] * 8, before + after,
                      [900_000 - 90_000 * channel for channel in range(CHANNELS)])
    frames = plain_frames(plan)
    frames[before - 1].stop = stop
    first_modem_edge = modem_edge_after(setup.done + 200)
    schedule = traffic(case, mask, frames, first_modem_edge)
    restart = 4 * schedule.frame_start[before]
    deframed = schedule.deframe(end=4 * schedule.last_modem_edge)
    lof_edge = deframed.lof_events[0]
    checked = [0, 1, 6, 7]
    end = 4 * schedule.last_modem_edge + 30 * READ_SLOT
    jobs = channel_jobs(checked, SCENARIOS, setup.config, frames, first_modem_edge, mask, end)
    timelines = {channel: [] for channel in checked}
    for job, result in zip(jobs, sweep(jobs)):
        if result[1]:
            raise ValueError(f"lof: channel {job[0]} slips in scenario {job[1]}")
        timelines[job[0]].append(timeline(result[0]))

    edge = lof_edge + 200
    edge = case.read(edge, STATUS, 0, mask=1)
    edge = case.read(edge, IRQ_STATUS, 1 << 16, mask=1 << 16)
    case.action(edge, ACT_IRQ, 0)
    for repeat in range(2):
        for channel in checked:
            low, high = word_range(timelines[channel], *read_window(edge))
            edge = case.read(edge, FREQ + channel, low, high, flags=FLAG_SAME if repeat else 0)
        edge += 5000
    edge = case.write(edge, IRQ_STATUS, 1 << 16)
    case.action(edge, ACT_IRQ, 1)
    edge = case.read(edge, IRQ_STATUS, 0, mask=1 << 16)
    if edge > restart - 100:
        raise ValueError("lof: the gap is too short for its reads")
    traffic_end = 4 * schedule.last_modem_edge
    edge = traffic_end - 20 * READ_SLOT
    for channel in range(CHANNELS):
        edge = case.read(edge, SLIP_COUNT + channel, 0)
    edge = case.read(edge, STATUS, 0xFFFF0001, mask=0xFFFF0001)
    edge = case.read(edge, ALIGN_ERRORS, 0)
    case.end_edge = max(edge, case.traffic_end) + 100
    deframed = schedule.deframe(end=case.end_edge)
    models = nominal_models(setup, deframed, case.end_edge)
    first = deframed.processed[0]
    resumed = min(frame for frame in deframed.processed if frame >= before)
    for channel in range(CHANNELS):
        sent = models[channel]
        if sent.slips:
            raise ValueError(f"lof: channel {channel} slips in the model")
        index = schedule.frame_pointer[first][channel] + 32
        case.window(channel, 0, output_edge(sent, 32) + 8000, index, index, WIN_AIS | WIN_MUST)
        written = deframed.written_by(channel, restart)
        index = schedule.frame_pointer[resumed][channel]
        case.window(channel, restart, output_edge(sent, written) + 6000, index, index, WIN_MUST)
        case.min_bits[channel] = 500
    case.note(f"{before} frames, modem_clk stopped {stop} periods, {after} frames; CH_TYPE 0x{mask:04x}, START_FILL 20")
    return case


def just():
    case = Case("just", "justification control with corrupted copies: majority vote and JUST_ERRORS")
    mask = 0x0FF0
    types = types_of(mask)
    loop = Loop(kp=17, ki=12, leak=40)
    setup = Setup(case, mask, loop, 6)
    count = 16
    ppm = [(3000, -3000, 2000, -2000)[channel % 4] for channel in range(CHANNELS)]
    plan = stuff_plan(types, ppm, count, [300_000 * (channel % 3) for channel in range(CHANNELS)])
    frames = plain_frames(plan)
    rng = random.Random(7)
    broken = []
    for number, desc in enumerate(frames):
        if number == 0:
            continue
        for channel in range(CHANNELS):
            code = desc.just[channel]
            if code:
                desc.flips[channel] = 1 << rng.randrange(6)
            elif rng.random() < 0.3:
                desc.flips[channel] = 0b110110 if rng.random() < 0.5 else 0b100100
        if number in (5, 9):
            # Both flags decoding to 1 on a stuffed frame: taken as no justification
            for channel in range(CHANNELS):
                code = desc.just[channel]
                if code and channel % 5 == number % 5:
                    desc.flips[channel] = 0b000110 if code == model.JUST_NEGATIVE else 0b110000
                    broken.append((number, channel, code))

    # A short burst ending two periods before frame 7 leaves bytes waiting in the FIFO, so frame 7's
    # first bytes leave it late, and channel 0's S1 byte is placed one edge before its channel's
    # nominal fill sample.
    met_frame, met_channel = 7, 0
    frames[met_frame - 1].burst = model.SHORT_BURST
    frames[met_frame - 1].burst_first = model.FRAME_CLOCKS - model.SHORT_BURST - 2
    first_modem_edge = modem_edge_after(setup.done + 200)
    schedule = traffic(case, mask, frames, first_modem_edge)
    traffic_end = 4 * schedule.last_modem_edge
    deframed = schedule.deframe(end=traffic_end)
    events = deframed.just_events
    edge = quiet_reads(events, 4 * schedule.frame_start[4] + 4000)
    case.read(edge, JUST_ERRORS, sum(1 for event in events if event <= access(edge, False)))
    cleared = access(edge, False)

    # FREQ read after that visit, with KP 10 and LEAK 0 from frame 6 so that the word stays clear of
    # the clamps. The visit sees the byte's fill step and its event or neither, and one that took
    # the event alone would give a word 2^KP lower. The LOOP write moves until a read tells them apart.
    met_edge = next(edge for edge, _, just, _ in deframed.placements[met_channel]
                    if just == 1 and edge > 4 * schedule.frame_start[met_frame])
    if (model.CORE_RELEASE + 4 * met_channel - met_edge) % 64 != 1:
        raise ValueError(f"just: the S1 byte of channel {met_channel} is placed at edge {met_edge}, not one edge "
                         "before its channel's fill sample")
    met_loop = Loop(kp=10, ki=loop.ki, leak=0)
    lowered = Loop(met_loop.kp, met_loop.ki, met_loop.leak, setup.loop.start_fill)
    for lower in range(4 * schedule.frame_start[met_frame - 1], met_edge - FRAME_EDGES // 2, 100):
        config = [own + [(access(lower, True), "loop", lowered)] for own in setup.config]
        best = visit_read(met_channel, met_edge, config, frames, first_modem_edge, mask, met_loop.kp)
        if best is not None:
            break
    else:
        raise ValueError("just: no read tells the visit's word from one that took the event alone")
    case.write(lower, LOOP, loop_word(met_loop))
    start, low, high = best
    edge = case.read(start, FREQ + met_channel, low, high)
    edge = case.write(edge, LOOP, loop_word(loop))
    config = [own + [(access(edge - WRITE_SLOT, True), "loop", setup.loop)] for own in config]
    edge = quiet_reads(events, traffic_end - 20 * READ_SLOT)
    edge = case.read(edge, JUST_ERRORS, sum(1 for event in events if cleared < event <= access(edge, False)))
    for channel in range(CHANNELS):
        edge = case.read(edge, SLIP_COUNT + channel, 0)
    edge = case.read(edge, ALIGN_ERRORS, 0)
    case.end_edge = max(edge, case.traffic_end) + 100
    deframed = schedule.deframe(end=case.end_edge)
    held = Setup.__new__(Setup)
    held.config = config
    held.release = setup.release
    models = nominal_models(held, deframed, case.end_edge)
    first = deframed.processed[0]
    for channel in range(CHANNELS):
        sent = models[channel]
        if sent.slips:
            raise ValueError(f"just: channel {channel} slips in the model")
        index = schedule.frame_pointer[first][channel] + 32
        case.window(channel, 0, output_edge(sent, 32) + 8000, index, index, WIN_AIS | WIN_MUST)
        case.min_bits[channel] = 500
    for number, channel, code in broken:
        t1 = types[channel]
        if code == model.JUST_NEGATIVE:
            lost = schedule.frame_pointer[number][channel]
        else:
            lost = schedule.frame_pointer[number + 1][channel] - 1
        store = lost - schedule.frame_pointer[first][channel]
        when = output_edge(models[channel], store)
        case.window(channel, when - 3000, when + 6000, lost - 1, lost + 1, WIN_MUST)
    case.note(f"{count} frames, CH_TYPE 0x{mask:04x}, single copies inverted on stuffed frames, "
              f"both flags forced on unstuffed ones; {len(broken)} stuffed frames made ambiguous")
    case.note(f"channel {met_channel}'s S1 byte of frame {met_frame} placed at edge {met_edge}, one edge before its"
              f" visit, under LOOP 0x{loop_word(met_loop):08x}; FREQ read at edge {start} expects {low}..{high}")
    return case


def visit_job(job):
    channel, scenario, loop, config, placements, end, frame_changes = job
    run = model.ChannelRun(channel, False, loop, scenario, model.CORE_RELEASE, placements, config, end, frame_changes)
    result = run.run()
    return result.words, result.visits


def visit_read(channel, placed, config, frames, first_modem_edge, mask, kp):
    """A FREQ read of the word from the visit that meets a justification byte placed near edge placed.

    The visit sees the byte's fill step and its event, or neither. The read is made where every scenario
    in which the visit comes first still holds that visit's word, and where no scenario reads as low as
    2^KP below it, the word of a visit that took the event alone. Returns (start, low, high) or None."""
    jobs = channel_jobs([channel], SCENARIOS, config, frames, first_modem_edge, mask, placed + 1000)
    with multiprocessing.Pool() as pool:
        results = pool.map(visit_job, jobs, chunksize=4)
    neither = []
    both = 0
    for job, (words, visits) in zip(jobs, results):
        edge = next(edge for edge, _, just in job[4] if just and edge > placed - 8)
        visit = next(visit for visit in visits if visit[0] > placed - 8)
        if not visit[2] or visit[3] is None:
            raise ValueError(f"channel {channel} does not track at its visit at edge {visit[0]}")
        if visit[0] >= edge:
            both += 1
        else:
            neither.append((timeline(words), visit[3]))
    if not neither or not both:
        raise ValueError(f"the justification byte of channel {channel} at edge {placed} meets no visit")
    timelines = [timeline(words) for words, _ in results]
    glitch = max(word for _, word in neither) - (1 << kp)
    best = None
    for start in range(placed - 100, placed + 100):
        first, last = read_window(start)
        if first < placed or any(word_range([line], first, last) != (word, word) for line, word in neither):
            continue
        low, high = word_range(timelines, first, last)
        if low > glitch and (best is None or high - low < best[2] - best[1]):
            best = (start, low, high)
    return best


def straddling_bytes(deframed, base, channel, first, last):
    """Bytes of a channel placed between two edges with 8 bits from bit 28 of their word.

    Each is given as (edge, word, ones), where ones counts the ones that open the next word in the
    stream. Old store contents sent in place of that word, with a zero among their first bits, then
    move the first zero after AIS. base holds the stream index of each channel's store bit 0."""
    found = []
    written = 0
    for edge, count, _, _ in deframed.placements[channel]:
        if first <= edge <= last and count == 8 and written % 32 == 28:
            word = written // 32
            ones = 0
            while model.stream_bit(OFFSETS[channel], base[channel] + 32 * (word + 1) + ones):
                ones += 1
            found.append((edge, word, ones))
        written += count
    return found


def reset_pulse(case, edge, length=100):
    """rst_n low from 1 ns after edge for length ns; returns the core release edge."""
    case.action(edge, ACT_RESET, length)
    rise = 5 + 10 * edge + 1 + length
    return model.edge_after(rise) + 1


def valid_modem_bytes(schedule, first_modem, read_start, drops=()):
    """Range of MODEM_BYTES read at read_start when bytes count from modem edge first_modem on."""
    request = model.spi_request_edge(read_start, False)

    def count(first, last, dropped):
        total = 0
        for number, desc in enumerate(schedule.frames):
            low = max(first, schedule.frame_start[number])
            high = min(last, schedule.frame_start[number] + desc.clocks - 1)
            total += max(high - low + 1, 0)
        return total - dropped

    lost_low = sum(max((high - low) // 4 - 3, 0) for low, high in drops)
    lost_high = sum((high - low) // 4 + 3 for low, high in drops)
    low = count(first_modem + 2, (request + model.ACCESS_EARLY - 16) // 4, lost_high)
    high = count(first_modem, (request + model.ACCESS_LATE - 6) // 4, lost_low)
    return low, high


def resets():
    case = Case("resets", "each reset alone and together, at minimum length, in mid-traffic and across crossings")
    rng = random.Random(2024)

    # rst_n in each cycle of an SPI write's and read's crossing; the first transfer follows 100 ns after
    edge = 200
    release = model.CORE_RELEASE
    for offset in range(-3, 7):
        start = edge
        request = model.spi_request_edge(start, True)
        case.write(start, LOOP, 0x00AA1F15)
        release = reset_pulse(case, request + offset)
        edge = case.read(request + offset + 20, LOOP, LOOP_RESET)
        edge = case.read(edge, ID, ID_VALUE)
    for offset in list(range(-3, 7)) + [None] * 8:
        start = edge
        request = model.spi_request_edge(start, False)
        if offset is None:
            # SPI clock cycles of the turnaround, while the acknowledge crosses back
            turn = 9 + rng.randrange(8)
            at = model.edge_after(model.spi_edge_time(start, turn) - 25)
        else:
            at = request + offset
        edge = case.cut(start, False, ID, 0, 48)
        release = reset_pulse(case, at)
        edge = case.read(max(edge, at + 20), ID, ID_VALUE)
        edge = case.read(edge, LOOP, LOOP_RESET)

    # Traffic
    mask = 0x00F0
    types = types_of(mask)
    loop = Loop(kp=17, ki=3, leak=40)
    setups = [Setup(case, mask, loop, 4, start=edge + 100, irq_enable=0xFFFF, release=release)]
    count = 28
    plan = stuff_plan(types, [50, -50] * 8, count, [500_000] * CHANNELS)
    frames = plain_frames(plan)
    first_modem_edge = modem_edge_after(setups[0].done + 200)
    schedule = traffic(case, mask, frames, first_modem_edge)
    frame_edge = [4 * start for start in schedule.frame_start]
    sof_pops = [4 * start + 8 for start in schedule.frame_start]
    deframer_resets = []
    events = []                      # (kind, edge, details)

    # CH_RESET of channel 5 alone, at minimum length, released in a gap
    gap_first, gap_last = gap_edges(schedule, 4)
    start = gap_first + rng.randrange(2000)
    case.write(start, CH_RESET, 1 << 5)
    edge = case.write(start + WRITE_SLOT, CH_RESET, 0)
    events.append(("channel", access(start, True), access(start + WRITE_SLOT, True)))
    edge = case.read(edge, CH_RESET, 0)

    # CH_RESET of a T1 channel, released so that its latest access comes one edge after the channel
    # places a byte that straddles two words. The byte is held in some timing scenarios and written
    # in others, so the channel resumes with one of two words. Bytes up to round 11 of frame 5 leave
    # frame 6 enough bits to refill before MODEM_RESET.
    nominal = schedule.deframe()
    by_place = {place: model.Schedule(OFFSETS, types, frames, first_modem_edge, Scenario(place=place)).deframe()
                for place in range(8, 16)}
    store_base = [schedule.frame_pointer[nominal.processed[0]][channel] for channel in range(CHANNELS)]
    last = frame_edge[5] + 4 * (18 + 16 * 12)
    straddled, straddling = max(((channel, byte) for channel in (4, 6, 7)
                                 for byte in straddling_bytes(nominal, store_base, channel, frame_edge[5], last)),
                                key=lambda pair: (pair[1][2], -pair[1][0]))
    release = straddling[0] + 1 - model.ACCESS_LATE - model.spi_request_edge(0, True)
    start = release - WRITE_SLOT
    if start < edge:
        raise ValueError("resets: the straddled release runs into the channel 5 reset")
    case.write(start, CH_RESET, 1 << straddled)
    edge = case.write(release, CH_RESET, 0)
    edge = case.read(edge, CH_RESET, 0)
    held_from, held_to = access(start, True), access(release, True)
    request = model.spi_request_edge(release, True)
    resumes = {by_place[place].written_by(straddled, request + delay) // 32 + 1 for place in by_place
               for delay in range(model.ACCESS_EARLY, model.ACCESS_LATE + 1)}
    if resumes != {straddling[1] + 1, straddling[1] + 2}:
        raise ValueError(f"resets: channel {straddled} resumes at words {sorted(resumes)}, not on either side of"
                         f" its byte at edge {straddling[0]}")

    # MODEM_RESET alone, at minimum length, ten bytes after a sof while the FIFO still holds it:
    # no data of that frame is placed, and every channel empties and refills
    gap_first = 4 * (schedule.frame_start[7] + 10) + 8
    start = gap_first - model.spi_request_edge(0, True) - model.ACCESS_NOMINAL
    bytes_before = start - READ_SLOT
    low, high = valid_modem_bytes(schedule, modem_edge_after(frame_edge[0]) - 1, bytes_before)
    case.read(bytes_before, MODEM_BYTES, low, high)
    case.write(start, CONTROL, 1)
    edge = case.write(start + WRITE_SLOT, CONTROL, 0)
    modem_reset = (access(start, True) - 2, access(start + WRITE_SLOT, True) + 30)
    deframer_resets.append(modem_reset)
    events.append(("modem", modem_reset[0], modem_reset[1]))
    low, high = valid_modem_bytes(schedule, modem_edge_after(frame_edge[0]) - 1, edge, [modem_reset])
    edge = case.read(edge, MODEM_BYTES, low, high)
    slip_check = frame_edge[12] - 20 * READ_SLOT - 2000
    for channel in range(CHANNELS):
        slip_check = case.read(slip_check, SLIP_COUNT + channel, 1)
    slip_check = case.read(slip_check, IRQ_STATUS, 0xFFFF, mask=0xFFFF)
    slip_check = case.read(slip_check, ALIGN_ERRORS, 0)
    slip_check = case.read(slip_check, JUST_ERRORS, 0)
    case.action(slip_check, ACT_IRQ, 0)
    slip_check = case.write(slip_check, IRQ_STATUS, 0xFFFF)
    case.action(slip_check, ACT_IRQ, 1)

    def quiet_reset(low, high):
        while True:
            at = rng.randrange(low, high)
            if not any(abs(at - pop) < 400 for pop in sof_pops):
                return at

    # rst_n alone in mid-traffic, at a random point of frame 12
    at = quiet_reset(frame_edge[12] + 200, frame_edge[13] - 6000)
    release = reset_pulse(case, at)
    deframer_resets.append((at, 4 * (modem_edge_after(at + 11) + 4) + 12))
    events.append(("rst_n", at, release))
    edge = case.read(at + 20, ID, ID_VALUE)
    edge = case.read(edge, START_FILL, 128)
    setups.append(Setup(case, mask, loop, 4, start=edge, irq_enable=0xFFFF, release=release))
    low, high = valid_modem_bytes(schedule, modem_edge_after(at + 11), setups[-1].done)
    edge = case.read(setups[-1].done, MODEM_BYTES, low, high)
    # Every word is back at nominal before any channel tracks again
    for channel in range(CHANNELS):
        edge = case.read(edge, FREQ + channel, model.nominal_word(types[channel]))
    if edge > frame_edge[14]:
        raise ValueError("resets: nominal word reads run into the traffic after rst_n")
    alone = (at, release, setups[-1])

    # rst_n at four successive core cycles of the modem crossing
    base = quiet_reset(frame_edge[17] + 200, frame_edge[17] + 2000)
    for step in range(4):
        at = base + 1001 * step
        release = reset_pulse(case, at)
        deframer_resets.append((at, 4 * (modem_edge_after(at + 11) + 4) + 12))
        edge = case.read(at + 20, ID, ID_VALUE)
    events.append(("rst_n", base, release))
    setups.append(Setup(case, mask, loop, 4, start=edge, irq_enable=0xFFFF, release=release))

    # All together: MODEM_RESET and CH_RESET set, then rst_n
    start = frame_edge[22] + rng.randrange(2000)
    case.write(start, CONTROL, 1)
    edge = case.write(start + WRITE_SLOT, CH_RESET, 0xFFFF)
    at = quiet_reset(edge + 10, edge + 300)
    deframer_resets.append((access(start, True) - 2, at))
    release = reset_pulse(case, at)
    deframer_resets.append((at, 4 * (modem_edge_after(at + 11) + 4) + 12))
    events.append(("rst_n", access(start, True), release))
    edge = case.read(at + 20, CONTROL, 0)
    edge = case.read(edge, CH_RESET, 0)
    setups.append(Setup(case, mask, loop, 4, start=edge, irq_enable=0xFFFF, release=release))

    traffic_end = 4 * schedule.last_modem_edge
    edge = traffic_end - 20 * READ_SLOT
    for channel in range(CHANNELS):
        edge = case.read(edge, SLIP_COUNT + channel, 0)
    edge = case.read(edge, STATUS, 0xFFFF0001, mask=0xFFFF0001)
    case.end_edge = max(edge, case.traffic_end) + 100

    # Words after the recovery from rst_n alone, against the model from the new release
    at, release, setup = alone
    jobs = []
    deframed = {}
    for scenario in SCENARIOS:
        if scenario.place not in deframed:
            deframed[scenario.place] = model.Schedule(OFFSETS, types, frames, first_modem_edge, scenario).deframe(
                resets=deframer_resets, end=case.end_edge)
        result = deframed[scenario.place]
        changes = [(0, False)] + [change for change in result.frame_changes if change[0] > at]
        for channel in range(CHANNELS):
            placements = [placement[:3] for placement in result.placements[channel] if placement[0] > at]
            jobs.append((channel, scenario, setup.config[channel][0][2], setup.config[channel][1:], placements,
                         base, changes, release))
    timelines = [[] for _ in range(CHANNELS)]
    for job, result in zip(jobs, sweep(jobs)):
        timelines[job[0]].append(timeline(result[0]))
    edge = frame_edge[16]
    for channel in range(CHANNELS):
        best = None
        for start in range(edge, edge + 300, 7):
            low, high = word_range(timelines[channel], *read_window(start))
            if best is None or high - low < best[2] - best[1]:
                best = (start, low, high)
        start, low, high = best
        if low == model.nominal_word(types[channel]) and high == low:
            raise ValueError(f"resets: channel {channel} does not track again before the next reset")
        edge = case.read(start, FREQ + channel, low, high)
    if edge > base - 20:
        raise ValueError("resets: word reads after recovery run into the next reset")

    # Expected resumption points
    deframed = schedule.deframe(resets=deframer_resets, end=case.end_edge)
    processed = deframed.processed
    # Segment 1: start to the first rst_n in traffic, with the channel reset and the modem reset
    first_reset = events[2][1]
    channel_first, channel_last = events[0][1], events[0][2]
    config = []
    for number, setup_events in enumerate(setups[0].config):
        extra = [(channel_first, "active", False), (channel_last, "active", True)] if number == 5 else []
        if number == straddled:
            extra = [(held_from, "active", False), (held_to, "active", True)]
        config.append(setup_events + extra)
    held = Setup.__new__(Setup)
    held.config = config
    held.release = setups[0].release
    models = nominal_models(held, deframed, first_reset - 10)
    first = processed[0]
    after_modem = min(frame for frame in processed if frame_edge[frame] > modem_reset[1])
    for channel in range(CHANNELS):
        sent = models[channel]
        index = schedule.frame_pointer[first][channel] + 32
        close = output_edge(sent, 32) + 8000
        case.window(channel, 0, close, index, index, WIN_AIS | WIN_MUST)
        if channel == 5:
            gap_first4, _ = gap_edges(schedule, 4)
            written = deframed.written_by(channel, gap_first4)
            resume = 32 * (written // 32 + 1)
            index = schedule.frame_pointer[first][channel] + resume
            case.window(channel, channel_first - 10, output_edge(sent, resume) + 8000, index, index,
                        WIN_AIS | WIN_MUST)
        if channel == straddled:
            close = output_edge(sent, 32 * max(resumes)) + 8000
            if close >= modem_reset[0]:
                raise ValueError(f"resets: channel {channel} resumes too late after its straddled release")
            index = store_base[channel]
            case.window(channel, held_from - 10, close, index + 32 * min(resumes), index + 32 * max(resumes),
                        WIN_AIS | WIN_MUST)
        empties = [edge_ for edge_, kind in sent.slips if kind == "empty"]
        if len(sent.slips) != 1 or not empties:
            raise ValueError(f"resets: channel {channel} should slip once at empty after MODEM_RESET: {sent.slips}")
        written = deframed.written_by(channel, gap_first)
        resume = 32 * (written // 32 + 1)
        index = schedule.frame_pointer[after_modem][channel] + resume - written
        case.window(channel, modem_reset[0], output_edge(sent, resume) + 8000, index, index, WIN_AIS | WIN_MUST)
    # Segments after each rst_n: stream bit 32 of the first frame used after it
    later = [event[1] for event in events[3:]] + [case.end_edge - 10]
    for number, (_, at, release_edge) in enumerate(events[2:]):
        resumed = min(frame for frame in processed if frame_edge[frame] > at)
        close = later[number] - 20
        if close < frame_edge[resumed] + 17 * FRAME_EDGES // 10 + 6000:
            raise ValueError(f"resets: too little time to resynchronize after the reset at {at}")
        for channel in range(CHANNELS):
            index = schedule.frame_pointer[resumed][channel] + 32
            case.window(channel, at - 10, close, index, index, WIN_AIS | WIN_MUST)
    for channel in range(CHANNELS):
        case.min_bits[channel] = 100
    case.note(f"random points from seed 2024; CH_TYPE 0x{mask:04x}, START_FILL 4; rst_n pulses of 100 ns")
    case.note(f"CH_RESET of channel {straddled} released one edge after its byte from bit 28 of word"
              f" {straddling[1]} (edge {straddling[0]}), to resume at word {min(resumes)} or {max(resumes)}")
    return case


def slip_job(job):
    channel, scenario, loop, config, placements, end, frame_changes = job
    run = model.ChannelRun(channel, False, loop, scenario, model.CORE_RELEASE, placements, config, end, frame_changes)
    result = run.run()
    return result.slips, result.reads


def slips():
    case = Case("slips", "empty slips with frames withheld, full slips with frames sent faster than read")
    mask = 0x000F
    types = types_of(mask)
    loop = Loop(kp=17, ki=12, leak=40)
    setup = Setup(case, mask, loop, 4, irq_enable=0xFFFF)
    slow, before, stop, fast, fast_clocks = 10, 4, 6000, 110, 560
    plan = stuff_plan(types, [50, -50] * 8, slow + fast, [500_000] * CHANNELS)
    frames = plain_frames(plan)
    frames[before - 1].stop = stop
    for desc in frames[slow:]:
        desc.clocks = fast_clocks
    first_modem_edge = modem_edge_after(setup.done + 200)
    schedule = traffic(case, mask, frames, first_modem_edge)
    frame_edge = [4 * start for start in schedule.frame_start]
    stopped = frame_edge[before - 1] + 4 * model.FRAME_CLOCKS
    restart = frame_edge[before]

    # Empty slips: every channel drains while the modem clock is stopped
    edge = frame_edge[before + 4]
    for channel in range(CHANNELS):
        edge = case.read(edge, SLIP_COUNT + channel, 1)
    edge = case.read(edge, IRQ_STATUS, 0xFFFF, mask=0xFFFF)
    case.action(edge, ACT_IRQ, 0)
    edge = case.write(edge, IRQ_STATUS, 0xFFFF)
    case.action(edge, ACT_IRQ, 1)

    # Full slips: loop gain off, frames every 22.4 us, so the store fills at about five times its read rate
    open_loop = Loop(kp=0, ki=31, leak=0)
    start = quiet_reads([], edge)
    case.write(start, LOOP, loop_word(open_loop))
    opened = access(start, True)
    config = [events + [(opened, "loop", Loop(0, 31, 0, setup.loop.start_fill))] for events in setup.config]
    traffic_end = 4 * schedule.last_modem_edge
    end = traffic_end + 20 * READ_SLOT

    jobs = []
    deframed = {}
    for scenario in SCENARIOS:
        if scenario.place not in deframed:
            deframed[scenario.place] = model.Schedule(OFFSETS, types, frames, first_modem_edge,
                                                      scenario).deframe(end=end)
        result = deframed[scenario.place]
        for channel in range(CHANNELS):
            placements = [placement[:3] for placement in result.placements[channel]]
            jobs.append((channel, scenario, config[channel][0][2], config[channel][1:], placements, end,
                         result.frame_changes))
    with multiprocessing.Pool() as pool:
        results = pool.map(slip_job, jobs, chunksize=4)
    late = {channel: set() for channel in range(CHANNELS)}
    early = {channel: set() for channel in range(CHANNELS)}
    slipped = {channel: [] for channel in range(CHANNELS)}
    resume = {channel: [] for channel in range(CHANNELS)}
    for job, (slip_list, reads) in zip(jobs, results):
        channel = job[0]
        early[channel].add(tuple(kind for when, kind in slip_list if when < opened))
        fulls = [when for when, kind in slip_list if when > opened]
        late[channel].add(tuple(kind for when, kind in slip_list if when > opened))
        if len(fulls) == 1:
            slipped[channel].append(fulls[0])
            resume[channel].append(min((when, word) for when, word in reads if when > fulls[0]))
    for channel in range(CHANNELS):
        if early[channel] != {("empty",)} or late[channel] != {("full",)}:
            raise ValueError(f"slips: channel {channel} slips {early[channel]} then {late[channel]}")
    edge = traffic_end - 18 * READ_SLOT
    for channel in range(CHANNELS):
        edge = case.read(edge, SLIP_COUNT + channel, 1)
    edge = case.read(edge, IRQ_STATUS, 0xFFFF, mask=0xFFFF)
    case.end_edge = max(edge, case.traffic_end) + 100

    # Resynchronization windows
    nominal = model.Schedule(OFFSETS, types, frames, first_modem_edge, NOMINAL).deframe(end=case.end_edge)
    first = nominal.processed[0]
    resumed = min(frame for frame in nominal.processed if frame >= before)
    holding = Setup.__new__(Setup)
    holding.config = config
    holding.release = setup.release
    models = nominal_models(holding, nominal, case.end_edge)
    for channel in range(CHANNELS):
        sent = models[channel]
        index = schedule.frame_pointer[first][channel] + 32
        case.window(channel, 0, output_edge(sent, 32) + 8000, index, index, WIN_AIS | WIN_MUST)
        written = nominal.written_by(channel, stopped)
        store = 32 * (written // 32 + 1)
        index = schedule.frame_pointer[resumed][channel] + store - written
        case.window(channel, stopped, output_edge(sent, store) + 8000, index, index, WIN_AIS | WIN_MUST)
        words = [word for _, word in resume[channel]]
        low = schedule.frame_pointer[resumed][channel] + 32 * min(words) - written
        high = schedule.frame_pointer[resumed][channel] + 32 * max(words) - written
        last = max(when for when, _ in resume[channel]) + 40 * 130 + 8000
        case.window(channel, min(slipped[channel]) - 100, last, low, high, WIN_MUST)
        case.min_bits[channel] = 100
    case.note(f"{slow} frames of 125 us (modem_clk stopped {stop} periods after frame {before - 1}), "
              f"then {fast} of {fast_clocks} modem clocks; CH_TYPE 0x{mask:04x}, START_FILL 4")
    return case


def modem():
    case = Case("modem", "default configuration from rst_n: first bytes after rst_n and MODEM_RESET, entry into "
                "frame, DPLL start, FIFO overrun")
    mask = 0
    types = types_of(mask)
    good = model.ALIGN_WORD
    bad = [(0xF7, 0x28), (0xF6, 0x29), (0x09, 0xD7), (0xF6, 0x00)]
    short, burst = 40, 200

    def frame(align, clocks=1000, stop=0, burst_periods=0, burst_first=None):
        return FrameDesc(just=[0] * CHANNELS, flips=[0] * CHANNELS, align=align,
                         length=min(clocks, model.CONTAINER), clocks=clocks, stop=stop, burst=burst_periods,
                         burst_first=burst_first)

    # Frames 0 and 7 begin on the first modem edge after rst_n and MODEM_RESET, so their sof is
    # dropped. Between them one good word is followed by bad ones, good-bad-good, and a good word
    # just before MODEM_RESET; only frame 11 makes the second good word in a row.
    frames = [frame(good, short, stop=140), frame(good), frame(bad[0]), frame(bad[1]), frame(good), frame(bad[2]),
              frame(good), frame(good, short, stop=160), frame(good), frame(bad[3]), frame(good)]
    frames += [frame(good, model.FRAME_CLOCKS) for _ in range(4)]
    frames += [frame(good, model.FRAME_CLOCKS - 150, stop=150),
               frame(good, model.FRAME_CLOCKS - 150, stop=150, burst_periods=burst)]
    # A short burst ends 3 periods before frame 18, whose sof and alignment bytes then wait in the
    # FIFO and leave it 3 cycles apart rather than 4
    late_burst = model.FRAME_CLOCKS - model.SHORT_BURST - 3
    frames += [frame(good, model.FRAME_CLOCKS, burst_periods=model.SHORT_BURST, burst_first=late_burst),
               frame(good, model.FRAME_CLOCKS)]
    first_modem_edge = 20

    # rst_n rises at 1,002 ns, 20 ns before modem edge 25: edges 20 to 25 are dropped and 26 is
    # free. The byte sampled at the last edge before the clock stops waits in the pad register for
    # the next edge, so each count taken in a stop leaves it out.
    after_reset = (model.RESET_RELEASE - 22) // 40 + 1
    offered = first_modem_edge + short - after_reset
    edge = case.read(260, MODEM_BYTES, offered - 3, offered - 2)
    edge = case.write(edge, START_FILL, 4)
    start_fill_edge = access(edge - WRITE_SLOT, True)

    # MODEM_RESET with modem_clk stopped after frame 6; the clock restarts on the first period
    # whose edge comes 10 ns or more after the latest end of the reset
    end_6 = first_modem_edge + short + frames[0].stop + 6 * 1000
    bytes_6 = 4 * end_6 + 20
    reset_on = bytes_6 + READ_SLOT
    reset_off = reset_on + WRITE_SLOT
    latest_end = model.spi_request_edge(reset_off, True) + model.ACCESS_LATE
    restart = -(-(10 * latest_end + 5 + 10 - 22) // 40)
    frames[6].stop = restart - end_6
    schedule = traffic(case, mask, frames, first_modem_edge)
    if schedule.frame_start[7] != restart:
        raise ValueError("modem: frame 7 does not restart the clock after MODEM_RESET")
    for place in range(8, 16):
        paced = model.Schedule(OFFSETS, types, frames, first_modem_edge, model.Scenario(place=place))
        sof, align = [pop.edge for pop in paced.pops() if pop.frame == 18 and pop.index < 2]
        if align - sof != model.POP_SPACING:
            raise ValueError(f"modem: frame 18's alignment byte leaves the FIFO {align - sof} cycles after its sof")
    frame_edge = [4 * start for start in schedule.frame_start]
    resets = [(0, 4 * (first_modem_edge + short) + 20),
              (access(reset_on, True) - 2, 4 * (restart + short) + 20)]
    deframed = schedule.deframe(resets=resets)
    if deframed.processed[0] != 11:
        raise ValueError(f"modem: frame {deframed.processed[0]} is processed first, not frame 11")
    # Frame 0's held byte enters with frame 1, and MODEM_RESET clears frame 6's
    case.read(bytes_6, MODEM_BYTES, 6000, flags=FLAG_DELTA)
    case.write(reset_on, CONTROL, 1)
    case.write(reset_off, CONTROL, 0)
    case.read(frame_edge[7] + 4 * short + 20, MODEM_BYTES, short - 3, short - 2, flags=FLAG_DELTA)

    # Out of frame until frame 11: nothing is written and no channel runs
    events = deframed.align_events
    for frame_number in (1, 2, 3, 4, 5, 6, 8, 9, 10):
        edge = frame_edge[frame_number] + 400
        in_frame = deframed.in_frame(access(edge, False))
        if in_frame:
            raise ValueError(f"modem: in frame during frame {frame_number}")
        edge = case.read(edge, STATUS, 0, mask=0xFFFF0001)
        for channel in ((3 * frame_number) % CHANNELS, (3 * frame_number + 8) % CHANNELS):
            edge = case.read(edge, FILL + channel, 0, mask=0x3FFFF)
    edge = quiet_reads(events, edge)
    counted = sum(1 for event in events if event <= access(edge, False))
    if counted != 4:
        raise ValueError(f"modem: {counted} bad alignment words before frame 11, expected 4")
    edge = case.read(edge, ALIGN_ERRORS, counted)
    edge = case.read(edge, IRQ_STATUS, 0, mask=1 << 16)
    edge = frame_edge[11] + 400
    if not deframed.in_frame(access(edge, False)):
        raise ValueError("modem: not in frame after frame 11")
    edge = case.read(edge, STATUS, 1, mask=1)

    # Words once the channels track, from the reset state of every DPLL
    loops = [(0, "loop", Loop()), (start_fill_edge, "loop", Loop(start_fill=model.clamp_start_fill(4)))]
    config = [loops for _ in range(CHANNELS)]
    bytes_15 = 4 * (schedule.frame_start[15] + frames[15].clocks) + 20
    sweep_end = bytes_15
    jobs = []
    by_place = {}
    for scenario in SCENARIOS:
        if scenario.place not in by_place:
            by_place[scenario.place] = model.Schedule(OFFSETS, types, frames, first_modem_edge,
                                                      scenario).deframe(resets=resets)
        result = by_place[scenario.place]
        for channel in range(CHANNELS):
            placements = [placement[:3] for placement in result.placements[channel]]
            jobs.append((channel, scenario, config[channel][0][2], config[channel][1:], placements, sweep_end,
                         result.frame_changes))
    timelines = [[] for _ in range(CHANNELS)]
    tracking_from = 0
    for job, result in zip(jobs, sweep(jobs)):
        if result[1]:
            raise ValueError(f"modem: channel {job[0]} slips in scenario {job[1]}: {result[1][:2]}")
        timelines[job[0]].append(timeline(result[0]))
        tracking_from = max(tracking_from, result[0][1][0] if len(result[0]) > 1 else sweep_end)
    edge = max(edge, tracking_from + 100)
    widths = []
    for channel in list(range(CHANNELS)) * 2:
        best = None
        for start in range(edge, edge + 400, 7):
            low, high = word_range(timelines[channel], *read_window(start))
            if best is None or high - low < best[2] - best[1]:
                best = (start, low, high)
        start, low, high = best
        if low <= model.nominal_word(False) <= high and low == high:
            raise ValueError(f"modem: channel {channel} is not tracking at edge {start}")
        edge = case.read(start, FREQ + channel, low, high)
        widths.append(high - low)
    if edge > bytes_15:
        raise ValueError("modem: word reads run into frame 15's gap")
    bytes_counted = sum(desc.clocks for desc in frames[8:16])
    case.read(bytes_15, MODEM_BYTES, bytes_counted, flags=FLAG_DELTA)

    # Burst at 50 MHz in frame 16's filler. The FIFO holds 16 bytes and at most one pop every third
    # core cycle frees a place, so the 4B core cycles of a burst of B periods accept at most
    # 16 + 4B/3 bytes. The core pops every third cycle while bytes wait, and the two pointer
    # synchronizers hold back a few of those pops, so no more than 8 fewer are accepted.
    pops = 4 * burst / 3
    bytes_16 = 4 * (schedule.frame_start[16] + frames[16].clocks) + 20
    slow = frames[16].clocks - burst
    case.read(bytes_16, MODEM_BYTES, slow + 16 + int(pops) - 8, slow + 16 + math.ceil(pops), flags=FLAG_DELTA)

    traffic_end = 4 * schedule.last_modem_edge
    edge = traffic_end - 8 * READ_SLOT
    edge = case.read(edge, STATUS, 0xFFFF0001, mask=0xFFFF0001)
    edge = case.read(edge, IRQ_STATUS, 0, mask=0x1FFFF)
    edge = case.read(edge, ALIGN_ERRORS, 0)
    edge = case.read(edge, JUST_ERRORS, 0)
    case.end_edge = max(edge, case.traffic_end) + 100
    deframed = schedule.deframe(resets=resets, end=case.end_edge)
    held = Setup.__new__(Setup)
    held.config = config
    held.release = model.CORE_RELEASE
    results = nominal_runs(held, deframed, case.end_edge)
    for channel, result in enumerate(results):
        if result[1]:
            raise ValueError(f"modem: channel {channel} slips in the model: {result[1][:3]}")
    first_bit_windows(case, schedule, deframed, results)
    widths.sort()
    case.note(f"alignment words " + " ".join(f"{desc.align[0]:02x}{desc.align[1]:02x}" for desc in frames[:11])
              + f", then good; frames 0 and 7 of {short} bytes from the first edge after rst_n and MODEM_RESET")
    case.note(f"all E1, LOOP at reset, START_FILL 4; {len(widths)} FREQ reads, median width "
              f"{widths[len(widths) // 2]}, widest {widths[-1]}; bursts at 50 MHz of {burst} periods in frame 16 "
              f"and of {model.SHORT_BURST} just before frame 18")
    return case


def held_words(timelines, first, last, word, what):
    """Fails unless every scenario holds the word from first to last."""
    low, high = word_range(timelines, first, last)
    if low != word or high != word:
        raise ValueError(f"clamp: {what} expects {word} from edge {first} to {last}, the model gives {low}..{high}")


def clamp():
    case = Case("clamp", "frequency words held at WMAX and WMIN: clock rates at the pins, channel reset and disable "
                "at WMIN")
    mask = 0xF000
    types = types_of(mask)
    wmin, wmax = model.word_limits()
    loop = Loop(kp=17, ki=12, leak=40)
    bang = Loop(kp=31, ki=12, leak=40)
    setup = Setup(case, mask, loop, 4)
    count, clocks = 21, 700
    frames = [FrameDesc(just=[0] * CHANNELS, flips=[0] * CHANNELS, clocks=clocks) for _ in range(count)]
    first_modem_edge = modem_edge_after(setup.done + 200)
    schedule = traffic(case, mask, frames, first_modem_edge)
    frame_edge = [4 * start for start in schedule.frame_start]
    config = [list(events) for events in setup.config]
    rates = []
    reads = []

    def configure(edge, loop_value=None, start_fill=None, channels=0, active=False):
        for channel in range(CHANNELS):
            if loop_value is not None:
                config[channel].append((edge, "loop", Loop(loop_value.kp, loop_value.ki, loop_value.leak,
                                                           start_fill)))
            if channels >> channel & 1:
                config[channel].append((edge, "active", active))

    def rate(edge, channels, word, bits):
        rates.append((edge, list(channels), word, bits))

    def freq(edge, channels, word, extra=0):
        for channel in channels:
            reads.append((edge, channel, word, extra))
            edge += READ_SLOT if not extra else busy_edges(48 + extra, 50) + 20
        return edge

    # Frames every 28 us carry E1 at 9.1 Mbit/s and T1 at 6.9 Mbit/s, above the upper clamp
    edge = frame_edge[7]
    rate(edge, range(CHANNELS), wmax, 64)
    edge = freq(edge, range(0, CHANNELS, 2), wmax)

    # Largest proportional gain: every fill error beyond one bit overflows the shift
    start = edge
    edge = case.write(start, LOOP, loop_word(bang), extra=16)
    configure(access(start, True), bang, model.clamp_start_fill(4))
    edge = freq(edge, [3], wmax, extra=16)
    edge = freq(edge, [12], wmax)

    # START_FILL raised while tracking steps the phase error far below zero
    start = edge
    edge = case.write(start, START_FILL, 253)
    stepped = access(start, True)
    configure(stepped, bang, model.clamp_start_fill(253))
    rate(stepped + 200 + 18 * 128, range(CHANNELS), wmin, 16)
    edge = freq(stepped + 200, range(1, CHANNELS, 2), wmin)

    # Reset or disable twelve channels at WMIN, keep four held there
    reset_mask, disable_mask = 0x303F, 0x0CC0
    held = [8, 9, 14, 15]
    start = max(edge, stepped + 200 + 18 * 128 + 10)
    edge = case.write(start, CH_RESET, reset_mask)
    reset_at = access(start, True)
    configure(reset_at, channels=reset_mask)
    start = edge
    edge = case.write(start, CH_ENABLE, 0xFFFF & ~disable_mask)
    disable_at = access(start, True)
    configure(disable_at, channels=disable_mask)
    stopped = [channel for channel in range(CHANNELS) if (reset_mask | disable_mask) >> channel & 1]
    checked = disable_at + 200 + 18 * 65
    rate(checked, [channel for channel in stopped if not types[channel]], None, 16)
    rate(checked + 1, [channel for channel in stopped if types[channel]], None, 16)
    rate(checked + 2, held, wmin, 16)
    edge = freq(disable_at + 300, range(CHANNELS), None)

    # Start fill back, moderate gain, then both releases in frame gaps
    start = edge
    edge = case.write(start, START_FILL, 4)
    configure(access(start, True), bang, model.clamp_start_fill(4))
    start = edge
    edge = case.write(start, LOOP, loop_word(loop))
    configure(access(start, True), loop, model.clamp_start_fill(4))
    releases = []
    for register, value, channels in ((CH_ENABLE, 0xFFFF, disable_mask), (CH_RESET, 0, reset_mask)):
        frame = next(number for number in range(count - 1) if gap_edges(schedule, number)[0] > access(edge, True))
        gap_first, gap_last = gap_edges(schedule, frame)
        start = gap_first + 20 - (model.spi_request_edge(0, True) + model.ACCESS_NOMINAL)
        if access(start, True) + model.ACCESS_LATE > gap_last - 20:
            raise ValueError("clamp: a release does not fit its frame gap")
        edge = case.write(start, register, value)
        configure(access(start, True), channels=channels, active=True)
        releases.append((access(start, True), channels))

    # Every channel tracks again and runs at WMAX to the end
    traffic_end = 4 * schedule.last_modem_edge
    rate(traffic_end - 8 * READ_SLOT, range(CHANNELS), wmax, 32)
    edge = case.read(traffic_end - 8 * READ_SLOT + 10, IRQ_STATUS, 0, mask=0xFFFF)
    edge = case.read(edge, STATUS, 0xFFFF0001, mask=0xFFFF0001)
    edge = case.read(edge, JUST_ERRORS, 0)
    edge = case.read(edge, ALIGN_ERRORS, 0)
    case.end_edge = max(edge, case.traffic_end) + 100

    # Words of every scenario
    jobs = channel_jobs(range(CHANNELS), SCENARIOS, config, frames, first_modem_edge, mask, case.end_edge)
    timelines = [[] for _ in range(CHANNELS)]
    for job, result in zip(jobs, sweep(jobs)):
        if result[1]:
            raise ValueError(f"clamp: channel {job[0]} slips in scenario {job[1]}: {result[1][:2]}")
        timelines[job[0]].append(timeline(result[0]))
    for edge, channels, word, bits in rates:
        if not channels:
            continue
        for channel in channels:
            expected = model.nominal_word(types[channel]) if word is None else word
            period = -(-(1 << model.ACC_WIDTH) // expected)
            held_words(timelines[channel], edge - (bits + 2) * period, edge, expected,
                       f"the clock of channel {channel} at edge {edge}")
        if word is None:
            low, high = (64, 65) if types[channels[0]] else (48, 49)
        else:
            low = high = (1 << model.ACC_WIDTH) // word
        case.action(edge, ACT_RATE, high << 24 | low << 16 | sum(1 << channel for channel in channels), bits)
    for edge, channel, word, extra in reads:
        expected = model.nominal_word(types[channel]) if word is None else word
        if word is None and channel in held:
            expected = wmin
        held_words(timelines[channel], *read_window(edge), expected, f"the FREQ read of channel {channel}")
        case.read(edge, FREQ + channel, expected, extra=extra)

    # Resynchronization after the first refill and after each release
    deframed = schedule.deframe(end=case.end_edge)
    held_setup = Setup.__new__(Setup)
    held_setup.config = config
    held_setup.release = setup.release
    models = nominal_models(held_setup, deframed, case.end_edge)
    first = deframed.processed[0]
    for channel in range(CHANNELS):
        sent = models[channel]
        index = schedule.frame_pointer[first][channel] + 32
        case.window(channel, 0, output_edge(sent, 32) + 6000, index, index, WIN_AIS | WIN_MUST)
        for released, channels in releases:
            if channels >> channel & 1:
                stopped_at = reset_at if reset_mask >> channel & 1 else disable_at
                written = deframed.written_by(channel, released)
                resume = 32 * (written // 32 + 1)
                index = schedule.frame_pointer[first][channel] + resume
                close = output_edge(sent, resume) + 4000
                if close > traffic_end - 8 * READ_SLOT:
                    raise ValueError(f"clamp: channel {channel} resumes too late ({close})")
                case.window(channel, stopped_at - 20, close, index, index, WIN_AIS | WIN_MUST)
        case.min_bits[channel] = 200
    case.note(f"{count} frames of {clocks} modem clocks, CH_TYPE 0x{mask:04x}, START_FILL 4, then 253 while tracking;"
              f" LOOP 0x{loop_word(loop):08x}, then 0x{loop_word(bang):08x}")
    case.note(f"CH_RESET 0x{reset_mask:04x} and CH_ENABLE 0x{0xFFFF & ~disable_mask:04x} at WMIN, channels "
              + " ".join(str(channel) for channel in held) + " held at WMIN")
    return case


def bank_meetings(deframed, reads):
    """Bytes of each bank whose second write reaches the pins at their edge 6, behind two reads.

    The pins take a read at its edge and the odd channel one edge later when both channels read
    together; writes of a bank go out in order in the edges left free, from edge 3 of their byte.
    Returns the meetings per bank and the latest last write seen, both counted from edge 0."""
    meetings = [[] for _ in range(CHANNELS // 2)]
    latest = 0
    for bank in range(CHANNELS // 2):
        even, odd = 2 * bank, 2 * bank + 1
        even_reads = set(reads[even])
        read_edges = even_reads | {edge + 1 if edge in even_reads else edge for edge in reads[odd]}
        writes = []
        for channel in (even, odd):
            written = 0
            for edge, count, _, _ in deframed.placements[channel]:
                offset = written % 32
                written += count
                if count:
                    writes.append((edge, channel, 2 if offset + count > 32 else 1))
        busy = set()
        for edge, channel, needed in sorted(writes):
            slots = []
            at = edge + 1
            while len(slots) < needed:
                if at not in read_edges and at not in busy:
                    slots.append(at)
                    busy.add(at)
                at += 1
            last = slots[-1] - (edge - 2)
            latest = max(latest, last)
            behind = sum(1 for at in range(edge + 1, slots[-1]) if at in read_edges)
            if needed == 2 and last == 6 and behind == 2:
                meetings[bank].append((edge - 2, channel))
    return meetings, latest


def meeting_job(job):
    channel, scenario, loop, config, placements, end, frame_changes = job
    run = model.ChannelRun(channel, False, loop, scenario, model.CORE_RELEASE, placements, config, end, frame_changes)
    result = run.run()
    return result.words, result.slips, [edge for edge, _ in result.reads]


def meeting():
    case = Case("meeting", "straddling bytes behind both channels' reads at one bank, over every timing scenario")
    mask = 0
    types = types_of(mask)

    # KP 0 and KI 31 move a word by about one count per bit of fill error, which keeps every word
    # within 0.1% of nominal, so the two channels of a bank, in step since rst_n, read together.
    loop = Loop(kp=0, ki=31, leak=0)
    setup = Setup(case, mask, loop, 1)

    # Frames of 550 modem clocks put almost every read inside a container. Random stuff codes move
    # each channel's bit offset off a multiple of 8, so a quarter of its bytes straddle two words.
    count, clocks = 28, 550
    rng = random.Random(1)
    frames = []
    for number in range(count):
        codes = [model.JUST_NONE] * CHANNELS
        if number:
            for channel in range(CHANNELS):
                draw = rng.random()
                codes[channel] = (model.JUST_NEGATIVE if draw < 0.3 else
                                  model.JUST_POSITIVE if draw < 0.6 else model.JUST_NONE)
        frames.append(FrameDesc(just=codes, flips=[0] * CHANNELS, clocks=clocks))
    first_modem_edge = modem_edge_after(setup.done + 200)
    schedule = traffic(case, mask, frames, first_modem_edge)
    traffic_end = 4 * schedule.last_modem_edge
    end = traffic_end + 4 * READ_SLOT

    jobs = []
    deframed = {}
    for scenario in SCENARIOS:
        if scenario.place not in deframed:
            deframed[scenario.place] = model.Schedule(OFFSETS, types, frames, first_modem_edge,
                                                      scenario).deframe(end=end)
        result = deframed[scenario.place]
        for channel in range(CHANNELS):
            placements = [placement[:3] for placement in result.placements[channel]]
            jobs.append((channel, scenario, setup.config[channel][0][2], setup.config[channel][1:], placements, end,
                         result.frame_changes))
    with multiprocessing.Pool() as pool:
        results = pool.map(meeting_job, jobs, chunksize=4)
    timelines = [[] for _ in range(CHANNELS)]
    reads = {}
    for job, (words, slips, read_edges) in zip(jobs, results):
        if slips:
            raise ValueError(f"meeting: channel {job[0]} slips in scenario {job[1]}: {slips[:2]}")
        timelines[job[0]].append(timeline(words))
        scenario = job[1]
        reads.setdefault((scenario.place, scenario.sample, scenario.broadcast), [None] * CHANNELS)[job[0]] = read_edges
    # Count the meetings in every scenario
    fewest = None
    banks = [0] * (CHANNELS // 2)
    for scenario, scenario_reads in reads.items():
        meetings, latest = bank_meetings(deframed[scenario[0]], scenario_reads)
        if latest > 7:
            raise ValueError(f"meeting: a byte ends at its edge {latest} in scenario {scenario}")
        total = sum(len(bank) for bank in meetings)
        fewest = total if fewest is None else min(fewest, total)
        for bank, found in enumerate(meetings):
            banks[bank] += bool(found)
        if scenario == (NOMINAL.place, NOMINAL.sample, NOMINAL.broadcast):
            nominal = meetings
    if fewest < 3:
        raise ValueError(f"meeting: a scenario has only {fewest} straddling bytes behind two reads")

    # Words during the traffic, one read per channel
    edge = 4 * schedule.frame_start[4]
    for channel in range(CHANNELS):
        best = None
        for start in range(edge, edge + 400, 7):
            low, high = word_range(timelines[channel], *read_window(start))
            if best is None or high - low < best[2] - best[1]:
                best = (start, low, high)
        start, low, high = best
        edge = case.read(start, FREQ + channel, low, high) + 1500
    if edge > traffic_end:
        raise ValueError("meeting: the word reads run past the traffic")
    edge = case.read(traffic_end - 2 * READ_SLOT, IRQ_STATUS, 0, mask=0xFFFF)
    edge = case.read(edge, STATUS, 0xFFFF0001, mask=0xFFFF0001)
    edge = case.read(edge, JUST_ERRORS, 0)
    case.end_edge = max(edge, case.traffic_end) + 100
    final = schedule.deframe(end=case.end_edge)
    results = nominal_runs(setup, final, case.end_edge)
    first_bit_windows(case, schedule, final, results)
    case.note(f"{count} frames of {clocks} modem clocks, all E1, START_FILL 1, LOOP 0x{loop_word(loop):08x},"
              f" random stuff codes (seed 1)")
    case.note(f"at least {fewest} such bytes in each of {len(SCENARIOS)} scenarios; nominal scenario: "
              + ", ".join(f"bank {bank} at edge {found[0][0]}" for bank, found in enumerate(nominal) if found))
    case.note("scenarios with one at banks 0 to 7: " + " ".join(str(value) for value in banks))
    return case


def rehearsal():
    case = Case("rehearsal", "SCRATCH in CONTROL and ID of the ECO rehearsal build, and their values in the product")

    def both(start, address, value, product):
        if value == product:
            return case.read(start, address, value)
        case.read(start, address, product, flags=FLAG_PRODUCT)
        return case.read(start, address, value, flags=FLAG_ECO)

    def control(start, value):
        return both(start, CONTROL, value, value & ~SCRATCH)

    # Reset values
    edge = both(200, ID, ID_REHEARSAL, ID_VALUE)
    edge = control(edge, 0)

    # SCRATCH set and cleared, with MODEM_RESET set and cleared beside it
    writes = [SCRATCH, SCRATCH | MODEM_RESET, MODEM_RESET, SCRATCH | MODEM_RESET, SCRATCH, 0, 0xFFFFFFFF, 0xFFFFFFFC]
    for data in writes:
        edge = case.write(edge, CONTROL, data)
        edge = control(edge, data & (SCRATCH | MODEM_RESET))

    # Writes to other addresses, every address one bit away from CONTROL among them, with bit 1 the
    # opposite of SCRATCH. Bit 1 of CH_RESET, CH_TYPE and IRQ_ENABLE would reset, retype or unmask
    # channel 1, so those registers are written with 0 only.
    cleared = [(ID, 0xFFFFFFFF), (START_FILL, 130), (SLIP_COUNT + 1, 0xFFFFFFFF), (FREQ + 1, 0xFFFFFFFF),
               (FILL + 1, 0xFFFFFFFF), (CH_ENABLE, 0xFFFF), (LOOP, LOOP_RESET), (BIST_CONTROL, 0x0202),
               (IRQ_STATUS, 0xFFFFFFFF), (FREQ_HI, 0xFFFFFFFF), (0x7F, 0xFFFFFFFF)]
    held = [(ID, 0xFFFFFFFD), (CH_RESET, 0), (START_FILL, 128), (IRQ_ENABLE, 0), (SLIP_COUNT + 1, 0xFFFFFFFD),
            (FREQ + 1, 0xFFFFFFFD), (FILL + 1, 0xFFFFFFFD), (CH_TYPE, 0), (BIST_CONTROL, 0),
            (IRQ_STATUS, 0xFFFFFFFD), (FREQ_HI, 0xFFFFFFFD), (0x7F, 0xFFFFFFFD)]
    for scratch, others in [(0, cleared), (SCRATCH, held)]:
        edge = case.write(edge, CONTROL, scratch)
        edge = control(edge, scratch)
        for address, data in others:
            edge = case.write(edge, address, data)
            edge = control(edge, scratch)
        edge = both(edge, ID, ID_REHEARSAL, ID_VALUE)

    # rst_n at its minimum length clears SCRATCH and MODEM_RESET
    edge = case.write(edge, CONTROL, SCRATCH | MODEM_RESET)
    edge = control(edge, SCRATCH | MODEM_RESET)
    reset_pulse(case, edge)
    edge = control(edge + 20, 0)
    edge = both(edge, ID, ID_REHEARSAL, ID_VALUE)
    edge = case.write(edge, CONTROL, SCRATCH)
    edge = control(edge, SCRATCH)
    case.end_edge = edge + 100
    case.note("CONTROL written with " + ", ".join(f"0x{data:x}" for data in writes)
              + f", then {len(cleared)} writes elsewhere with SCRATCH clear and {len(held)} with it set,"
              " then rst_n for 100 ns with SCRATCH and MODEM_RESET set")
    return case


CASE_BUILDERS = [workload, ppm_plus, ppm_minus, bist, lof, spi, just, resets, slips, modem, meeting, clamp, rehearsal]


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases")
    parser.add_argument("--check", action="store_true", help="fail if the committed cases differ")
    parser.add_argument("--only", nargs="*", help="case names")
    arguments = parser.parse_args()
    model.self_check()
    CASES.mkdir(parents=True, exist_ok=True)
    differ = []
    for builder in CASE_BUILDERS:
        if arguments.only and builder.__name__ not in arguments.only:
            continue
        case = builder()
        path = CASES / f"{case.name}.hex"
        text = case.text()
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                differ.append(path.name)
        else:
            path.write_text(text)
            print(f"wrote {path.relative_to(ROOT)}")
    if differ:
        print("cases differ from a fresh generation: " + ", ".join(differ))
        sys.exit(1)


if __name__ == "__main__":
    main()
