"""Cycle-exact reference model of bpc_top at its ports."""

import bisect
import heapq
import random
import sys
from collections import deque

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK34 = (1 << 34) - 1
BEAMS = 16
PARTITIONS = 4
MAX_DELAY = (1 << 32) - 1
FIRST_VALID_EDGE = 17
ROW_WORDS = 256
# pos_clk cycles are counted modulo this, the reference's own modulus, so a gap of any length
# while pos_clk runs gives the exact advance; a sample period is four of them
TIME_CYCLES = 1 << 34


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def coefficient_width(taps):
    if taps <= 4:
        return 16
    return 12 if taps == 5 else 10


def window_words(taps):
    return (taps + 8) // 2


class ModelError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


class Fetch:
    """What one fetch slot hands to a beam: the delay and its coefficients."""

    __slots__ = ("edge", "delay", "whole", "phase", "taps", "acc_tag")

    def __init__(self, edge, delay, whole, phase, taps, acc_tag):
        self.edge = edge
        self.delay = delay
        self.whole = whole
        self.phase = phase
        self.taps = taps
        self.acc_tag = acc_tag


class Beam:
    def __init__(self, index, taps):
        self.index = index
        self.local = index % 4
        self.is_a = self.local % 2 == 0
        self.pair = self.local // 2
        self.fetch = Fetch(-1, 0, 0, 0, [0] * taps, None)
        self.fetches = deque(maxlen=12)
        self.fetches.append(self.fetch)
        self.window = deque(maxlen=window_words(taps))
        self.joins = deque()


class Partition:
    def __init__(self, index, taps):
        self.index = index
        self.coef = [0] * 64
        self.delay = [0] * 256
        self.background = 0
        self.beam_off = 0
        self.coef_pending = None
        self.delay_pending = None
        self.offset = [0] * 4
        self.row_buffer = [[None] * (2 * ROW_WORDS) for _ in range(2)]
        self.beams = [Beam(4 * index + j, taps) for j in range(4)]


def table_edge(pending, is_write_slot, request):
    """One table's pending write at one edge: (performed, pending after)."""
    performed = pending if pending is not None and is_write_slot else None
    if performed is not None:
        pending = None
    if request is not None and pending is None:
        pending = request
    return performed, pending


class Core:
    """Everything on clk: the top's registers and the four partitions."""

    def __init__(self, taps=3, max_delay=MAX_DELAY, strict=True):
        check(3 <= taps <= 6, "TAPS must be 3 to 6")
        self.taps = taps
        self.cw = coefficient_width(taps)
        self.max_delay = max_delay
        self.strict = strict
        self.reset_sync = [0, 0]
        self.stats = {"misses": 0, "overwritten_reads": 0,
                      "unwritten_reads": 0, "reads": 0, "writes": 0,
                      "max_step_missed": 0, "table_writes": 0, "discarded_writes": 0}
        self.loaded_ids = set()
        self.samples = []
        self.miss_log = []
        self.reset()

    # reset

    def reset(self):
        taps = self.taps
        self.edge = -1
        self.words = {}
        self.skew = [0] * BEAMS
        self.pos_ref = 0
        self.pos_step = 0
        self.gp = 0
        self.gv = 0
        self.loop_k = 0
        self.stripe_origin = 0
        self.stripe_shift = 0
        self.acc = [0] * BEAMS
        self.rate = [0] * BEAMS
        self.acc_tag = [None] * BEAMS
        self.rate_tag = [None] * BEAMS
        self.ref_acc = 0
        self.ref_rate = 0
        self.inc = 0
        self.inc_tag = None
        self.sample_x = 0
        self.sample_loaded = None
        # reference advance: the held time and its valid bit, taken one edge
        # before the sample, the time of the last sample taken, the advance
        # registered at s in quarter counts, and whether POS_REF follows a
        # sample (0 until the anchor after a core reset or a POS_REF write).
        # POS_REF itself is kept in quarter counts.
        self.sample_time = (0, 0)
        self.last_time = 0
        self.pos_step_delayed = 0
        self.advance = 0
        self.tracked = 0
        self.stage1 = None
        self.stage2 = None
        self.stage3 = None
        self.err = 0
        self.sync = [(0, None)] * 4
        # pos_rst_n synchronizer and the two gate flops; 0 holds the reset
        self.pos_reset_sync = [0, 0]
        self.gate_flops = [0, 0]
        self.stripe_seg = 0
        self.partitions = [Partition(q, taps) for q in range(PARTITIONS)]
        self.beams = [beam for part in self.partitions for beam in part.beams]
        self.slots = {}
        self.pipeline = {}
        self.out_valid = 0
        self.out_data = 0

    def assert_reset(self):
        self.reset_sync = [0, 0]
        for sample in self.samples:
            if len(sample["fetch"]) < BEAMS:
                sample["aborted"] = True
        self.reset()

    def assert_pos_reset(self):
        self.pos_reset_sync = [0, 0]

    # clock edge

    def clock(self, rst_n, pos_rst_n, pins, toggle, holding):
        in_reset = self.reset_sync[1] == 0
        if rst_n:
            self.reset_sync = [1, self.reset_sync[0]]
        if in_reset:
            return None
        self.step(pins, toggle, holding, pos_rst_n)
        return self.edge

    def step(self, pins, toggle, holding, pos_rst_n):
        e = self.edge + 1
        self.edge = e
        taps = self.taps

        old_acc = self.acc[:]
        old_rate = self.rate[:]
        old_acc_tag = self.acc_tag[:]
        old_rate_tag = self.rate_tag[:]
        old_skew = self.skew[:]
        old_inc = self.inc
        old_inc_tag = self.inc_tag
        old_ref_acc = self.ref_acc
        old_ref_rate = self.ref_rate
        old_pos_ref = self.pos_ref
        old_pos_step = self.pos_step
        old_pos_step_delayed = self.pos_step_delayed
        self.pos_step_delayed = self.pos_step
        old_sample_time = self.sample_time
        old_last_time = self.last_time
        old_advance = self.advance
        old_tracked = self.tracked
        old_gp, old_gv, old_loop_k = self.gp, self.gv, self.loop_k
        old_origin, old_shift = self.stripe_origin, self.stripe_shift
        old_seg = self.stripe_seg

        # row buffer reads, with the delay held after the previous edge
        for part in self.partitions:
            for pair in range(2):
                beam = part.beams[2 * pair + (e % 2)]
                read_addr = self.read_row_buffer(part, beam, e)
                write_addr = self.write_row_buffer(part, pair, e)
                if read_addr is not None and write_addr is not None:
                    check(read_addr != write_addr,
                          f"edge {e}: partition {part.index} row buffer {pair} "
                          f"reads and writes address {read_addr}")

        # window joins
        for beam in self.beams:
            while beam.joins and beam.joins[0][0] == e:
                beam.window.append(beam.joins.popleft()[1])

        # configuration packet sampled two edges ago
        table_write = register_write = load = None
        valid, cfg, data = self.words.get(e - 2, (0, 0, 0))
        if valid and cfg:
            kind = data >> 124
            if kind == 1:
                table_write = ((data >> 120) & 15, (data >> 96) & 0x3FF, data & MASK64)
            elif kind == 2:
                register_write = ((data >> 96) & 0xFF, data & MASK32)
            elif kind == 3:
                load = ((data >> 96) & 0x1FFFF, signed(data, 32))

        # tables
        for part in self.partitions:
            coef_request = delay_request = None
            if table_write is not None and (table_write[0] >> part.index) & 1:
                addr, value = table_write[1], table_write[2]
                if addr < 0x40:
                    coef_request = (addr, value)
                elif 0x100 <= addr < 0x200:
                    delay_request = (addr - 0x100, signed(value, 32))
                elif addr == 0x200:
                    part.background = value & 0xFF
                elif addr == 0x201:
                    part.beam_off = value & 15
            for request, pending, slot in ((coef_request, part.coef_pending, 4),
                                           (delay_request, part.delay_pending, 2)):
                if request is not None:
                    self.stats["table_writes"] += 1
                    if pending is not None and e % 5 != slot:
                        self.stats["discarded_writes"] += 1
            done, part.coef_pending = table_edge(part.coef_pending, e % 5 == 4, coef_request)
            if done is not None:
                part.coef[done[0]] = done[1]
            done, part.delay_pending = table_edge(part.delay_pending, e % 5 == 2, delay_request)
            if done is not None:
                part.delay[done[0]] = done[1]

        # delay-table read for the beam fetched two edges later
        j = (e + 2) % 5
        if j < 4:
            for part in self.partitions:
                part.offset[j] = part.delay[4 * old_seg + j]

        # fetch slot
        j = e % 5
        if j < 4:
            for part in self.partitions:
                beam = part.beams[j]
                b = beam.index
                delay = min(max(old_acc[b] + part.offset[j], 0), self.max_delay)
                phase = (delay >> 16) & 63
                word = part.coef[phase]
                fields = [signed(word >> (self.cw * k), self.cw) for k in range(taps)]
                beam.fetch = Fetch(e, delay, delay >> 22, phase, fields, old_acc_tag[b])
                beam.fetches.append(beam.fetch)
                self.note_fetch(beam)

        # registers
        pos_ref_written = False
        if register_write is not None:
            addr, value = register_write
            if addr < 16:
                self.skew[addr] = signed(value, 32)
            elif addr == 0x10:
                self.pos_ref = value << 2
                pos_ref_written = True
            elif addr == 0x11:
                self.pos_step = signed(value, 32)
            elif addr == 0x12:
                self.gp = signed(value, 16)
                self.gv = signed(value >> 16, 16)
            elif addr == 0x13:
                self.loop_k = value & 0xFFFF
            elif addr == 0x14:
                self.stripe_origin = value
            elif addr == 0x15:
                self.stripe_shift = value & 31

        # accumulators
        load_mask, load_value = load if load is not None else (0, 0)
        for b in range(BEAMS):
            if (load_mask >> b) & 1:
                self.acc[b] = load_value
                self.acc_tag[b] = "load"
            else:
                self.acc[b] = saturate(old_acc[b] + old_rate[b], 32)
                self.acc_tag[b] = old_rate_tag[b]
            self.rate[b] = saturate(old_inc + old_skew[b], 32)
            self.rate_tag[b] = old_inc_tag
        if (load_mask >> 16) & 1:
            self.ref_acc = load_value
        else:
            self.ref_acc = saturate(old_ref_acc + old_ref_rate, 32)
        self.ref_rate = old_inc

        # predictor
        old_stage1, old_stage2, old_stage3 = self.stage1, self.stage2, self.stage3
        self.stage1 = self.stage2 = self.stage3 = None
        if self.sample_loaded is not None:
            applied = old_advance if old_tracked else 0
            reference = (old_pos_ref + applied) & MASK34
            difference = signed(self.sample_x - (reference >> 2), 32)
            err = saturate(difference, 16)
            dif = saturate(difference - self.err, 16)
            self.err = err
            if not pos_ref_written:
                self.pos_ref = (reference + (old_pos_step << 2)) & MASK34
            valid, stamp = old_sample_time
            self.last_time = stamp
            self.tracked = valid
            rs = saturate(old_ref_acc + 5 * old_inc, 32)
            self.stage1 = (err, dif, rs, self.sample_loaded)
        if pos_ref_written:
            self.tracked = 0
        if old_stage1 is not None:
            self.stage2 = (old_gp, old_gv, old_loop_k) + old_stage1
        if old_stage2 is not None:
            gp, gv, loop_k, err, dif, rs, tag = old_stage2
            self.stage3 = (gp * err, gv * dif, loop_k * rs, tag)
        if old_stage3 is not None:
            p_err, p_dif, p_rs, tag = old_stage3
            self.inc = saturate(p_err + p_dif - (p_rs >> 16), 32)
            self.inc_tag = tag
            self.samples[tag]["inc_edge"] = e

        # sample register, with the gate as it stands after the previous edge
        second, third, reference = self.sync[1], self.sync[2], self.sync[3]
        self.sample_loaded = None
        if third[0] != reference[0] and self.gate_flops[1]:
            self.take_sample(e, third[1], holding)
            missed = (old_sample_time[1] - old_last_time - 4) % TIME_CYCLES
            self.advance = (missed * old_pos_step_delayed) & MASK34
        if second[0] != third[0] and holding is not None:
            self.sample_time = holding[2]
        self.sync = [toggle, self.sync[0], self.sync[1], self.sync[2]]
        self.gate_flops = [self.pos_reset_sync[1], self.gate_flops[0]]
        if pos_rst_n:
            self.pos_reset_sync = [1, self.pos_reset_sync[0]]

        # stripe segment
        segment = signed((old_pos_ref >> 2) - old_origin, 32) >> old_shift
        self.stripe_seg = min(max(segment, 0), 63)

        # slot e-1 pixels, with the background after this edge
        valid, cfg, data = self.words.get(e - 1, (0, 0, 0))
        if valid and not cfg:
            pixels = [(data >> (8 * b)) & 0xFF for b in range(BEAMS)]
        else:
            pixels = [self.partitions[b // 4].background for b in range(BEAMS)]
        self.slots[e - 1] = pixels
        self.slots.pop(e - 9, None)

        self.words[e] = pins
        self.words.pop(e - 3, None)

        # BEAM_OFF after this edge clears the partition's output register at
        # the next edge, which the top shows at edge e+2
        if e + 2 in self.pipeline:
            self.pipeline[e + 2] &= ~self.beams_off()

        # outputs: the filter sees the window as it stands after edge u-7
        self.pipeline[e + 7] = self.filter_outputs(e + 7)
        if e >= FIRST_VALID_EDGE:
            self.out_valid = 1
            self.out_data = self.pipeline.pop(e)
        else:
            self.pipeline.pop(e, None)

    def beams_off(self):
        mask = 0
        for part in self.partitions:
            for j in range(4):
                if (part.beam_off >> j) & 1:
                    mask |= 0xFF << (8 * (4 * part.index + j))
        return mask

    # row buffers and windows

    def read_row_buffer(self, part, beam, a):
        r = a + 1 if beam.is_a else a
        whole = beam.fetch.whole
        m = min((r - 4 - whole) // 4, (r - 7) // 4)
        if m < 0:
            beam.joins.append((r + 2, (m, None)))
            return None
        addr = 2 * (m % ROW_WORDS) + (0 if beam.is_a else 1)
        entry = part.row_buffer[beam.pair][addr]
        self.stats["reads"] += 1
        if entry is None or entry[0] < m:
            self.stats["unwritten_reads"] += 1
            check(not self.strict, f"edge {a}: beam {beam.index} reads word {m} before it is written")
        elif entry[0] > m:
            self.stats["overwritten_reads"] += 1
            check(not self.strict, f"edge {a}: beam {beam.index} reads word {m} but finds word {entry[0]}")
        word = entry[1] if entry is not None and entry[0] == m else None
        if word is None:
            word = 0
        beam.joins.append((r + 2, (m, word)))
        return addr

    def write_row_buffer(self, part, pair, e):
        for is_a, first in ((True, 5), (False, 6)):
            if e >= first and (e - first) % 4 == 0:
                m = (e - first) // 4
                beam = part.beams[2 * pair + (0 if is_a else 1)]
                word = 0
                for i in range(4):
                    word |= self.slots[4 * m + i][beam.index] << (8 * i)
                addr = 2 * (m % ROW_WORDS) + (0 if is_a else 1)
                part.row_buffer[pair][addr] = (m, word)
                self.stats["writes"] += 1
                return addr
        return None

    def filter_outputs(self, u):
        data = 0
        shift = self.cw - 2
        bias = 1 << (self.cw - 3)
        for beam in self.beams:
            background = self.partitions[beam.index // 4].background
            fetch = beam.fetch
            base = u - 16 - fetch.whole
            total = 0
            missed = False
            for k, coefficient in enumerate(fetch.taps):
                p = base - k
                pixel = background
                if p >= 0:
                    m = p >> 2
                    for held_m, word in reversed(beam.window):
                        if held_m == m:
                            if word is not None:
                                pixel = (word >> (8 * (p & 3))) & 0xFF
                            break
                    else:
                        missed = True
                total += coefficient * pixel
            if missed:
                self.note_miss(beam, u)
            y = (total + bias) >> shift
            data |= min(max(y, 0), 255) << (8 * beam.index)
        return data

    # claim checks

    def note_fetch(self, beam):
        # the first fetch at or after s+7 must carry the sample's INC
        for sample in self.samples[-2:]:
            if sample.get("aborted") or beam.index in sample["fetch"]:
                continue
            s = sample["edge"]
            if beam.fetch.edge >= s + 7:
                sample["fetch"][beam.index] = (beam.fetch.edge, beam.fetch.acc_tag)

    def note_miss(self, beam, u):
        # The interface promises every tap while W moves by at most 2 per fetch
        # slot, but rises of 2 at three slots in a row do miss (see the studies
        # below). We check the rule that holds: falls of up to 2, rises of up to 1.
        self.stats["misses"] += 1
        recent = [f for f in beam.fetches if u - 7 - 30 <= f.edge <= u - 7]
        older = [f for f in beam.fetches if f.edge < u - 7 - 30]
        if older:
            recent.insert(0, older[-1])
        steps = [b.whole - a.whole for a, b in zip(recent, recent[1:])]
        largest = max((abs(step) for step in steps), default=0)
        self.stats["max_step_missed"] = max(self.stats["max_step_missed"], largest)
        self.miss_log.append((u, beam.index, largest))
        check(not self.strict or any(step > 1 or step < -2 for step in steps),
              f"output edge {u}: beam {beam.index} misses the window although "
              f"every whole-delay step was within -2 to +1 (steps {steps})")

    def take_sample(self, e, tag, holding):
        check(tag is not None and tag[0] == "capture",
              f"edge {e}: false sample from toggle {tag}")
        sample_id = tag[1]
        check(sample_id not in self.loaded_ids, f"edge {e}: sample {sample_id} taken twice")
        check(holding is not None and holding[1] == sample_id,
              f"edge {e}: holding register does not hold sample {sample_id}")
        self.loaded_ids.add(sample_id)
        self.sample_x = holding[0]
        self.sample_loaded = len(self.samples)
        self.samples.append({"id": sample_id, "edge": e, "fetch": {}})


class PositionCapture:
    """The pos_clk side: reset synchronizer, word count, holding register, toggle,
    and the pos_clk time counter, which only the core reset clears."""

    def __init__(self):
        self.reset_sync = [0, 0]
        self.time_sync = [0, 0]
        self.time = 0
        self.count = 0
        self.x_high = 0
        self.x_low = 0
        self.holding = None
        self.toggle = (0, None)
        self.captures = 0
        self.capture_times = {}

    def assert_reset(self):
        self.reset_sync = [0, 0]
        self.count = 0
        if self.toggle[0]:
            self.toggle = (0, ("clear", None))

    def assert_time_reset(self):
        self.time_sync = [0, 0]
        self.time = 0

    def clock(self, time, pos_rst_n, rst_n, valid, first, data):
        stamp = (self.time_sync[1], self.time)
        if self.time_sync[1]:
            self.time = (self.time + 1) % TIME_CYCLES
        if rst_n:
            self.time_sync = [1, self.time_sync[0]]
        in_reset = self.reset_sync[1] == 0
        if pos_rst_n:
            self.reset_sync = [1, self.reset_sync[0]]
        if in_reset or not valid:
            return None
        if first:
            self.count = 1
            self.x_high = data
        elif self.count == 1:
            self.count = 2
            self.x_low = data
        elif self.count == 2:
            self.count = 3
        elif self.count == 3:
            self.count = 0
            self.captures += 1
            sample_id = self.captures
            self.holding = ((self.x_high << 16) | self.x_low, sample_id, stamp)
            self.toggle = (self.toggle[0] ^ 1, ("capture", sample_id))
            self.capture_times[sample_id] = time
            return sample_id
        return None


class Timing:
    """Picosecond times of the bench, written to the case headers."""

    def __init__(self, period=8510, first_edge=8510, drive=3000, check_at=5110,
                 pos_period=25000, pos_first_edge=17005, pos_drive=10000):
        self.period = period
        self.first_edge = first_edge
        self.drive = drive
        self.check_at = check_at
        self.pos_period = pos_period
        self.pos_first_edge = pos_first_edge
        self.pos_drive = pos_drive

    def edge(self, k):
        return self.first_edge + k * self.period

    def pos_edge(self, j):
        return self.pos_first_edge + j * self.pos_period

    def end(self, cycles):
        return self.edge(cycles - 1) + self.check_at

    def pos_cycles(self, cycles):
        return (self.end(cycles) - self.pos_first_edge) // self.pos_period + 1


CLK_EDGE, POS_EDGE, HUB_DRIVE, POS_DRIVE, CHECK = range(5)


class BpcModel:
    def __init__(self, taps=3, timing=None, max_delay=MAX_DELAY, strict=True):
        self.taps = taps
        self.timing = timing or Timing()
        self.core = Core(taps, max_delay, strict)
        self.position = PositionCapture()

    def run(self, hub_lines, pos_lines):
        """hub_lines: (rst_n, valid, cfg, data) per clk cycle, pos_lines:
        (pos_rst_n, valid, first, data) per pos_clk cycle. Returns one
        (enable, valid, data, edge) per clk edge, as seen at the check time."""
        timing = self.timing
        cycles = len(hub_lines)
        pos_count = timing.pos_cycles(cycles)
        check(len(pos_lines) == pos_count,
              f"{len(pos_lines)} position lines, {pos_count} expected")
        events = []
        for k in range(cycles):
            events.append((timing.edge(k) - timing.period + timing.drive, HUB_DRIVE, k))
            events.append((timing.edge(k), CLK_EDGE, k))
            events.append((timing.edge(k) + timing.check_at, CHECK, k))
        for j in range(pos_count):
            events.append((timing.pos_edge(j) - timing.pos_period + timing.pos_drive, POS_DRIVE, j))
            events.append((timing.pos_edge(j), POS_EDGE, j))
        heapq.heapify(events)
        self.check_timing(cycles, pos_count)

        core, position = self.core, self.position
        rst_n, pins = 1, (0, 0, 0)
        pos_rst_n, pos_word = 1, (0, 0, 0)
        reset_seen = False
        results = []
        self.clock_edges = []
        self.pos_edges = []
        while events:
            time, kind, index = heapq.heappop(events)
            if kind == HUB_DRIVE:
                line = hub_lines[index]
                if not line[0]:
                    core.assert_reset()
                    position.assert_time_reset()
                    reset_seen = True
                rst_n, pins = line[0], tuple(line[1:4])
            elif kind == POS_DRIVE:
                line = pos_lines[index]
                if not line[0]:
                    position.assert_reset()
                    core.assert_pos_reset()
                pos_rst_n, pos_word = line[0], tuple(line[1:4])
            elif kind == CLK_EDGE:
                self.clock_edges.append(time)
                edge = core.clock(rst_n, pos_rst_n, pins, position.toggle, position.holding)
                if edge is not None and core.sample_loaded is not None:
                    sample = core.samples[core.sample_loaded]
                    sample["capture_time"] = position.capture_times[sample["id"]]
                    sample["edge_time"] = time
                results.append(None)
            elif kind == POS_EDGE:
                self.pos_edges.append(time)
                position.clock(time, pos_rst_n, rst_n, *pos_word)
            else:
                results[index] = (1 if reset_seen else 0, core.out_valid, core.out_data,
                                  core.edge)
        self.check_samples()
        return results

    def check_timing(self, cycles, pos_count):
        timing = self.timing
        clocks = [timing.edge(k) for k in range(cycles)]
        hub_drives = set(t - timing.period + timing.drive for t in clocks)
        clock_set = set(clocks)
        period = timing.period
        separation = period
        for j in range(pos_count):
            t = timing.pos_edge(j)
            offset = (t - timing.first_edge) % period
            separation = min(separation, offset, period - offset)
            check(t - timing.pos_period + timing.pos_drive not in clock_set,
                  "a pos_rst_n change meets a clk edge")
            check(t not in hub_drives, "an rst_n change meets a pos_clk edge")
        check(separation >= 5, f"clock edges only {separation} ps apart")
        self.separation = separation

    def check_samples(self):
        core = self.core
        for sample in core.samples:
            first_after = bisect.bisect_right(self.clock_edges, sample["capture_time"])
            sample["s_index"] = bisect.bisect_left(self.clock_edges, sample["edge_time"]) - first_after + 1
            check(sample["s_index"] == 4,
                  f"sample {sample['id']} taken at core edge {sample['s_index']} after capture")
            s = sample["edge"]
            if "inc_edge" not in sample or sample.get("aborted"):
                continue
            check(sample["inc_edge"] == s + 4, f"sample {sample['id']}: INC at edge {sample['inc_edge']}")
            holds = []
            for b, (fetch_edge, tag) in sample["fetch"].items():
                if tag == "load":
                    continue
                check(tag == core.samples.index(sample),
                      f"sample {sample['id']}: beam {b} fetch at {fetch_edge} misses the new INC")
                check(fetch_edge <= s + 11, f"sample {sample['id']}: beam {b} fetch at {fetch_edge}")
                holds.append(fetch_edge + 1 - s + 4)
            sample["hold_max"] = max(holds, default=None)
        self.position_latencies = [s.get("hold_max") for s in core.samples]


# studies of the interface claims
#
# The studies set the accumulators directly between edges, which is what an
# accumulator load does one edge earlier. Rates stay 0, so every fetch of a
# beam sees exactly the whole delay that the study asks for.


def _run_study(taps, changes, edges, max_delay=MAX_DELAY, seed=0):
    """changes maps an edge to (beam, whole delay) pairs set before that edge."""
    rng = random.Random(seed)
    core = Core(taps, max_delay, strict=False)
    for e in range(edges):
        for b, whole in changes.get(e, ()):
            core.acc[b] = whole << 22
        core.step((1, 0, rng.getrandbits(128)), (0, None), None, 1)
    return core


def _outputs_missed(core):
    per_beam = {}
    for u, b, _ in core.miss_log:
        per_beam.setdefault(b, set()).add(u)
    return per_beam


def study_steps(taps, sequence):
    """Worst count of one beam's outputs with a missing tap after a sequence of
    steps at consecutive fetch slots, over all twenty phases of the fetch and
    word rounds and all four word alignments of the delay."""
    worst = 0
    for when in range(20):
        start = {b: 40 + b % 4 + b // 4 for b in range(BEAMS)}
        changes = {1: list(start.items())}
        total = 0
        for i, step in enumerate(sequence):
            total += step
            changes[100 + when + 5 * i] = [(b, w + total) for b, w in start.items()]
        core = _run_study(taps, changes, 200 + 5 * len(sequence))
        worst = max([worst] + [len(v) for v in _outputs_missed(core).values()])
    return worst


def study_walk(taps, steps, low=0, high=1022, edges=12000, seed=1):
    """Outputs with a missing tap while every beam's whole delay takes a random
    step from `steps` at each of its fetch slots."""
    rng = random.Random(seed)
    whole = [rng.randint(low, high) for _ in range(BEAMS)]
    changes = {1: list(enumerate(whole))}
    for e in range(40, edges):
        j = e % 5
        if j < 4:
            for q in range(PARTITIONS):
                b = 4 * q + j
                whole[b] = min(max(whole[b] + rng.choice(steps), low), high)
                changes.setdefault(e, []).append((b, whole[b]))
    core = _run_study(taps, changes, edges, seed=seed)
    return sum(len(v) for v in _outputs_missed(core).values()), edges * BEAMS


def study_overwrite(taps, whole, edges=1400, seed=0):
    """Reads that find their word overwritten, with the delay clamp lifted.
    The delay comes from the delay table here, since an accumulator holds at
    most 512 pixels."""
    rng = random.Random(seed)
    core = Core(taps, max_delay=1 << 40, strict=False)
    for part in core.partitions:
        part.delay[:4] = [whole << 22] * 4
    for e in range(edges):
        core.step((1, 0, rng.getrandbits(128)), (0, None), None, 1)
    return core.stats["overwritten_reads"], core.stats["reads"], len(core.miss_log)


def main():
    taps_list = [int(a) for a in sys.argv[1:]] or [3, 4, 5, 6]
    for taps in taps_list:
        print(f"TAPS {taps}, window of {window_words(taps)} words")
        for step in range(-8, 9):
            if step:
                worst = study_steps(taps, [step])
                print(f"  single step {step:+d}: "
                      + (f"missing taps in up to {worst} outputs" if worst else "always served"))
        for sequence in ([1] * 8, [-2] * 8, [2, 2], [2, 2, 2], [2, 2, 2, 2], [1, 2, 2],
                         [2, 1, 2], [2, 2, 1], [3, 3], [-3, -3]):
            worst = study_steps(taps, sequence)
            print(f"  steps {sequence}: missing taps in up to {worst} outputs")
        for steps in ([-1, 0, 1], [-2, -1, 0, 1], [-1, 0, 1, 2], [-2, -1, 0, 1, 2], [2], [-2]):
            missed, total = study_walk(taps, steps)
            print(f"  random steps from {steps}: {missed} of {total} outputs miss a tap")
        missed, total = study_walk(taps, [-2, -1, 0, 1], low=0, high=12)
        print(f"  random steps from [-2, -1, 0, 1] with W 0 to 12: {missed} of {total} outputs miss a tap")
        for whole in range(1021, 1027):
            bad, reads, misses = study_overwrite(taps, whole)
            print(f"  W {whole}: {bad} of {reads} reads find their word overwritten, {misses} missing taps")


if __name__ == "__main__":
    main()
