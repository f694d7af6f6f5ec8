#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import uba_model as m

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# REGISTERS
ID = 0x000
DOMAIN_STATUS = 0x004
DELIMITER_LO = 0x100
DELIMITER_HI = 0x104
TOLERANCE = 0x108
RX_CONTROL = 0x10C
RX_HIT_COUNT = 0x110
RX_DROP_COUNT = 0x114
WINDOW = 0x200
LATE = 0x204
KP = 0x208
KI = 0x20C
THRESHOLD = 0x210
STATE_ONU = 0x214
STATE_COMMAND = 0x218
STATE_LO = 0x21C
STATE_HI = 0x220
SYS_STATUS = 0x224
TIME_BASE = 0x228
RX_OFFSET = 0x22C
UNSOLICITED_COUNT = 0x230
ABSENT_COUNT = 0x234
LATE_COUNT = 0x238
TRUNCATED_COUNT = 0x23C
REPORT_DROP_COUNT = 0x240
PHASE_TABLE = 0x300

# RECORD KINDS
ACTION = 1
WORD = 2
GRANT = 3
REPORT = 4
BEAT = 5
CANDIDATE = 6
BURST = 7
END = 0xFF

# ACTIONS
WRITE = 1
READ = 2
STATE_CHECK = 3
STATE_CLEAR = 4
STATE_ANY = 5
EPOCH = 6
CALIBRATE = 7
SEGMENT = 8
WAIT_SEGMENT = 9
DRAIN = 10
READY = 11
RESET = 12
HOLD_RESET = 13
RX_CLOCK = 14
STOP_RX = 15
SCAN = 16
STOP_RESUME = 17
STATE_COUNTS = 18
APB_PULSE = 19
ADJACENT_DRIFT = 20

# READ AND WRITE MODES
ERROR = 1
FIRST_CYCLE = 2
TIMEOUT = 4
NONZERO = 8
UNCHECKED = 16
RETRY = 32
EITHER = 64

# READY MODES
HIGH = 0
LOW = 1
RANDOM = 2
ALTERNATE = 3

SYS_RESET = 0
RX_RESET = 1
APB_RESET = 2

# bench time estimates in SerDes words, generous so that segments never start late
COST_DOMAIN = 100
COST_PCLK = 30
COST_CALIBRATE = 120
SEGMENT_MARGIN = 150


def choose_delimiter():
    generator = random.Random(2024)
    best = None
    for _ in range(3000):
        candidate = generator.getrandbits(64)
        if m.popcount(candidate) != 32:
            continue
        worst = 64
        for shift in range(1, 64):
            worst = min(worst, m.popcount((candidate >> shift) ^ candidate),
                        m.popcount(((candidate << shift) & m.MASK64) ^ candidate))
        if best is None or worst > best[0]:
            best = (worst, candidate)
    return best[1]


DELIMITER = choose_delimiter()


class Segment:
    def __init__(self, scenario, number, base):
        self.scenario = scenario
        self.number = number
        self.base = base
        self.cursor = base + 2
        self.end = base + 2
        self.grants = []
        self.bursts = []
        self.random = scenario.random

    def place(self, first, offset, phase, errors, length, payload=None):
        line = self.scenario.model.line
        delimiter = self.scenario.model.config.delimiter
        for bit in self.random.sample(range(64), errors):
            delimiter ^= 1 << bit
        start = first * 64 + offset
        line.put_bits(start, delimiter, 64)
        for index in range(length):
            word = payload[index] if payload else self.random.getrandbits(64)
            line.put_bits(start + 64 * (index + 1), word, 64)
        last = (start + 64 * (length + 1) - 1) // 64
        line.touch(first - 1, last + 1)
        for position in range(first - 1, last + 2):
            line.phases.setdefault(position, self.random.randrange(self.scenario.phases))
        if phase is not None:
            line.phases[first] = phase
        self.end = max(self.end, last + 2)
        return last

    def burst(self, onu, length, offset=None, phase=None, errors=0, deviation=0, gap=2,
              first=None, granted=True, payload=None):
        if offset is None:
            offset = self.random.randrange(64)
        if first is None:
            first = self.cursor
        last = self.place(first, offset, phase, errors, length, payload)
        start = first - deviation
        if granted:
            self.grant(onu, length, start)
        self.bursts.append((first, last, onu, length, start))
        self.cursor = last + 1 + gap
        return start

    def grant(self, onu, length, start, noise=0):
        entry = 1 << 62 | (onu & 0xFF) << 54 | (length & 0xFFF) << 40 | (start & m.MASK32)
        self.grants.append((entry | noise, (onu, length, start)))

    def raw(self, entry):
        self.grants.append((entry, None))

    def idle(self, count):
        self.cursor += count
        self.end = max(self.end, self.cursor)


class Scenario:
    def __init__(self, name, phases=16):
        self.name = name
        self.random = random.Random(name)
        self.model = m.Model()
        self.records = []
        self.segments = 0
        self.clock = 0
        self.phases = phases
        self.candidates = 0
        self.pending = None

    # RECORDS
    def record(self, kind, value):
        self.records.append(kind << 120 | value)

    def action(self, op, a=0, b=0, c=0):
        self.record(ACTION, op << 112 | (a & 0xFFFF) << 96 | (b & m.MASK32) << 64 | (c & m.MASK64))

    # APB
    def cost(self, address):
        return COST_PCLK if address < 0x100 else COST_DOMAIN

    def write(self, address, value, mode=0):
        self.action(WRITE, address, value, mode)
        self.clock += self.cost(address)
        if mode & ERROR:
            return
        config = self.model.config
        if address == DELIMITER_LO:
            config.delimiter = (config.delimiter & ~m.MASK32) | value
        elif address == DELIMITER_HI:
            config.delimiter = (config.delimiter & m.MASK32) | value << 32
        elif address == TOLERANCE:
            config.tolerance = value & 0x7F
        elif address == RX_CONTROL:
            config.enable = value & 1
        elif address == WINDOW:
            config.window = value & 0xFFFF
        elif address == LATE:
            config.late = value & 0xFFFF
        elif address == KP:
            config.kp = value & 0xFFFF
        elif address == KI:
            config.ki = value & 0xFFFF
        elif address == THRESHOLD:
            config.threshold = value & 0x7FFFFFFF
        elif PHASE_TABLE <= address < PHASE_TABLE + 0x100:
            config.phase_table[(address - PHASE_TABLE) // 4] = value & 0x3F

    def read(self, address, expected=0, mode=0):
        self.action(READ, address, expected, mode)
        self.clock += self.cost(address)

    def counters(self):
        model = self.model
        self.read(UNSOLICITED_COUNT, model.unsolicited)
        self.read(ABSENT_COUNT, model.absent)
        self.read(LATE_COUNT, model.late)
        self.read(TRUNCATED_COUNT, model.truncated)
        self.read(REPORT_DROP_COUNT, model.report_drop)
        self.read(RX_HIT_COUNT, model.hits & 0xFFFF)

    def check_state(self, onu):
        self.action(STATE_CHECK, onu, 0, self.model.state_word(onu))
        self.clock += 4 * COST_DOMAIN

    def clear_state(self, onu):
        self.action(STATE_CLEAR, onu)
        self.model.clear_state(onu)
        self.clock += 2 * COST_DOMAIN

    def any_state(self, onu, first):
        history = self.model.history[onu]
        words = history[first - 1:] if first > 0 else [0] + history
        for word in words:
            self.record(CANDIDATE, word)
        self.action(STATE_ANY, onu, self.candidates, len(words))
        self.candidates += len(words)
        self.clock += 4 * COST_DOMAIN

    # SET-UP
    def setup(self, tolerance=2, window=8, late=4, kp=0, ki=0, threshold=0, table=True):
        self.write(DELIMITER_LO, DELIMITER & m.MASK32)
        self.write(DELIMITER_HI, DELIMITER >> 32)
        self.write(TOLERANCE, tolerance)
        self.write(RX_CONTROL, 1)
        self.sys_setup(window, late, kp, ki, threshold, table)

    def sys_setup(self, window=8, late=4, kp=0, ki=0, threshold=0, table=True):
        self.write(WINDOW, window)
        self.write(LATE, late)
        self.write(KP, kp & 0xFFFF)
        self.write(KI, ki & 0xFFFF)
        self.write(THRESHOLD, threshold)
        if table:
            for code in range(self.phases):
                self.write(PHASE_TABLE + 4 * code, self.random.randrange(64))

    def epoch(self, value, step=None, aligned=False):
        model = self.model
        self.action(EPOCH, int(aligned), value)
        if model.position is not None:
            model.run(max(model.position, self.clock))
        model.position = value
        self.clock = value + 20
        if step is None:
            model.offset_report(m.ANY_OFFSET)
        else:
            model.offset_report(m.OFFSET_STEP, step)

    def calibrate(self):
        model = self.model
        model.run(max(model.position, self.clock))
        model.grant_windows_clear(self.clock - 50, self.clock + COST_CALIBRATE + 200)
        self.action(CALIBRATE)
        model.unsolicited += 1
        model.hits += 1
        self.clock += COST_CALIBRATE

    def drain(self, cycles=300):
        self.action(DRAIN, 0, cycles)
        self.clock += cycles * 3 // 4 + 10
        if self.model.position is not None:
            self.model.run(max(self.model.position, self.clock))

    def ready(self, which, mode):
        self.action(READY, which, mode)

    # SEGMENTS
    def segment(self, margin=0):
        grants_time = 64
        base = self.clock + SEGMENT_MARGIN + grants_time + margin
        segment = Segment(self, self.segments, base)
        self.segments += 1
        return segment

    def send(self, segment, blocking=True, cut=None, full=False):
        model = self.model
        model.run(max(model.position, self.clock))
        for entry, grant in segment.grants:
            self.record(GRANT, segment.number << 112 | entry)
            if grant is not None:
                model.add_grant(*grant)
        end = segment.end if cut is None else cut
        self.record_words(segment, end)
        self.action(SEGMENT, segment.number, segment.base, (0 if blocking else 1) | (2 if full else 0))
        self.pending = end
        if blocking:
            self.wait_segment()
        else:
            self.clock = segment.base
        return segment

    def record_words(self, segment, end):
        model = self.model
        for position in [p for p in model.line.words if p >= end]:
            if position < segment.end:
                del model.line.words[position]
        position = segment.base
        while position < end:
            data = model.line.word(position)
            phase = model.line.phase(position)
            repeat = 1
            while (position + repeat < end and repeat < 0xFFFF
                   and model.line.word(position + repeat) == data
                   and model.line.phase(position + repeat) == phase):
                repeat += 1
            self.record(WORD, segment.number << 112 | repeat << 96 | phase << 64 | data)
            position += repeat

    # rx_clk stops before the word at stop for count words. The segment begins with the last lead words
    # taken before the stop, which are still in the receive pipeline and are read after the restart.
    # With command set, a state read of STATE_ONU starts that many words before the restart.
    def stop_resume(self, segment, stop, count, lead=0, command=0):
        model = self.model
        assert segment.base == stop + count - lead and not segment.grants
        model.run(stop - lead)
        self.record_words(segment, segment.end)
        self.action(STOP_RESUME, segment.number, stop, command << 48 | lead << 32 | count)
        model.offset_report(m.OFFSET_STEP, count)
        self.pending = segment.end
        self.wait_segment()

    def run_segment(self):
        self.model.run(self.pending)

    def wait_segment(self):
        self.model.run(self.pending)
        self.action(WAIT_SEGMENT)
        self.clock = max(self.clock, self.pending) + 4

    def reset(self, which, cut=None):
        config = self.model.config
        self.action(RESET, which, config.window, config.tolerance)
        if which == SYS_RESET:
            self.model.cut_sys(cut)
            self.clock = cut + 1200
            self.model.position = self.clock
            self.model.offset_report(m.ANY_OFFSET)
        elif which == RX_RESET:
            self.model.cut_rx(cut, 40)
            self.model.hits = 0
            self.model.offset_report(m.ZERO_OFFSET)
            self.clock = cut + 800
        else:
            self.clock += 600

    # OUTPUT
    def write_file(self):
        model = self.model
        for report in model.reports:
            kind = report.word >> 60
            value = (report.era << 116 | int(report.prefix) << 115 | report.mode << 112
                     | report.aux << 96 | report.mark << 64 | report.word)
            assert kind
            self.record(REPORT, value)
        for beat in model.beats:
            value = (beat.era << 116 | int(beat.prefix) << 115 | int(beat.truncate) << 114
                     | int(beat.last) << 73 | int(beat.error) << 72 | beat.onu << 64 | beat.data)
            self.record(BEAT, value)
        self.action(0)
        self.record(END, 0)
        path = os.path.join(CASES, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/make_cases.py\n")
            for value in self.records:
                handle.write("%032x\n" % value)
        return len(self.records)


def report_count(model, kind):
    return sum(1 for report in model.reports if report.word >> 60 == kind)


# WORKLOAD
def workload():
    scenario = Scenario("workload")
    scenario.setup(tolerance=3, window=1, late=0, kp=3, ki=1, threshold=8000)
    scenario.epoch(0x3A000000)
    scenario.calibrate()

    segment = scenario.segment()
    onus = [3, 4, 17, 18, 64, 65, 128, 129, 200, 255, 0, 1]
    count = 40
    deviations = [1] * 3 + [0] * (count - 8) + [-1] * 5
    start_beats = len(scenario.model.beats)
    spans = []
    for index in range(count):
        length = [0, 1, 2, 3][index] if index < 4 else scenario.random.randrange(4, 64)
        changes = index + 1 < count and deviations[index + 1] < deviations[index]
        offset = 0 if changes else scenario.random.randrange(1, 64)
        first = segment.cursor
        segment.burst(scenario.random.choice(onus), length, offset=offset,
                      errors=scenario.random.randrange(4), deviation=deviations[index])
        spans.append((first, segment.cursor, length, first + (1 if offset else 0)))
    scenario.send(segment)
    scenario.drain(400)

    model = scenario.model
    assert model.late == 3 and model.unsolicited == 1 and model.absent == 0
    assert report_count(model, m.DRIFT) >= 3
    beat = start_beats
    for first, following, length, mark in spans:
        scenario.record(BURST, (following - first) << 96 | (mark & m.MASK32) << 64 | beat << 24 | length)
        beat += length
    scenario.counters()
    scenario.read(RX_DROP_COUNT, 0)
    scenario.read(SYS_STATUS, 0x3)
    for onu in (3, 4, 128, 255):
        scenario.check_state(onu)
    return scenario


# BACKPRESSURE
def backpressure():
    scenario = Scenario("backpressure")
    scenario.setup(tolerance=2, window=2, late=1, kp=1, ki=1, threshold=20000)
    scenario.epoch(0x00100000)
    scenario.calibrate()

    for mode, count in ((RANDOM, 24), (ALTERNATE, 12)):
        scenario.ready(0, mode)
        scenario.ready(1, mode)
        segment = scenario.segment()
        for index in range(count):
            segment.burst(scenario.random.randrange(256), scenario.random.randrange(1, 48),
                          deviation=scenario.random.choice([-2, -1, 0, 1, 2]) if index % 3 else 0,
                          gap=10 + scenario.random.randrange(4))
        scenario.send(segment)
        scenario.drain(600)

    scenario.ready(0, HIGH)
    scenario.ready(1, HIGH)
    scenario.drain(200)

    # payload held low past the buffer size
    scenario.ready(1, LOW)
    scenario.model.payload_hold = 0
    segment = scenario.segment()
    for length in (300, 300, 300, 200):
        segment.burst(21, length, gap=8)
    scenario.send(segment)
    scenario.drain(400)
    scenario.read(TRUNCATED_COUNT, 1)
    scenario.ready(1, HIGH)
    scenario.model.payload_hold = None
    scenario.drain(1600)

    # report queue held full
    scenario.ready(0, LOW)
    scenario.model.report_hold = 0
    segment = scenario.segment()
    for index in range(80):
        segment.burst(0, 0, granted=False, gap=2)
    scenario.send(segment)
    scenario.drain(300)
    assert scenario.model.report_drop == 15
    scenario.read(REPORT_DROP_COUNT, 15)
    scenario.ready(0, HIGH)
    scenario.model.report_hold = None
    scenario.drain(300)

    # payload low for a long time, then alternating
    scenario.ready(1, LOW)
    segment = scenario.segment()
    for index in range(6):
        segment.burst(90 + index, 40, gap=4)
    scenario.send(segment)
    scenario.drain(2000)
    scenario.ready(1, ALTERNATE)
    scenario.drain(800)
    scenario.ready(1, HIGH)

    scenario.counters()
    scenario.check_state(21)
    return scenario


# GRANTS
def grants():
    scenario = Scenario("grants")
    scenario.setup(tolerance=2, window=8, late=4, kp=0, ki=0, threshold=0)
    scenario.epoch(0xFFFFF000)
    scenario.calibrate()

    # window edges, late, absent by words, ignored bits, kinds 00 and 11
    segment = scenario.segment()
    for deviation in (-8, -4, 0, 4, 5, 8):
        segment.burst(40 + deviation, 3, deviation=deviation, gap=40)
    start = segment.burst(50, 2, deviation=-9, gap=40)
    segment.burst(51, 2, deviation=9, gap=40)
    segment.raw(0x0 << 62 | 0x123456789AB)
    segment.grant(52, 5, segment.cursor)
    segment.raw(0x3 << 62 | 0xFFFF_FFFF_FFFF)
    segment.idle(60)
    segment.grant(53, 2, segment.cursor, noise=0x3 << 52 | 0xFF << 32)
    segment.burst(53, 2, deviation=0, gap=40, granted=False)
    for index in range(17):
        segment.grant(33, 0, segment.cursor)
        segment.idle(20)
    scenario.send(segment)
    scenario.drain()
    model = scenario.model
    assert model.absent == 2 + 1 + 17 and model.late == 2, (model.absent, model.late)
    scenario.read(TIME_BASE, 0, NONZERO)
    scenario.read(RX_OFFSET, 0, NONZERO)

    # grant queue full
    segment = scenario.segment()
    segment.idle(300)
    for index in range(70):
        segment.grant(99, 0, segment.cursor)
        segment.idle(20)
    segment.idle(20)
    scenario.send(segment, full=True)
    scenario.drain()

    # stray hit 1000 words before a grant
    segment = scenario.segment()
    stray = segment.cursor
    segment.burst(0, 4, granted=False, gap=2, offset=11)
    segment.idle(1000 - (segment.cursor - stray))
    segment.burst(60, 6, deviation=0, first=stray + 1000)
    scenario.send(segment)
    scenario.drain()

    # absent by time base while rx_clk stops
    segment = scenario.segment()
    segment.burst(61, 3, deviation=0)
    stop = segment.cursor + 40
    segment.grant(62, 0, stop + 100)
    segment.grant(63, 0, stop + 160)
    after = stop + 400 + 900
    segment.grant(64, 5, after)
    scenario.send(segment, cut=stop)
    scenario.model.run(stop)
    scenario.action(STOP_RX, 0, 400, 2)
    scenario.model.offset_report(m.OFFSET_STEP, 400)
    scenario.clock = stop + 400
    scenario.calibrate()
    segment = scenario.segment()
    assert segment.base < after - 20, (segment.base, after)
    segment.burst(64, 5, deviation=0, first=after, granted=False)
    scenario.send(segment)
    scenario.drain()

    # epoch with grants queued
    segment = scenario.segment()
    for index in range(3):
        segment.grant(70 + index, 1, segment.base + 2000 + 30 * index)
    scenario.send(segment)
    scenario.epoch(scenario.clock + 100000, step=0x7FFF)
    scenario.calibrate()
    segment = scenario.segment()
    for index in range(5):
        segment.burst(80 + index, 8, deviation=scenario.random.randrange(-3, 4), gap=30)
    scenario.send(segment)
    scenario.drain()

    # epoch far back, so that the offset step saturates low
    scenario.epoch(scenario.clock - 0x100000, step=-0x8000)
    scenario.calibrate()

    # delimiters inside an open burst are ignored
    segment = scenario.segment()
    for index in range(3):
        words = [scenario.random.getrandbits(64) for _ in range(8)]
        words[2 + index] = DELIMITER
        segment.burst(90 + index, 8, deviation=index - 1, gap=30, payload=words)
    scenario.send(segment)
    scenario.drain()

    scenario.counters()
    scenario.read(SYS_STATUS, 0x3)
    for onu in (33, 40, 50, 51, 52, 62):
        scenario.check_state(onu)
    scenario.check_state(99)
    return scenario


# SWEEP
def sweep():
    scenario = Scenario("sweep")
    scenario.setup(tolerance=4, window=4, late=4, table=False)
    scenario.write(PHASE_TABLE + 4 * 5, 17)
    scenario.write(PHASE_TABLE + 4 * 9, 63)
    scenario.epoch(0x80000000)
    scenario.calibrate()

    segment = scenario.segment()
    position = segment.cursor + 8
    for step in range(140):
        relative = step - 70
        first = position + relative // 64
        offset = relative % 64
        segment.burst(0x5A, 3, offset=offset, phase=5, deviation=first - position, first=first)
        position += 16
    segment.cursor = position
    scenario.send(segment)
    scenario.drain()
    stamps = [r.word & m.MASK32 for r in scenario.model.reports if r.word >> 60 == m.TIME_STAMP]
    assert all(m.to_signed(b - a, 32) == 64 for a, b in zip(stamps, stamps[1:])), stamps

    # tolerance edges
    for tolerance in (4, 0):
        scenario.write(TOLERANCE, tolerance)
        segment = scenario.segment()
        for errors in list(range(tolerance + 2)) * 3:
            segment.burst(0x21, 2, phase=9, errors=errors, gap=20)
        scenario.send(segment)
        scenario.drain()

    # every offset without errors at zero tolerance
    segment = scenario.segment()
    for offset in range(64):
        segment.burst(0x24, 1, offset=offset, phase=9, gap=10)
    scenario.send(segment)
    scenario.drain()

    # periodic delimiter, so that several offsets match and the lowest wins
    scenario.write(DELIMITER_LO, 0x0F0F0F0F)
    scenario.write(DELIMITER_HI, 0x0F0F0F0F)
    scenario.write(TOLERANCE, 4)
    segment = scenario.segment()
    for index in range(6):
        segment.burst(0x23, 2, offset=8 + 9 * index, phase=5, gap=20)
    scenario.send(segment)
    scenario.drain()
    scenario.write(DELIMITER_LO, DELIMITER & m.MASK32)
    scenario.write(DELIMITER_HI, DELIMITER >> 32)
    stamps = [r.word for r in scenario.model.reports if r.word >> 52 == 0x123]
    assert all((word & m.MASK32) % 4096 != 64 * (8 + 9 * index) + 17 for index, word in enumerate(stamps)), stamps

    # correlator disabled
    scenario.write(RX_CONTROL, 0)
    segment = scenario.segment()
    segment.burst(0x22, 2, gap=20)
    scenario.send(segment)
    scenario.write(RX_CONTROL, 1)
    scenario.drain()
    model = scenario.model
    assert model.absent == 3 + 3 + 1 and model.unsolicited == 1, (model.absent, model.unsolicited)

    scenario.counters()
    scenario.check_state(0x21)
    scenario.check_state(0x5A)
    return scenario


# DRIFT
def drift():
    scenario = Scenario("drift")
    scenario.setup(tolerance=2, window=8, late=8, kp=2, ki=3, threshold=50000, table=False)
    scenario.epoch(0x12345678)
    scenario.calibrate()

    segment = scenario.segment()
    for step in range(60):
        deviation = -2000 + step * 110
        segment.burst(7, step % 3, offset=(deviation % 4096) // 64,
                      deviation=deviation // 4096, phase=0, gap=20)
        segment.burst(8, 1, offset=(-deviation % 4096) // 64,
                      deviation=-deviation // 4096, phase=0, gap=20)
    scenario.send(segment)
    scenario.drain()
    assert report_count(scenario.model, m.DRIFT) >= 8
    scenario.check_state(7)
    scenario.check_state(8)

    # saturation at both ends
    scenario.write(THRESHOLD, 0)
    scenario.write(KP, 0x7FFF)
    scenario.write(KI, 0x7FFF)
    segment = scenario.segment()
    for index in range(3):
        segment.burst(9, 0, offset=5, deviation=8, gap=20)
    scenario.send(segment)
    scenario.drain()
    assert scenario.model.states[9].integrator == (1 << 31) - 1
    scenario.check_state(9)
    segment = scenario.segment()
    for index in range(5):
        segment.burst(9, 0, offset=0, phase=0, deviation=-8, gap=20)
    scenario.send(segment)
    scenario.drain()
    assert scenario.model.states[9].integrator == -(1 << 31)
    scenario.check_state(9)
    scenario.write(KI, 0x8000)
    segment = scenario.segment()
    for index in range(4):
        segment.burst(9, 0, offset=0, phase=0, deviation=-8, gap=20)
    scenario.send(segment)
    scenario.drain()
    assert scenario.model.states[9].integrator == (1 << 31) - 1
    scenario.check_state(9)

    # clear and restart
    scenario.clear_state(9)
    scenario.check_state(9)
    scenario.clear_state(7)
    scenario.check_state(7)
    scenario.write(KP, 0xFFFE)
    scenario.write(KI, 0x0003)
    scenario.write(THRESHOLD, 9000)
    segment = scenario.segment()
    for step in range(30):
        segment.burst(7, 1, offset=step * 2, deviation=0, phase=0, gap=20)
        segment.burst(9, 0, offset=63 - step, deviation=-1, phase=0, gap=20)
    scenario.send(segment)
    scenario.drain()
    scenario.check_state(7)
    scenario.check_state(9)

    # threshold edges, one fresh ONU per burst so that P = e
    scenario.write(KP, 1)
    scenario.write(KI, 0)
    onu = 100
    for threshold in (1009, 1017, 1021, 1024, 1025, 1088, 1089):
        scenario.write(THRESHOLD, threshold)
        segment = scenario.segment()
        for offset, deviation in ((16, 0), (17, 0), (47, -1), (48, -1)):
            segment.burst(onu, 0, offset=offset, phase=0, deviation=deviation, gap=20)
            onu += 1
        scenario.send(segment)
        scenario.drain(60)
    scenario.check_state(100)
    scenario.check_state(103)

    # a late burst with a negative report, followed by its late count
    scenario.write(KP, 0xFFFF)
    scenario.write(LATE, 0)
    scenario.write(THRESHOLD, 1000)
    segment = scenario.segment()
    for onu in (130, 131):
        segment.burst(onu, 0, offset=5, phase=0, deviation=1, gap=20)
    scenario.send(segment)
    scenario.drain(60)
    scenario.check_state(130)
    scenario.counters()
    return scenario


# FORWARDING
def forwarding():
    scenario = Scenario("forwarding")
    scenario.setup(tolerance=2, window=0, late=0, kp=5, ki=7, threshold=40000)
    scenario.epoch(0x00ABC000)
    scenario.calibrate()
    model = scenario.model

    # earlier state of ONU 6 for the clear below
    segment = scenario.segment()
    for index in range(3):
        segment.burst(6, 1, gap=4)
    scenario.send(segment)
    scenario.drain()

    # drift updates 2 to 8 words apart
    first = {onu: len(model.history[onu]) for onu in (4, 5, 133)}
    segment = scenario.segment()
    for index in range(360):
        onu = scenario.random.choice([5] * 8 + [4, 133])
        spacing = scenario.random.choice([2, 2, 2, 2, 3, 4, 5, 6, 7, 8])
        length = scenario.random.randrange(0, min(2, spacing - 1))
        start = segment.cursor
        segment.burst(onu, length, gap=0)
        segment.cursor = start + spacing
    scenario.send(segment, blocking=False)
    scenario.run_segment()
    scenario.any_state(5, first[5])
    scenario.check_state(6)
    scenario.clear_state(6)
    scenario.check_state(6)
    scenario.any_state(4, first[4])
    scenario.any_state(5, first[5])
    scenario.any_state(133, first[133])
    scenario.wait_segment()
    scenario.drain()
    assert model.states[5].updates == 255
    for onu in (4, 5, 6, 133):
        scenario.check_state(onu)

    # late bursts and absent grants of one ONU
    scenario.write(WINDOW, 2)
    scenario.write(LATE, 0)
    first = {onu: len(model.history[onu]) for onu in (9, 10)}
    segment = scenario.segment()
    start = segment.cursor + 4
    for index in range(40):
        if scenario.random.randrange(4) == 0:
            segment.grant(9, 0, start)
        else:
            deviation = scenario.random.choice([-2, 1, 2, 2])
            segment.burst(scenario.random.choice([9, 9, 9, 10]), 0, deviation=deviation, gap=0,
                          first=start + deviation)
        start += 6
    segment.cursor = start
    scenario.send(segment, blocking=False)
    scenario.run_segment()
    scenario.any_state(9, first[9])
    scenario.any_state(10, first[10])
    scenario.any_state(9, first[9])
    scenario.wait_segment()
    scenario.drain()
    assert model.states[9].late == 15
    scenario.check_state(9)
    scenario.check_state(10)

    scenario.counters()
    return scenario


# RESETS
def traffic(scenario, count, onus, long_last=0):
    segment = scenario.segment()
    gap = 2 * scenario.model.config.window + 4
    for index in range(count):
        segment.burst(scenario.random.choice(onus), scenario.random.randrange(1, 60),
                      deviation=scenario.random.choice([-1, 0, 0, 1]), gap=gap)
    if long_last:
        first = segment.cursor
        segment.burst(onus[0], long_last, deviation=0, gap=gap)
        return segment, first
    return segment, None


def reset_sys():
    scenario = Scenario("reset_sys")
    scenario.setup(tolerance=2, window=3, late=1, kp=1, ki=2, threshold=10000)
    scenario.epoch(0x00000100)
    scenario.calibrate()
    segment, first = traffic(scenario, 12, [3, 4, 5], long_last=300)
    cut = first + 150
    scenario.send(segment, blocking=False, cut=cut)
    scenario.read(WINDOW, 3)
    scenario.read(DELIMITER_LO, DELIMITER & m.MASK32)
    scenario.reset(SYS_RESET, cut)

    scenario.read(WINDOW, 8)
    scenario.read(SYS_STATUS, 0x3)
    scenario.read(RX_DROP_COUNT, 0, NONZERO)
    scenario.read(DELIMITER_LO, DELIMITER & m.MASK32)
    scenario.check_state(3)
    scenario.sys_setup(window=3, late=1, kp=1, ki=2, threshold=10000)
    scenario.calibrate()
    segment, first = traffic(scenario, 12, [3, 4, 6])
    scenario.send(segment)
    scenario.drain()
    scenario.counters()
    scenario.check_state(3)
    scenario.check_state(5)
    return scenario


def reset_rx():
    scenario = Scenario("reset_rx")
    scenario.setup(tolerance=2, window=4, late=2, kp=1, ki=1, threshold=8000)
    scenario.epoch(0xFFFFF300)
    scenario.calibrate()
    segment, first = traffic(scenario, 8, [11, 12], long_last=300)
    cut = first + 150
    segment.grant(13, 0, first + 320)
    segment.grant(14, 0, first + 360)
    after = cut + 2600
    for index in range(6):
        segment.grant(15 + index % 2, 4 + index, after + 40 * index)
    scenario.send(segment, blocking=False, cut=cut)
    scenario.read(TOLERANCE, 2)
    scenario.reset(RX_RESET, cut)

    scenario.read(RX_HIT_COUNT, 0)
    scenario.read(TOLERANCE, 0)
    scenario.read(WINDOW, 4)
    scenario.write(DELIMITER_LO, DELIMITER & m.MASK32)
    scenario.write(DELIMITER_HI, DELIMITER >> 32)
    scenario.write(TOLERANCE, 2)
    scenario.write(RX_CONTROL, 1)
    scenario.calibrate()
    segment = scenario.segment()
    assert segment.base < after - 20, (segment.base, after)
    for index in range(6):
        segment.burst(15 + index % 2, 4 + index, first=after + 40 * index,
                      deviation=scenario.random.choice([-1, 0, 1]), gap=3, granted=False)
    scenario.send(segment)
    scenario.drain()
    model = scenario.model
    assert model.absent == 2 and model.truncated == 1, (model.absent, model.truncated)
    scenario.counters()
    for onu in (11, 13, 15, 16):
        scenario.check_state(onu)
    return scenario


def reset_apb():
    scenario = Scenario("reset_apb")
    scenario.setup(tolerance=2, window=3, late=1, kp=2, ki=1, threshold=12000)
    scenario.epoch(0x40000000)
    scenario.calibrate()
    segment, first = traffic(scenario, 30, [20, 21, 22])
    scenario.send(segment, blocking=False)
    scenario.read(WINDOW, 3)
    scenario.reset(APB_RESET)
    scenario.read(PHASE_TABLE + 4 * 63, 0, UNCHECKED)
    scenario.read(WINDOW, 3)
    scenario.read(DELIMITER_HI, DELIMITER >> 32)
    scenario.read(KP, 2)
    scenario.wait_segment()
    scenario.drain()
    scenario.counters()
    for onu in (20, 21, 22):
        scenario.check_state(onu)
    return scenario


# APB
def apb():
    scenario = Scenario("apb")
    read = scenario.read
    for address, value in ((ID, 0x55424101), (DOMAIN_STATUS, 0)):
        read(address, value, FIRST_CYCLE)
    for address in (DELIMITER_LO, DELIMITER_HI, TOLERANCE, RX_CONTROL, RX_HIT_COUNT, RX_DROP_COUNT):
        read(address, 0)
    for address, value in ((WINDOW, 8), (LATE, 4), (KP, 0), (KI, 0), (THRESHOLD, 0), (STATE_ONU, 0),
                           (STATE_LO, 0), (STATE_HI, 0), (SYS_STATUS, 0), (TIME_BASE, 0), (RX_OFFSET, 0),
                           (UNSOLICITED_COUNT, 0), (ABSENT_COUNT, 0), (LATE_COUNT, 0),
                           (TRUNCATED_COUNT, 0), (REPORT_DROP_COUNT, 0)):
        read(address, value)
    for code in range(64):
        read(PHASE_TABLE + 4 * code, 0)

    # fields
    fields = ((DELIMITER_LO, m.MASK32), (DELIMITER_HI, m.MASK32), (TOLERANCE, 0x7F),
              (WINDOW, 0xFFFF), (LATE, 0xFFFF), (KP, 0xFFFF), (KI, 0xFFFF), (THRESHOLD, 0x7FFFFFFF),
              (STATE_ONU, 0xFF), (PHASE_TABLE, 0x3F), (PHASE_TABLE + 4 * 37, 0x3F), (PHASE_TABLE + 0xFC, 0x3F))
    for pattern in (m.MASK32, 0xA5A5A5A5, 0x5A5A5A5A):
        for address, mask in fields:
            scenario.write(address, pattern)
        for address, mask in fields:
            read(address, pattern & mask)
    for address, mask in fields:
        scenario.write(address, 0)

    # enable only while no idle word can match
    scenario.write(DELIMITER_LO, 0xA5A5A5A5)
    scenario.write(DELIMITER_HI, 0xA5A5A5A5)
    scenario.write(RX_CONTROL, m.MASK32)
    read(RX_CONTROL, 1)
    scenario.write(RX_CONTROL, 0)
    read(RX_CONTROL, 0)
    scenario.write(DELIMITER_LO, 0)
    scenario.write(DELIMITER_HI, 0)

    # read-only registers
    for address, value in ((ID, 0x55424101), (RX_HIT_COUNT, 0), (TIME_BASE, 0), (SYS_STATUS, 0),
                           (LATE_COUNT, 0), (STATE_LO, 0)):
        scenario.write(address, 0xFFFFFFFF)
        read(address, value)

    # unmapped addresses
    for address in (0x008, 0x0FC, 0x118, 0x1FC, 0x244, 0x2FC, 0x400, 0x800, 0xFFC):
        read(address, 0, ERROR | FIRST_CYCLE)
        scenario.write(address, 0x12345678, ERROR | FIRST_CYCLE)

    # domains in reset
    scenario.action(HOLD_RESET, RX_RESET, 1)
    read(DOMAIN_STATUS, 0x2, UNCHECKED)
    read(DOMAIN_STATUS, 0x2)
    read(DELIMITER_LO, 0, ERROR | FIRST_CYCLE)
    scenario.write(TOLERANCE, 3, ERROR | FIRST_CYCLE)
    read(WINDOW, 0)
    scenario.action(HOLD_RESET, RX_RESET, 0)
    scenario.model.config.reset_rx()
    read(DOMAIN_STATUS, 0, RETRY)
    scenario.action(HOLD_RESET, SYS_RESET, 1)
    read(DOMAIN_STATUS, 0x1, UNCHECKED)
    read(DOMAIN_STATUS, 0x1)
    read(LATE, 0, ERROR | FIRST_CYCLE)
    scenario.write(KP, 3, ERROR | FIRST_CYCLE)
    read(TOLERANCE, 0)
    scenario.action(HOLD_RESET, SYS_RESET, 0)
    scenario.model.config.reset_sys()
    read(DOMAIN_STATUS, 0, RETRY)
    scenario.drain(300)
    read(SYS_STATUS, 0)
    read(LATE, 4)

    # stopped rx_clk
    scenario.action(RX_CLOCK, 0)
    read(DELIMITER_LO, 0, ERROR | TIMEOUT)
    read(DOMAIN_STATUS, 0x8)
    read(TOLERANCE, 0, ERROR | FIRST_CYCLE)
    read(WINDOW, 8)
    scenario.action(RX_CLOCK, 1)
    read(DOMAIN_STATUS, 0, RETRY)
    read(TOLERANCE, 0)

    # traffic across a stop of 1,000 words
    scenario.setup(tolerance=2, window=5, late=2, kp=1, ki=1, threshold=15000)
    scenario.epoch(0x0000F000)
    scenario.read(SYS_STATUS, 0x3, RETRY)
    scenario.calibrate()
    segment, first = traffic(scenario, 6, [30, 31])
    stop = segment.cursor + 30
    segment.grant(32, 0, stop + 300)
    after = stop + 1000 + 900
    for index in range(4):
        segment.grant(33 + index, 3 + index, after + 30 * index)
    scenario.send(segment, cut=stop)
    scenario.action(STOP_RX, 0, 1000, 1)
    scenario.model.offset_report(m.OFFSET_STEP, 1000)
    scenario.clock = stop + 1000
    scenario.calibrate()
    segment = scenario.segment()
    assert segment.base < after - 20, (segment.base, after)
    for index in range(4):
        segment.burst(33 + index, 3 + index, first=after + 30 * index, deviation=index - 2,
                      gap=3, granted=False)
    scenario.send(segment)
    scenario.drain()
    scenario.counters()
    scenario.check_state(35)
    return scenario


# CAPTURE
# Absent reports wait at report_tready low, and each capture takes two of them
def capture():
    scenario = Scenario("capture")
    scenario.setup(tolerance=2, window=2, late=1, table=False)
    scenario.epoch(0x00200000)
    scenario.calibrate()
    scenario.ready(0, LOW)
    segment = scenario.segment()
    for index in range(48):
        segment.grant(70 + index % 8, 0, segment.cursor + 8 + 8 * index)
    segment.idle(8 * 48 + 24)
    scenario.send(segment)
    scenario.drain(100)
    for report in scenario.model.reports:
        if report.word >> 60 == m.ABSENT:
            report.prefix = True
    scenario.action(SCAN, 4)
    return scenario


# STALE GRANTS
# Two grants fall in a stop of rx_clk. The receive pipeline holds three words when rx_clk stops (3 rx
# cycles from the pin to the crossing write), and they are read after the restart with a new offset.
# The first expires one grant, and the second expires the other and matches the next grant late with
# the delimiter of the first, so the absent count waits behind the late count. The slots of the grant
# queue refill too slowly for a third expiry in a row to meet the next grant.
PIPELINE_WORDS = 3


def stale():
    scenario = Scenario("stale")
    scenario.setup(tolerance=2, window=4, late=0, table=False)
    scenario.epoch(0x00300000)
    scenario.calibrate()
    model = scenario.model

    segment = scenario.segment()
    stop = segment.base + 60
    count = 100
    resume = stop + count
    first = resume - PIPELINE_WORDS
    start = first - 2
    onus = (60, 61)
    for index, onu in enumerate(onus):
        segment.grant(onu, 0, start - 10 * (len(onus) - index))
    segment.grant(62, 0, start)
    scenario.send(segment)

    # the offset is taken again after the restart, so the time stamp may slip by a word or two
    after = Segment(scenario, scenario.segments, first)
    scenario.segments += 1
    after.burst(62, 0, offset=0, phase=0, first=first, granted=False)
    after.idle(8)
    scenario.stop_resume(after, stop, count, PIPELINE_WORDS)
    scenario.drain()
    late = [r for r in model.reports if r.word >> 60 == m.LATE]
    assert len(late) == 1 and model.absent == len(onus), (len(late), model.absent)
    late[0].mode = m.WORD_SLIP
    late[0].aux = 2

    scenario.counters()
    for onu in onus + (62,):
        scenario.action(STATE_COUNTS, onu, 0, model.state_word(onu))
        scenario.clock += 4 * COST_DOMAIN
    return scenario


# DRIFT UPDATES IN CONSECUTIVE CYCLES
# The trace of the formal drift check, repeated. Grant A expires by time in the cycle before the first
# word read after a restart of rx_clk, that word and the one two later match B and C of one ONU, and a
# state read reaches the drift tracker with A's absent count. The read and the count then hold B's
# drift update back by one cycle, so C's follows it at once and re-arms from B's report in the lower
# sum of stage 2. A starts 64 words before B, which puts T - S past WINDOW + 64 in the cycle before B's
# word. The gains and offsets make both updates report, carry from bits 8 to 11 of that sum through
# bits 12 to 15, and set bit 27 of its first operand.
ADJACENT_REPEATS = 13
ADJACENT_SPACING = 405
ADJACENT_STOP = 81
ADJACENT_EXPIRY = 64
ADJACENT_COMMAND = 6


def adjacent():
    scenario = Scenario("adjacent")
    scenario.setup(tolerance=2, window=0, late=0, kp=1, ki=1, threshold=2193, table=False)
    epoch = 0x00400000
    scenario.epoch(epoch, aligned=True)
    scenario.calibrate()
    model = scenario.model

    # The epoch is aligned, so a restart one word past a multiple of three from the epoch reads its
    # first three words in consecutive cycles and keeps the offset. Each repeat moves the restart
    # 0.83 ns later against pclk (405 words are 52 pclk periods and 0.83 ns), less than a sys_clk
    # period, so one of the 13 puts the read in the cycle of the absent count.
    lead = PIPELINE_WORDS + 1
    first_resume = epoch + 3 * ((scenario.clock + 400 - epoch) // 3) + 1
    for index in range(ADJACENT_REPEATS):
        resume = first_resume + ADJACENT_SPACING * index
        stop = resume - ADJACENT_STOP
        onu = 10 + 2 * index
        absent_onu = onu + 1
        scenario.write(STATE_ONU, absent_onu)

        segment = Segment(scenario, scenario.segments, stop - 60)
        scenario.segments += 1
        assert segment.base > scenario.clock + SEGMENT_MARGIN, (segment.base, scenario.clock)
        first = resume - lead
        segment.grant(absent_onu, 0, first - ADJACENT_EXPIRY)
        segment.grant(onu, 0, first)
        segment.grant(onu, 0, first + 2)
        scenario.send(segment)

        # B's delimiter starts in the last word read before the stop
        after = Segment(scenario, scenario.segments, first)
        scenario.segments += 1
        after.burst(onu, 0, offset=45, phase=0, first=first, granted=False, gap=0)
        after.burst(onu, 0, offset=28, phase=0, first=first + 2, granted=False, gap=0)
        after.idle(8)
        scenario.stop_resume(after, stop, ADJACENT_STOP, lead, ADJACENT_COMMAND)
    scenario.drain()
    assert report_count(model, m.DRIFT) == 2 * ADJACENT_REPEATS and model.absent == ADJACENT_REPEATS

    scenario.action(ADJACENT_DRIFT)
    scenario.counters()
    for index in range(ADJACENT_REPEATS):
        scenario.check_state(10 + 2 * index)
        scenario.check_state(11 + 2 * index)
    return scenario


# SHORT APB RESET
def apb_pulse():
    scenario = Scenario("apb_pulse")

    # Requests sent to each domain since apb_rst_n last cleared its toggle, which it does whenever it
    # acts while the domain is in reset. Both toggles start cleared, since the bench releases
    # apb_rst_n while both domains are in reset.
    sent = {SYS_RESET: 0, RX_RESET: 0}
    down = {SYS_RESET: False, RX_RESET: False}
    parities = set()

    def domain_of(address):
        return RX_RESET if address < 0x200 else SYS_RESET

    def read(address, expected=0, mode=0):
        scenario.read(address, expected, mode)
        if address >= 0x100 and not mode & ERROR:
            sent[domain_of(address)] += 1

    def write(address, value):
        scenario.write(address, value)
        sent[domain_of(address)] += 1

    def hold(domain, level):
        scenario.action(HOLD_RESET, domain, level)
        down[domain] = bool(level)
        status = down[SYS_RESET] | down[RX_RESET] << 1
        if level:
            scenario.read(DOMAIN_STATUS, status, UNCHECKED)
            scenario.read(DOMAIN_STATUS, status)
        else:
            if domain == SYS_RESET:
                scenario.model.config.reset_sys()
            else:
                scenario.model.config.reset_rx()
            scenario.read(DOMAIN_STATUS, status, RETRY)

    # Counting rising pclk edges from the first one at which apb_rst_n is low, the reset acts from
    # edge 3 and the first access is taken at edge 3 + low_edges + wait. A domain in reset shows its
    # cleared toggle against the old acknowledge at edges 4 and 5, and a domain out of reset shows a
    # request sent at edge 2 (late) at edge 4 only.
    def pulse(target, value, previous, late=False, wait=0, low_edges=1):
        assert not (late and low_edges != 1)
        edge = 3 + low_edges + wait
        outstanding = 0
        for domain in (SYS_RESET, RX_RESET):
            if down[domain]:
                if edge <= 5:
                    outstanding |= (sent[domain] & 1) << (2 + domain)
                parities.add((domain, sent[domain] & 1, edge))
                sent[domain] = 0
        if not down[target]:
            sent[target] += 2   # the cut write and the bench's read back
            if late and edge == 4:
                outstanding |= 1 << (2 + target)
        setting = (down[SYS_RESET] | down[RX_RESET] << 1 | outstanding | target << 4 | late << 5
                   | wait << 6 | (low_edges - 1) << 8)
        scenario.action(APB_PULSE, setting, value, previous)

    # both domains up, with a write cut short and one sent as apb_rst_n falls
    write(KP, 0x1111)
    read(KI, 0)
    pulse(SYS_RESET, 0x2222, 0x1111)
    write(KP, 0x3333)
    read(KP, 0x3333)
    scenario.drain(200)
    read(KP, 0x3333)
    pulse(SYS_RESET, 0x2424, 0x3333, late=True)
    read(KP, 0x2424)
    pulse(SYS_RESET, 0x2525, 0x2424, late=True, wait=1)
    read(KP, 0x2525)
    write(TOLERANCE, 0x11)
    pulse(RX_RESET, 0x22, 0x11)
    pulse(RX_RESET, 0x33, 0x22, late=True)
    read(TOLERANCE, 0x33)
    pulse(RX_RESET, 0x34, 0x33, late=True, wait=1)
    read(TOLERANCE, 0x34)

    # Each domain in reset, met at edges 4, 5 and 6, with a pulse of one or two edges. A read is
    # added where needed so that each timing is met after an even and after an odd count.
    timings = [(0, 1), (0, 1), (1, 1), (1, 1), (0, 2), (0, 2), (2, 1), (2, 1)]
    for number, (wait, low_edges) in enumerate(timings):
        value = 0x4000 + number
        if sent[SYS_RESET] % 2 != number % 2:
            read(KI, 0)
        hold(SYS_RESET, 1)
        pulse(SYS_RESET, value, 0, wait=wait, low_edges=low_edges)
        read(WINDOW, 0, ERROR | FIRST_CYCLE)
        hold(SYS_RESET, 0)
        read(WINDOW, 8)
        read(KP, 0)
        write(KP, value)
        read(KP, value)

    for number, (wait, low_edges) in enumerate(timings):
        value = 0x40 + number
        if sent[RX_RESET] % 2 != number % 2:
            read(RX_CONTROL, 0)
        hold(RX_RESET, 1)
        pulse(RX_RESET, value, 0, wait=wait, low_edges=low_edges)
        read(TOLERANCE, 0, ERROR | FIRST_CYCLE)
        hold(RX_RESET, 0)
        read(TOLERANCE, 0)
        write(TOLERANCE, value)
        read(TOLERANCE, value)

    # both domains in reset
    read(KI, 0)
    for late in (False, True):
        hold(SYS_RESET, 1)
        hold(RX_RESET, 1)
        pulse(SYS_RESET, 0x6666, 0, late)
        hold(RX_RESET, 0)
        hold(SYS_RESET, 0)
        read(KP, 0)
        read(TOLERANCE, 0)

    for domain in (SYS_RESET, RX_RESET):
        for edge in (4, 5, 6):
            assert {(domain, 0, edge), (domain, 1, edge)} <= parities, (domain, edge)
    return scenario


SCENARIOS = [workload, backpressure, grants, sweep, drift, forwarding,
             reset_sys, reset_rx, reset_apb, apb, capture, stale, apb_pulse, adjacent]


def main():
    os.makedirs(CASES, exist_ok=True)
    for build in SCENARIOS:
        scenario = build()
        count = scenario.write_file()
        print("%-12s %6d records" % (scenario.name, count))


if __name__ == "__main__":
    main()
