# ============================================================================
# cru_model.py
# Reference model of deframer, elastic store, DPLL and NCO
# ============================================================================

import dataclasses

# ============================================================================
# Chip constants
# ============================================================================

ACC_WIDTH      = 28
CHANNELS       = 16
CONTAINER      = 530
FRAME_CLOCKS   = 3125
STORE_BITS     = 16384
FULL_LIMIT     = STORE_BITS - 64
EMPTY_LIMIT    = 64
LOF_CYCLES     = 18750
ALIGN_WORD     = (0xF6, 0x28)
LEAK_LIMIT     = 1 << 30
ONE_BIT        = 1 << 16

# Stuff control codes of the encoder
JUST_NONE      = 0
JUST_NEGATIVE  = 1
JUST_POSITIVE  = 2


def nominal_word(t1, width=ACC_WIDTH):
    rate = 1.544 if t1 else 2.048
    return int(round((1 << width) * rate / 100))


def word_limits(width=ACC_WIDTH):
    return 1 << (width - 7), 1 << (width - 4)


def clamp_start_fill(code):
    return min(max(code & 0xFF, 1), 253) * 64


# ============================================================================
# Test pattern and scrambler
# ============================================================================

PRBS_PERIOD = (1 << 15) - 1


def prbs15():
    """One period of x^15 + x^14 + 1 from the all-ones state; each bit is the register's new LSB."""
    state = 0x7FFF
    bits = []
    for _ in range(PRBS_PERIOD):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


PRBS = prbs15()


def stream_bit(offset, index):
    return PRBS[(offset + index) % PRBS_PERIOD]


def scrambler_key():
    """Key bytes for container positions 2..529; the scrambler restarts every frame."""
    state = 0x7F
    key = []
    for _ in range(CONTAINER - 2):
        byte = 0
        for _ in range(8):
            bit = ((state >> 6) ^ (state >> 5)) & 1
            state = ((state << 1) | bit) & 0x7F
            byte = (byte << 1) | bit
        key.append(byte)
    return key


SCRAMBLER_KEY = scrambler_key()


# ============================================================================
# Frame layout
# ============================================================================

def frame_bits(t1, just):
    """Bits a channel carries in one frame: list of (round, count) and whether S1 is data."""
    rounds = 24 if t1 else 32
    counts = [8] * rounds
    if t1:
        counts.append(0 if just == JUST_POSITIVE else 1)
    elif just == JUST_POSITIVE:
        counts[31] = 7
    return counts, just == JUST_NEGATIVE


@dataclasses.dataclass
class FrameDesc:
    just: list                       # stuff code per channel
    flips: list                      # control bits 7..2 inverted per channel (6-bit mask)
    align: tuple = ALIGN_WORD
    length: int = CONTAINER          # container bytes sent before the filler
    clocks: int = FRAME_CLOCKS       # modem clocks from this sof to the next
    stop: int = 0                    # modem clock periods stopped after the frame
    burst: int = 0                   # filler periods that carry two bytes each (50 MHz)
    burst_first: int = None          # first period of the burst, by default the one after the container

    def burst_start(self):
        return self.length if self.burst_first is None else self.burst_first


def checksum(data):
    value = 0
    for byte in data:
        value = (((value << 1) | (value >> 31)) & 0xFFFFFFFF) ^ byte
    return value


# ============================================================================
# Encoder
# ============================================================================

class Encoder:
    """Builds container bytes from per-channel test patterns, as the modem would."""

    def __init__(self, offsets, types):
        self.offsets = list(offsets)
        self.types = list(types)
        self.pointer = [0] * CHANNELS

    def frame(self, desc):
        start = list(self.pointer)
        plain = [0] * CONTAINER
        for channel in range(CHANNELS):
            t1 = self.types[channel]
            just = desc.just[channel]
            counts, s1_data = frame_bits(t1, just)
            offset = self.offsets[channel]
            pointer = self.pointer[channel]
            control = 0
            if just == JUST_NEGATIVE:
                control |= 0xE0
            if just == JUST_POSITIVE:
                control |= 0x1C
            if s1_data:
                control |= stream_bit(offset, pointer) << 1
                pointer += 1
            else:
                control |= 0x02
            control ^= (desc.flips[channel] & 0x3F) << 2
            plain[2 + channel] = control
            for rnd in range(32):
                count = counts[rnd] if rnd < len(counts) else 0
                byte = 0
                for position in range(count):
                    byte |= stream_bit(offset, pointer) << (7 - position)
                    pointer += 1
                plain[18 + 16 * rnd + channel] = byte
            self.pointer[channel] = pointer
        data = list(desc.align) + [plain[i] ^ SCRAMBLER_KEY[i - 2] for i in range(2, CONTAINER)]
        return data[:desc.length], start


# ============================================================================
# Deframer
# ============================================================================

@dataclasses.dataclass
class Write:
    channel: int
    bits: list
    just: int                        # 0, 1 (carries S1) or 2 (lost its stuff bit)


class Deframer:
    """Byte-at-a-time deframer: alignment, descrambling, majority decode, bit counts."""

    def __init__(self, types):
        self.types = list(types)
        self.reset()
        self.align_errors = 0
        self.just_errors = 0
        self.lof_events = 0

    def reset(self):
        self.position = CONTAINER
        self.state_in = False
        self.good = 0
        self.bad = 0
        self.first = 0
        self.process = False
        self.c1 = [0] * CHANNELS
        self.c2 = [0] * CHANNELS
        self.s1 = [0] * CHANNELS
        self.idle = 0

    def timeout(self):
        if self.state_in:
            self.lof_events += 1
        self.state_in = False
        self.good = 0
        self.bad = 0
        self.process = False

    def byte(self, sof, value):
        """One popped byte; returns a Write or None."""
        if sof:
            self.position = 0
            self.c1 = [0] * CHANNELS
            self.c2 = [0] * CHANNELS
            self.s1 = [0] * CHANNELS
        position = self.position
        if self.position < CONTAINER:
            self.position += 1
        if position == 0:
            self.first = value
            return None
        if position == 1:
            good = (self.first, value) == ALIGN_WORD
            if good:
                self.bad = 0
                self.good += 1
                if not self.state_in and self.good >= 2:
                    self.state_in = True
            else:
                self.align_errors += 1
                self.good = 0
                self.bad += 1
                if self.state_in and self.bad >= 4:
                    self.state_in = False
                    self.lof_events += 1
            self.process = self.state_in
            return None
        if position >= CONTAINER or not self.process:
            return None
        plain = value ^ SCRAMBLER_KEY[position - 2]
        if position < 18:
            channel = position - 2
            c1 = bin(plain >> 5 & 7).count("1") >= 2
            c2 = bin(plain >> 2 & 7).count("1") >= 2
            if c1 and c2:
                self.just_errors += 1
                c1 = c2 = False
            self.c1[channel] = int(c1)
            self.c2[channel] = int(c2)
            self.s1[channel] = plain >> 1 & 1
            return None
        k = position - 18
        rnd, channel = divmod(k, 16)
        t1 = self.types[channel]
        bits = [plain >> (7 - i) & 1 for i in range(8)]
        just = 0
        if t1:
            if rnd < 24:
                pass
            elif rnd == 24:
                bits = [] if self.c2[channel] else bits[:1]
                if self.c2[channel]:
                    just = 2
            else:
                bits = []
        elif rnd == 31 and self.c2[channel]:
            bits = bits[:7]
            just = 2
        if rnd == 0 and self.c1[channel]:
            bits = [self.s1[channel]] + bits
            just = 1
        if not bits and not just:
            return None
        return Write(channel, bits, just)


# ============================================================================
# Timed channel model
# ============================================================================
#
# Times are core_clk rising edges counted by the testbench from time 0 (edge n
# at 5 + 10 n ns). A value "after edge n" is the register value in the cycle
# that follows edge n. The testbench's modem clock rises at 22 + 40 m ns, so
# modem edge m is followed by core edge 4 m + 2.
#
# The specification does not fix three timings to the cycle, so the model takes
# them as a scenario and the cases expect the range over all scenarios:
#   place      core edge, relative to 4 m, at which a byte captured at modem
#              edge m updates the write pointer (nominal 10: FIFO write at
#              m + 1, two synchronizer flops, output register, deframer,
#              placement); the cases sweep 8..15
#   sample     offset of the DPLL's fill sample from the first edge of a
#              channel's 4-cycle visit, which also moves the bit pulses
#              against it; swept -4..4
#   broadcast  edges from the sample until the slice holds the new word;
#              swept 2..8
# An SPI access lands 1 to 5 edges after the first core edge that follows its
# request edge, so a read may return the word held after any of those edges.
# A read of the store is issued 6 edges before its wrap.

@dataclasses.dataclass
class Scenario:
    place: int = 10
    sample: int = 0
    broadcast: int = 3


@dataclasses.dataclass
class Loop:
    kp: int = 10
    ki: int = 20
    leak: int = 5
    start_fill: int = 128 * 64


class Channel:
    """Elastic store read side, DPLL state and NCO slice of one channel."""

    def __init__(self, channel, t1, loop, scenario, core_release, width=ACC_WIDTH):
        self.channel = channel
        self.t1 = t1
        self.loop = loop
        self.scenario = scenario
        self.width = width
        self.modulus = 1 << width
        self.wmin, self.wmax = word_limits(width)
        first = core_release
        # DPLL visits: slot 0 in the cycle after edge first; sample at the visit's edge
        self.visit_base = first + 4 * channel + scenario.sample
        # es_ctrl
        self.written = 0                  # bits placed since reset (wr_ptr is this mod 16384)
        self.state_run = False
        self.next_word = 1
        self.read_pointer = 0             # bits started (absolute)
        self.tracking = False
        self.active = True
        self.hold = False
        self.slips = []
        # DPLL
        self.nominal = nominal_word(t1, width)
        self.integ = self.nominal << 16
        self.leak = 0
        self.last_fill = 0
        self.pending_just = 0
        self.in_frame = False
        # NCO
        self.phase = 0
        self.word = nominal_word(False, width)   # CH_TYPE resets to E1
        self.pending_word = None
        self.counter = 0
        self.loaded = None                # stream index of the word being sent, None for AIS
        self.read_word = None
        self.last_wrap = first
        self.words = [(first, self.word)]
        self.bit_starts = []              # (edge, stream index) of each real bit
        self.reads = []                   # (edge, stream word index)
        self.visits = []                  # (edge, fill, tracking, word broadcast or None)

    # ------------------------------------------------------------------------
    # es_ctrl
    # ------------------------------------------------------------------------
    def fill(self):
        return (self.written - self.read_pointer) % STORE_BITS

    def refill_cause(self):
        return (not self.active) or self.hold

    def place(self, edge, count, just):
        self.written += count
        if just:
            self.pending_just += -1 if just == 1 else 1
        full = (self.written - self.read_pointer) % STORE_BITS >= FULL_LIMIT
        if full and self.state_run and self.tracking:
            self.slips.append((edge, "full"))
            self.next_word = (self.written - self.loop.start_fill) // 32
            self.tracking = False
        if self.refill_cause():
            self.next_word = self.written // 32 + 1
        self.check_run()

    def check_run(self):
        if self.state_run or self.refill_cause():
            return
        depth = (self.written - 32 * self.next_word) % STORE_BITS
        if self.loop.start_fill <= depth < FULL_LIMIT:
            self.state_run = True

    def read_request(self, edge):
        if not self.state_run or self.refill_cause():
            return None
        depth = (self.written - 32 * self.next_word) % STORE_BITS
        if depth < EMPTY_LIMIT or depth >= FULL_LIMIT:
            self.slips.append((edge, "empty"))
            self.state_run = False
            self.tracking = False
            self.next_word = self.written // 32 + 1
            return None
        word = self.next_word
        self.read_pointer = 32 * word
        self.next_word += 1
        self.tracking = True
        self.reads.append((edge, word))
        return word

    def set_cause(self, edge, active=None, hold=None):
        if active is not None:
            self.active = active
        if hold is not None:
            self.hold = hold
        if self.refill_cause():
            self.state_run = False
            self.tracking = False
            self.next_word = self.written // 32 + 1
        else:
            self.check_run()

    # ------------------------------------------------------------------------
    # DPLL
    # ------------------------------------------------------------------------
    def visit(self, edge):
        fill = self.fill()
        track = self.state_run and self.tracking
        word = None
        if not self.active:
            self.integ = self.nominal << 16
            self.leak = 0
            self.last_fill = fill
            self.pending_just = 0
            word = self.nominal
        elif not track:
            self.leak = 0
            self.last_fill = fill
            self.pending_just = 0
        elif not self.in_frame:
            self.leak = self.clamp_leak(self.leak + (self.last_fill - fill) * ONE_BIT)
            self.last_fill = fill
            self.pending_just = 0
        else:
            self.leak = self.clamp_leak(self.leak + self.pending_just * ONE_BIT)
            self.pending_just = 0
            error = ((fill - self.loop.start_fill) << 16) + self.leak
            self.integ = min(max(self.integ + (error >> self.loop.ki), self.wmin << 16), self.wmax << 16)
            word = min(max((self.integ + (error << self.loop.kp)) >> 16, self.wmin), self.wmax)
            if self.leak > 0:
                self.leak = max(self.leak - self.loop.leak, 0)
            elif self.leak < 0:
                self.leak = min(self.leak + self.loop.leak, 0)
            self.last_fill = fill
        self.visits.append((edge, fill, track, word))
        return word

    @staticmethod
    def clamp_leak(value):
        return min(max(value, -LEAK_LIMIT), LEAK_LIMIT)

    # ------------------------------------------------------------------------
    # NCO slice
    # ------------------------------------------------------------------------
    def next_wrap(self):
        return self.last_wrap + -(-(self.modulus - self.phase) // self.word)

    def wrap(self, edge):
        """Wrap at edge; returns the stream index of the bit started, or None."""
        self.phase = (self.phase + (edge - self.last_wrap) * self.word) - self.modulus
        self.last_wrap = edge
        started = None
        if not self.active:
            self.word = self.nominal
            self.pending_word = None
            self.counter = 0
            self.loaded = None
            self.read_word = None
        else:
            if self.pending_word is not None:
                self.word = self.pending_word
                self.pending_word = None
            if self.counter == 31:
                self.counter = 0
                self.loaded = self.read_word
                self.read_word = None
            else:
                self.counter += 1
            if self.loaded is not None:
                started = 32 * self.loaded + self.counter
        if self.words[-1][1] != self.word:
            self.words.append((edge, self.word))
        return started


class ChannelRun:
    """Drives one Channel through a schedule of placements, visits, wraps and configuration."""

    def __init__(self, channel, t1, loop, scenario, core_release, placements, config, end,
                 frame_changes=(), width=ACC_WIDTH):
        self.model = Channel(channel, t1, loop, scenario, core_release, width)
        self.placements = placements      # sorted (edge, count, just)
        self.config = sorted(config)      # (edge, kind, value): active, hold, t1, loop
        self.frame_changes = sorted(frame_changes)   # (edge, in_frame)
        self.end = end
        self.core_release = core_release

    def run(self):
        m = self.model
        big = 1 << 62
        place_index = 0
        config_index = 0
        frame_index = 0
        visit = m.visit_base
        while visit <= self.core_release:
            visit += 64
        broadcast_at = big
        broadcast_word = None
        pulse_queue = []                  # edges at which rd_ptr increments
        request_at = big
        while True:
            wrap_at = m.next_wrap()
            place_at = self.placements[place_index][0] if place_index < len(self.placements) else big
            config_at = self.config[config_index][0] if config_index < len(self.config) else big
            frame_at = self.frame_changes[frame_index][0] if frame_index < len(self.frame_changes) else big
            pulse_at = pulse_queue[0] if pulse_queue else big
            edge = min(wrap_at, place_at, config_at, frame_at, pulse_at, request_at, visit, broadcast_at)
            if edge > self.end:
                break
            # Order within one edge: wrap, bit pulse, read, placement, configuration, sample, broadcast
            if wrap_at == edge:
                started = m.wrap(edge)
                if started is not None:
                    m.bit_starts.append((edge, started))
                    pulse_queue.append(edge + 1)
                request_at = big
                if m.active and m.counter == 31:
                    request_at = m.next_wrap() - 6
                continue
            if pulse_at == edge:
                pulse_queue.pop(0)
                m.read_pointer += 1
                continue
            if request_at == edge:
                request_at = big
                word = m.read_request(edge)
                if word is not None:
                    m.read_word = word
                continue
            if place_at == edge:
                _, count, just = self.placements[place_index]
                place_index += 1
                if m.hold or not m.active:
                    m.written += count
                    m.set_cause(edge)
                else:
                    m.place(edge, count, just)
                continue
            if config_at == edge:
                _, kind, value = self.config[config_index]
                config_index += 1
                if kind == "active":
                    m.set_cause(edge, active=value)
                elif kind == "hold":
                    m.set_cause(edge, hold=value)
                elif kind == "t1":
                    m.t1 = value
                    m.nominal = nominal_word(value, m.width)
                elif kind == "loop":
                    m.loop = value
                continue
            if frame_at == edge:
                m.in_frame = self.frame_changes[frame_index][1]
                frame_index += 1
                continue
            if visit == edge:
                word = m.visit(edge)
                if word is not None:
                    broadcast_at = edge + m.scenario.broadcast
                    broadcast_word = word
                visit += 64
                continue
            if broadcast_at == edge:
                m.pending_word = broadcast_word
                broadcast_at = big
                continue
        return m


def word_at(words, edge):
    """The slice's word in the cycle after the given edge."""
    value = words[0][1]
    for when, word in words:
        if when > edge:
            break
        value = word
    return value


# ============================================================================
# Testbench schedule
# ============================================================================
#
# The testbench releases rst_n at 1,002 ns. Core edge 100 is the first after
# it and the core logic leaves reset after edge 101 (two synchronizer flops).
# An SPI transfer that starts at edge s lowers spi_cs_n 2 ns after that edge,
# and its k-th rising spi_sclk edge follows 100 k - 50 ns later.

CORE_RELEASE   = 101
RESET_RELEASE  = 1002

# A burst's bytes are ignored filler, but they hold back the pops after them.
# The FIFO pops at most one byte every 3 core cycles. A long burst overruns
# it, and the 25 MHz filler after it must then run long enough for the FIFO
# to drain (16 bytes at one every 3 core cycles against one every 4 offered)
# before the next sof. A burst of at most SHORT_BURST periods leaves no more
# than 8 bytes waiting, so it may end just before a sof, whose first bytes
# then leave the FIFO 3 cycles apart.
BURST_DRAIN    = 60
SHORT_BURST    = 12
FIFO_DEPTH     = 16
POP_SPACING    = 3


def edge_after(time_ns):
    """Index of the first core edge strictly after a time."""
    return int((time_ns - 5) // 10) + 1


def spi_edge_time(start_edge, k):
    return 5 + 10 * start_edge + 2 + 100 * k - 50


def spi_request_edge(start_edge, write):
    """First core edge after the SPI edge that makes the request."""
    return edge_after(spi_edge_time(start_edge, 40 if write else 8))


# A request is seen by the core 1 to 5 edges after the first core edge that
# follows its SPI edge (two synchronizer flops, edge detect, register). The
# nominal effect is 3 edges after.
ACCESS_EARLY   = 1
ACCESS_NOMINAL = 3
ACCESS_LATE    = 5


@dataclasses.dataclass
class Pop:
    edge: int                        # FIFO output register load (edge 0 of the write path)
    modem_edge: int
    sof: int
    value: int
    frame: int
    index: int


class Schedule:
    """Frames on the modem port, resets, and the deframer's outputs with their core edges."""

    def __init__(self, offsets, types, frames, first_modem_edge, scenario=None):
        self.offsets = list(offsets)
        self.types = list(types)
        self.frames = frames
        self.first_modem_edge = first_modem_edge
        self.scenario = scenario or Scenario()
        self.encoder = Encoder(offsets, types)
        self.frame_bytes = []
        self.frame_start = []            # modem edge of each sof
        self.frame_pointer = []          # stream index per channel at each frame's first bit
        self.valid_clocks = 0
        modem = first_modem_edge
        for desc in frames:
            data, start = self.encoder.frame(desc)
            self.frame_bytes.append(data)
            self.frame_start.append(modem)
            self.frame_pointer.append(start)
            first = desc.burst_start()
            if desc.burst and (first < desc.length or first + desc.burst > desc.clocks):
                raise ValueError("a burst must lie within the filler")
            if desc.burst > SHORT_BURST and first + desc.burst + BURST_DRAIN > desc.clocks:
                raise ValueError("a long burst must leave time for the FIFO to drain")
            self.valid_clocks += desc.clocks + desc.burst
            modem += desc.clocks + desc.stop
        self.last_modem_edge = modem
        self.end_pointer = list(self.encoder.pointer)

    def checksums(self):
        return [checksum(data) for data in self.frame_bytes]

    def pops(self):
        """Bytes at the FIFO output, each ready a fixed lead after its modem edge and popped at least
        POP_SPACING cycles after the byte before. A burst period's two edges fall one core cycle
        before and after the usual one, and each byte is written at the edge after the one that
        samples it."""
        lead = self.scenario.place - 2
        last_pop = None
        waiting = []
        for number, desc in enumerate(self.frames):
            data = self.frame_bytes[number]
            start = self.frame_start[number]
            first = desc.burst_start() if desc.burst else desc.clocks + 1
            last = first + desc.burst - 1
            for index in range(desc.clocks):
                value = data[index] if index < len(data) else 0
                ready = 4 * (start + index) + lead
                if first <= index <= last:
                    entries = [(ready - 3, False), (ready - 1 if index < last else ready, True)]
                else:
                    entries = [(ready - 1 if index + 1 == first else ready, True)]
                for time, kept in entries:
                    waiting = [pop for pop in waiting if pop > time]
                    if len(waiting) >= FIFO_DEPTH:
                        continue
                    edge = time if last_pop is None else max(time, last_pop + POP_SPACING)
                    last_pop = edge
                    waiting.append(edge)
                    if kept:
                        yield Pop(edge, start + index, int(index == 0), value, number, index)

    def deframe(self, resets=(), end=None):
        """Run the deframer; resets are (first edge, last edge) of core-side resets of the deframer."""
        deframer = Deframer(self.types)
        resets = sorted(resets)
        placements = [[] for _ in range(CHANNELS)]
        frame_changes = [(0, False)]
        processed = []
        align_events = []
        just_events = []
        lof_events = []
        last_sof = None
        reset_index = 0
        for pop in self.pops():
            while reset_index < len(resets) and resets[reset_index][0] <= pop.edge:
                first, last = resets[reset_index]
                if deframer.state_in:
                    frame_changes.append((first, False))
                deframer.reset()
                last_sof = None
                reset_index += 1
            if any(first <= pop.edge <= last for first, last in resets):
                continue
            if last_sof is not None and pop.edge - last_sof >= LOF_CYCLES:
                if deframer.state_in:
                    frame_changes.append((last_sof + LOF_CYCLES, False))
                    lof_events.append(last_sof + LOF_CYCLES)
                deframer.timeout()
                last_sof = None
            if pop.sof:
                last_sof = pop.edge
            was_in = deframer.state_in
            align_before = deframer.align_errors
            just_before = deframer.just_errors
            lof_before = deframer.lof_events
            write = deframer.byte(pop.sof, pop.value)
            if deframer.align_errors != align_before:
                align_events.append(pop.edge + 1)
            if deframer.just_errors != just_before:
                just_events.append(pop.edge + 1)
            if deframer.lof_events != lof_before:
                lof_events.append(pop.edge + 1)
            if deframer.state_in != was_in:
                frame_changes.append((pop.edge + 1, deframer.state_in))
            if pop.index == 1 and deframer.process:
                processed.append(pop.frame)
            if write is not None:
                placements[write.channel].append((pop.edge + 2, len(write.bits), write.just, write.bits))
        if end is not None and last_sof is not None and last_sof + LOF_CYCLES <= end and deframer.state_in:
            frame_changes.append((last_sof + LOF_CYCLES, False))
            lof_events.append(last_sof + LOF_CYCLES)
            deframer.timeout()
        return Deframed(placements, frame_changes, processed, align_events, just_events, lof_events)


@dataclasses.dataclass
class Deframed:
    placements: list                 # per channel: (edge, count, just, bits)
    frame_changes: list              # (edge, in_frame)
    processed: list                  # frame numbers whose data was used
    align_events: list
    just_events: list
    lof_events: list

    def stream(self, channel):
        bits = []
        for placement in self.placements[channel]:
            bits.extend(placement[3])
        return bits

    def written_by(self, channel, edge):
        return sum(count for when, count, _, _ in self.placements[channel] if when <= edge)

    def in_frame(self, edge):
        state = False
        for when, value in self.frame_changes:
            if when > edge:
                break
            state = value
        return state


# ============================================================================
# Self-check
# ============================================================================

def self_check():
    """Encoder against deframer for E1 and T1 with every stuff code, and the nominal words."""
    assert nominal_word(False, 32) == 87_960_930 and nominal_word(True, 32) == 66_314_295
    assert nominal_word(False, 28) == 5_497_558 and nominal_word(True, 28) == 4_144_643
    types = [channel % 2 for channel in range(CHANNELS)]
    offsets = [1021 * channel for channel in range(CHANNELS)]
    codes = [JUST_NONE, JUST_NEGATIVE, JUST_POSITIVE]
    frames = [FrameDesc(just=[codes[(frame + channel) % 3] for channel in range(CHANNELS)], flips=[0] * CHANNELS)
              for frame in range(7)]
    schedule = Schedule(offsets, types, frames, 0)
    deframed = schedule.deframe()
    first = deframed.processed[0]
    for channel in range(CHANNELS):
        bits = deframed.stream(channel)
        start = schedule.frame_pointer[first][channel]
        expected = [stream_bit(offsets[channel], start + i) for i in range(schedule.end_pointer[channel] - start)]
        assert bits == expected, f"channel {channel}: deframed bits differ from the encoded ones"
