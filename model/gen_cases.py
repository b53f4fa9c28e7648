#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  writes the testbench cases into tests/cases
# ============================================================================
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ektara_block as block  # noqa: E402
import ektara_model as arith  # noqa: E402
from line_driver import LineDriver, qam_points  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# the LANES default of the RTL, which the BUILD register reports
DESIGN_LANES = 2

SMP = 0
TX = 1
RX = 2
PAUSE = 3
STREAM_NAMES = {SMP: "smp", TX: "tx", RX: "rx"}

EVENT_END = 0
EVENT_RESET_SMP = 1
EVENT_RESET_TX = 2
EVENT_IDLE_START = 3
EVENT_IDLE_END = 4
EVENT_GATE = 5
EVENT_MARK = 6
EVENT_RESET_ACCESS = 7
EVENT_RELEASE_ERROR = 8
EVENT_OUTPUT_HOLD = 9
EVENT_ERROR = 10

# flags of an access reset, above its length
ACCESS_SHIFT = 1 << 16
ACCESS_POWER_ON = 1 << 17

# figure windows that event 6 marks
MARK_LOAD_START = 0
MARK_LOAD_END = 1
MARK_IDLE_START = 2
MARK_IDLE_END = 3

# cycles after a line's last output by which its errors have all been taken
ERROR_SETTLE = 32

LAG = 4
UNUSED = 0x1FF

# a counter write clears whatever its data
CLEAR_DATA = (0x0000, 0xFFFF, 0x0001, 0x8000)

TIMINGS = [
    block.Timing(slot=2, latency=4, delay=4),
    block.Timing(slot=2, latency=2, delay=1),
    block.Timing(slot=3, latency=8, delay=6),
    block.Timing(slot=2, latency=8, delay=10),
    block.Timing(slot=4, latency=3, delay=2),
]


# ----------------------------------------------------------------------------
# Zero-line check
# ----------------------------------------------------------------------------


def zero_line(record):
    """True when a line's clipped samples and its primed tail are all zero."""
    samples = arith.clip(np.asarray(record.samples, dtype=np.int64), record.clip)
    return not np.any(samples) and not np.any(record.tail)


class CheckedBlock(block.Block):
    """The block model with the zero-line rule asserted on every cancelled tone.

    A tone with X1 = 0 on a zero line has X3 = X5 = 0 as well, so its
    cancelled tone must equal its received tone bit for bit.
    """

    def __init__(self, *args, **kwargs):
        self.zero_tones = 0
        super().__init__(*args, **kwargs)

    def transmit_tone(self, line, index, data):
        newest = self.window[-1] if self.window else None
        super().transmit_tone(line, index, data)
        if self.window and self.window[-1] is not newest:
            self.window[-1].zero_line = data == 0 and zero_line(self.find(line))

    def cancel(self, entry, data, action, decision):
        super().cancel(entry, data, action, decision)
        if getattr(entry, "zero_line", False):
            kind, line, index, value = self.outputs[-1]
            if kind != block.OUT_CANCELLED or value != data:
                raise AssertionError(f"zero line {line}, tone {index}: cancelled {value:08X}, "
                                     f"received {data:08X}")
            self.zero_tones += 1


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------


class Case:
    def __init__(self, name, seed, **driver):
        self.name = name
        self.driver = LineDriver(seed, **driver)
        self.ops = []
        self.counts = {SMP: 0, TX: 0, RX: 0}
        self.events = []
        self.starts = []
        self.unchecked = set()
        self.zero_tones = 0
        self.reads_issued = 0
        self.same_passes = []
        self.same_reads = []

    # streams

    def smp(self, line, data, last):
        self.ops.append(("smp", line, data, last))
        self.counts[SMP] += 1

    def tx(self, kind, line, index, data):
        self.ops.append(("tx", kind, line, index, data))
        self.counts[TX] += 1
        if kind in (block.KIND_COEFFICIENT, block.KIND_REGISTER):
            self.reads_issued += 1

    def rx(self, line, index, data, action=block.ACT_NORMAL, decision=0):
        self.ops.append(("rx", line, index, data, action, decision))
        self.counts[RX] += 1

    def write(self, address, value, line=0):
        self.tx(block.KIND_WRITE, line, address, value)

    def read_register(self, address, line=0):
        self.tx(block.KIND_REGISTER, line, address, 0)

    def read_coefficient(self, line, tone, selector):
        self.tx(block.KIND_COEFFICIENT, line, tone, selector)

    # synchronization

    def gate(self, waiting, condition, count=None):
        """The next beat of `waiting` waits for `count` beats of `condition`."""
        if count is None:
            count = self.counts[condition]
        if count == 0:
            return
        self.events.append((EVENT_GATE, (waiting << 26) | (condition << 24) | count, self.counts[waiting]))

    def pause(self, streams, cycles):
        for stream in streams:
            self.events.append((EVENT_GATE, (stream << 26) | (PAUSE << 24) | cycles, self.counts[stream]))
        self.ops.append(("pause", cycles))

    def reset(self, stream, length=4):
        event = EVENT_RESET_SMP if stream == SMP else EVENT_RESET_TX
        self.events.append((event, length, self.counts[stream]))
        self.ops.append(("reset",))

    def access_reset(self, length=4, shift=False, power_on=False, error=None):
        """A reset after which every input stream presents its next beat in the first cycle.

        The next sample and received-tone beats wait for the reset, so that they
        can't be taken ahead of it. `error` is the decision error (line, index,
        data) presented with them.
        """
        position = self.counts[TX]
        if power_on and (position or self.counts[SMP] or self.counts[RX]):
            raise ValueError(f"{self.name}: a power-on reset must precede every beat")
        self.gate(SMP, TX, position)
        self.gate(RX, TX, position)
        flags = (ACCESS_SHIFT if shift else 0) | (ACCESS_POWER_ON if power_on else 0)
        self.events.append((EVENT_RESET_ACCESS, flags | length, position))
        if not power_on:
            self.ops.append(("reset",))
        if error is not None:
            line, index, data = error
            self.events.append((EVENT_RELEASE_ERROR, (line << 9) | index, data))
            self.ops.append(("error", line, index, data))

    def error(self, line, index, data):
        """A decision error given alone, once the transmit tones so far are transferred."""
        self.events.append((EVENT_ERROR, 0, self.counts[TX]))
        self.events.append((EVENT_RELEASE_ERROR, (line << 9) | index, data))
        self.ops.append(("error", line, index, data))

    def hold_output(self, cycles, outputs):
        """out_tone_ready low for `cycles` once `outputs` expected outputs have arrived."""
        self.events.append((EVENT_OUTPUT_HOLD, cycles, outputs))

    def idle(self, cycles):
        self.events.append((EVENT_IDLE_START, 0, self.counts[TX]))
        self.events.append((EVENT_IDLE_END, cycles, self.counts[TX]))

    def mark(self, window, lines, delay=0):
        """A figure window edge, `delay` cycles after the last output of `lines` lines."""
        self.events.append((EVENT_MARK, (window << 26) | delay, lines * arith.TONES))

    # line-level helpers

    def dummy_last(self):
        self.smp(0, 0, 1)

    def samples(self, beats, first=0, stop=None, last_at=arith.BEATS - 1, line=0):
        stop = len(beats) if stop is None else stop
        if first == 0:
            self.starts.append(self.counts[SMP])
        for b in range(first, stop):
            self.smp(line, beats[b], int(b == last_at))

    def tones(self, line, sym, start, indices=range(arith.TONES), rx_indices=None, actions=None,
              extra=None, lag=LAG):
        """Tones of one line; a received tone follows its transmit tone by `lag` beats.

        The calls in `extra` run after the transmit tone of their index and before
        the received tones that this transmit tone releases.
        """
        actions = actions or {}
        extra = extra or {}
        tx_indices = list(indices)
        rx_indices = tx_indices if rx_indices is None else list(rx_indices)
        self.gate(TX, SMP, start + 1)
        self.gate(TX, RX)
        self.gate(RX, SMP, start + 1)
        pending = list(rx_indices)
        for position, index in enumerate(tx_indices):
            self.tx(block.KIND_TONE, line, index, sym["tones"][index])
            for item in extra.get(index, ()):
                item(self)
            released = tx_indices[position - lag] if position >= lag else -1
            while pending and pending[0] <= released:
                self.received(line, sym, pending.pop(0), actions)
        for tone in pending:
            self.received(line, sym, tone, actions)

    def received(self, line, sym, tone, actions):
        self.rx(line, tone, sym["rx"][tone], actions.get(tone, block.ACT_NORMAL), sym["decisions"][tone])

    # model

    def run(self, timing, lanes=DESIGN_LANES):
        model = CheckedBlock(lanes=lanes, timing=timing)
        for op in self.ops:
            if op[0] == "smp":
                model.sample(*op[1:])
            elif op[0] == "tx":
                model.transmit(*op[1:])
            elif op[0] == "rx":
                model.receive(*op[1:])
            elif op[0] == "pause":
                model.timeout(op[1])
            elif op[0] == "reset":
                model.settle()
                model.reset()
            elif op[0] == "error":
                model.error(*op[1:])
            elif op[0] == "held":
                model.hold_received(op[1])
        model.settle()
        if model.uncertain:
            raise RuntimeError(f"{self.name}: timing-dependent outcome: {model.uncertain[:4]}")
        return model

    def solve(self):
        results = [self.run(timing) for timing in TIMINGS]
        first = results[0]
        for other in results[1:]:
            if other.outputs != first.outputs or other.reads != first.reads:
                raise RuntimeError(f"{self.name}: outputs depend on timing")
            if other.actions != first.actions:
                raise RuntimeError(f"{self.name}: error actions depend on timing")
            for address in block.COUNTERS:
                if other.counters[address] != first.counters[address]:
                    self.unchecked.add(address)
        if first.zero_tones != self.zero_tones:
            raise RuntimeError(f"{self.name}: {first.zero_tones} tones of zero lines cancelled, "
                               f"the case expects {self.zero_tones}")
        self.check_marks(first)
        self.check_same(first)
        return first

    def check_same(self, model):
        """Passes and read groups that the case declares equal must be equal."""
        for line, passes in self.same_passes:
            cancelled = [item for item in model.outputs if item[1] == line]
            groups = [cancelled[n * arith.TONES:(n + 1) * arith.TONES] for n in passes]
            if any(len(group) != arith.TONES or group != groups[0] for group in groups):
                raise RuntimeError(f"{self.name}: passes {passes} of line {line} differ")
        for starts, length in self.same_reads:
            groups = [model.reads[start:start + length] for start in starts]
            if any(len(group) != length or group != groups[0] for group in groups):
                raise RuntimeError(f"{self.name}: read groups at {starts} differ")

    def check_marks(self, model):
        """Every mark must fall on a line's last output."""
        for event, _, position in self.events:
            if event != EVENT_MARK:
                continue
            if not 0 < position <= len(model.outputs) or model.outputs[position - 1][2] != arith.TONES - 1:
                raise RuntimeError(f"{self.name}: mark at output {position} is not a line end")

    # files

    def write_files(self):
        model = self.solve()
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        smp, tx, rx = [], [], []
        for op in self.ops:
            if op[0] == "smp":
                _, line, data, last = op
                smp.append((last << 67) | (line << 64) | data)
            elif op[0] == "tx":
                _, kind, line, index, data = op
                tx.append(tone_word(kind, line, index, data))
            elif op[0] == "rx":
                _, line, index, data, _, _ = op
                rx.append((line << 41) | (index << 32) | data)
        decisions = [op[5] for op in self.ops if op[0] == "rx"]
        dec = [(action << 32) | decision for action, decision in zip(model.actions, decisions)]
        if len(dec) != len(rx):
            raise RuntimeError(f"{self.name}: {len(rx)} received tones but {len(dec)} outcomes")
        out = [tone_word(*item) for item in model.outputs]
        reads = [tone_word(*item) for item in model.reads]
        counters = [(0 if address in self.unchecked else 1 << 16) | model.counters[address]
                    for address in block.COUNTERS]
        events = [(event << 60) | (argument << 32) | position for event, argument, position in self.events]
        events.append(EVENT_END << 60)
        meta = [len(smp), len(tx), len(rx), len(out), len(reads), model.lines_processed, 0, len(events)]
        save(folder, "meta.hex", meta, 8)
        save(folder, "smp.hex", smp, 17)
        save(folder, "tx.hex", tx, 12)
        save(folder, "rx.hex", rx, 11)
        save(folder, "dec.hex", dec, 9)
        save(folder, "out.hex", out, 12)
        save(folder, "reads.hex", reads, 12)
        save(folder, "counters.hex", counters, 5)
        save(folder, "events.hex", events, 16)
        return model


def tone_word(kind, line, index, data):
    return (kind << 44) | (line << 41) | (index << 32) | data


def save(folder, name, words, digits):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(f"// {name}  generated by model/gen_cases.py, do not edit\n")
        for word in words:
            handle.write(f"{word:0{digits}X}\n")


# ----------------------------------------------------------------------------
# Traffic patterns
# ----------------------------------------------------------------------------


def line_card(case, schedule, tone_options=None):
    """Normal line card order for a list of (line, symbol data) slots."""
    tone_options = tone_options or {}
    first = len(case.starts)
    case.samples(schedule[0][1]["beats"], line=schedule[0][0])
    for slot, (line, sym) in enumerate(schedule):
        start = case.starts[first + slot]
        following = schedule[slot + 1] if slot + 1 < len(schedule) else None
        if following is not None:
            case.samples(following[1]["beats"], 0, arith.HEAD, line=following[0])
        case.tones(line, sym, start, **tone_options.get(slot, {}))
        if following is not None:
            case.samples(following[1]["beats"], arith.HEAD, line=following[0])


def symbols(case, lines, count, **options):
    return [(line, case.driver.symbol(line, **options)) for _ in range(count) for line in lines]


def zero_symbol(case, line, tones=()):
    """Zero samples, and X1 = 0 on every tone but `tones`."""
    x1 = (np.zeros(arith.TONES, dtype=np.int64), np.zeros(arith.TONES, dtype=np.int64))
    if tones:
        re, im = qam_points(case.driver.rng, len(tones), case.driver.tone_amplitude)
        x1[0][list(tones)] = re
        x1[1][list(tones)] = im
    return case.driver.symbol(line, x1=x1, samples=np.zeros(arith.SAMPLES, dtype=np.int64))


def rest(case):
    """Lets every tone and error of the last pass settle before reads."""
    case.pause([TX], 200)


def resume(case):
    """The next line starts only after the reads and writes before it."""
    case.gate(SMP, TX)


def configure(case, step):
    case.write(block.STEP, step)
    case.dummy_last()
    case.gate(SMP, TX)


def clear_counters(case):
    """At rest, reads every status counter, clears it by a write and reads it again."""
    case.pause([TX], 200)
    for address in block.COUNTERS:
        case.read_register(address)
    for number, address in enumerate(block.COUNTERS):
        case.write(address, CLEAR_DATA[number % len(CLEAR_DATA)])
    for address in block.COUNTERS:
        case.read_register(address)


# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------


def workload():
    case = Case("workload", seed=101)
    configure(case, step=1)
    normal = symbols(case, range(arith.LINES), 3)
    zero = [(line, zero_symbol(case, line)) for _ in range(2) for line in range(arith.LINES)]

    # Every line after line 0's first zero symbol starts frozen.
    def freeze(c):
        c.gate(TX, SMP, c.starts[-1] + 1)
        c.write(block.FREEZE, 0xFF)

    line_card(case, normal + zero, {len(normal) - 1: {"extra": {arith.TONES - 1: [freeze]}}})

    # load: symbols 2 and 3; idle: the second zero symbol, once every tail is zero
    case.mark(MARK_LOAD_START, arith.LINES)
    case.mark(MARK_LOAD_END, len(normal))
    case.mark(MARK_IDLE_START, len(normal) + arith.LINES, ERROR_SETTLE)
    case.mark(MARK_IDLE_END, len(normal) + len(zero), ERROR_SETTLE)
    case.zero_tones = arith.LINES * arith.TONES
    case.idle(4000)
    return case


def roundtrip():
    case = Case("roundtrip", seed=202)
    configure(case, step=1)
    schedule = symbols(case, range(arith.LINES), 2)
    options = {slot: {"actions": dict.fromkeys(range(arith.TONES), block.ACT_AT_LIMIT)}
               for slot in range(len(schedule))}
    line_card(case, schedule, options)
    return case


def readback():
    case = Case("readback", seed=303)

    # reads before any line
    case.read_coefficient(2, 7, 0)
    for address in (block.BUILD, block.STEP, block.CLIP, block.FREEZE, 0x07F, block.TONE_DROPPED):
        case.read_register(address, line=5)
    configure(case, step=2)
    case.read_register(block.STEP)

    # mid-pass reads in the second symbol
    def during_line2(c):
        for selector in range(4):
            c.read_coefficient(2, 100, selector)
        c.read_coefficient(2, 450, 0)
        c.read_coefficient(3, 100, 0)
        c.read_coefficient(3, 301, 2)
        c.read_coefficient(5, 200, 1)
        c.read_register(block.STEP, line=2)

    def during_line3(c):
        c.read_coefficient(2, 511, 2)
        c.read_coefficient(3, 20, 0)
        c.read_coefficient(3, 500, 1)
        c.read_coefficient(4, 500, 1)
        c.read_register(block.BUILD, line=3)

    schedule = symbols(case, (2, 3, 5), 2)
    line_card(case, schedule, {3: {"extra": {300: [during_line2]}}, 4: {"extra": {250: [during_line3]}}})

    # reads at rest
    case.pause([TX], 200)
    for address in (block.ERR_MATCHED, block.LINES_DONE, block.TONE_UNANSWERED):
        case.read_register(address, line=1)
    case.write(block.LINES_DONE, 0)
    case.read_register(block.LINES_DONE)
    for line, tone in ((2, 0), (3, 255), (5, 511), (5, 100)):
        for selector in range(3):
            case.read_coefficient(line, tone, selector)
    return case


def errors():
    case = Case("errors", seed=404)
    configure(case, step=1)
    faults = {
        10: block.ACT_OMIT,
        20: block.ACT_TWICE,
        30: block.ACT_SWAP,
        40: block.ACT_LATE,
        50: block.ACT_AT_LIMIT,
        **dict.fromkeys(range(502, 512), block.ACT_AT_LIMIT),
    }
    missing_run = dict.fromkeys(range(200, 210), block.ACT_OMIT)
    missing_run[511] = block.ACT_LATE
    missing_end = dict.fromkeys(range(502, 512), block.ACT_OMIT)

    def pause_received(c):
        c.pause([RX], 40)

    # Received tone 300 is skipped after a pause in which every earlier error
    # settles, so its entry's retirement is the only event in those cycles.
    schedule = symbols(case, (0, 1), 2)
    options = {
        0: {"actions": faults},
        1: {"actions": missing_run, "extra": {210 + LAG: [pause_received]}},
        2: {"rx_indices": [t for t in range(arith.TONES) if t != 300],
            "extra": {301 + LAG: [pause_received]}},
        3: {"actions": missing_end},
    }
    line_card(case, schedule, options)
    clear_counters(case)
    return case


def truncated():
    case = Case("truncated", seed=505)
    configure(case, step=1)
    schedule = symbols(case, (0, 1, 2, 3), 1)

    # line 1 ends early at beat 700, line 2 misses its last and runs over by 3 beats
    schedule_beats = [list(sym["beats"]) for _, sym in schedule]

    def stray(c):
        c.tx(block.KIND_TONE, 7, 33, 0x12345678)
        c.rx(7, 34, 0x0ABC0DEF)

    # Line 0 stops at transmit tone 252 without its received tone. Received
    # tone 253 then arrives ahead of line 1's first tone, which ends the pass,
    # and must not be taken while no entry can answer it.
    def after_pass(c):
        c.rx(0, 253, schedule[0][1]["rx"][253])

    case.samples(schedule_beats[0], line=0)
    start0 = case.starts[0]
    case.samples(schedule_beats[1], 0, arith.HEAD, last_at=700, line=1)
    case.tones(0, schedule[0][1], start0, indices=range(253), rx_indices=range(252))
    case.samples(schedule_beats[1], arith.HEAD, 701, last_at=700, line=1)
    case.pause([TX], 40)

    start1 = case.starts[1]
    case.samples(schedule_beats[2], 0, arith.HEAD, last_at=-1, line=2)
    case.tones(1, schedule[1][1], start1, indices=range(511), extra={0: [after_pass]})
    case.pause([TX, RX], 200)
    case.samples(schedule_beats[2], arith.HEAD, last_at=-1, line=2)
    for extra in range(3):
        case.smp(2, 0x0001000100010001 * (extra + 1), int(extra == 2))

    # lines 2 and 3 skip received tone 510 after their last transmit tone, with
    # window positions two apart at that point
    start2 = case.starts[2]
    case.samples(schedule_beats[3], 0, arith.HEAD, line=3)
    rx_indices = [t for t in range(arith.TONES) if t not in (300, 510)]
    tx_indices = [t for t in range(arith.TONES) if t != 400]
    case.tones(2, schedule[2][1], start2, indices=tx_indices, rx_indices=rx_indices, extra={150: [stray]})
    case.samples(schedule_beats[3], arith.HEAD, line=3)

    rx_indices = [t for t in range(arith.TONES) if t != 510]
    tx_indices = [t for t in range(arith.TONES) if t not in (200, 201)]
    case.tones(3, schedule[3][1], case.starts[3], indices=tx_indices, rx_indices=rx_indices)
    clear_counters(case)
    return case


def reset():
    case = Case("reset", seed=606)
    configure(case, step=3)
    line0 = case.driver.symbol(0)
    line1 = case.driver.symbol(1)
    line2 = case.driver.symbol(2)

    # line 0 adapts, reset 600 beats into line 1
    case.samples(line0["beats"])
    case.samples(line1["beats"], 0, arith.HEAD, line=1)
    case.tones(0, line0, case.starts[0])
    case.samples(line1["beats"], arith.HEAD, 600, line=1)
    case.reset(SMP)
    case.samples(line1["beats"], 600, line=1)
    case.gate(TX, SMP)
    case.read_register(block.STEP)
    case.read_coefficient(0, 5, 0)

    # reset 100 tones into line 2's pass
    case.samples(line2["beats"], line=2)
    start2 = case.starts[2]
    case.gate(TX, SMP, start2 + 1)
    case.gate(TX, RX)
    case.gate(RX, SMP, start2 + 1)
    for tone in range(100):
        case.tx(block.KIND_TONE, 2, tone, line2["tones"][tone])
        case.rx(2, tone, line2["rx"][tone], decision=line2["decisions"][tone])
    case.gate(TX, RX)
    case.pause([TX], 40)
    case.write(UNUSED, 0)
    case.reset(TX)
    reset_position = case.counts[TX]
    for tone in range(100, 104):
        case.tx(block.KIND_TONE, 2, tone, line2["tones"][tone])
    case.gate(RX, TX, reset_position + 1)
    for tone in range(100, 104):
        case.rx(2, tone, line2["rx"][tone])

    # line 0 again from a swept tail and zero coefficients
    case.gate(SMP, TX, reset_position + 1)
    case.dummy_last()
    case.driver.tails[0][:] = 0
    again = case.driver.symbol(0)
    case.samples(again["beats"])
    case.tones(0, again, case.starts[-1])
    case.read_coefficient(0, 5, 0)
    return case


def config():
    case = Case("config", seed=707, tone_amplitude=20000, far_amplitude=0, rms=9000)
    case.write(block.STEP, 0)
    case.write(block.CLIP, 0x7FFF)
    case.write(block.FREEZE, 0)
    case.write(block.BUILD, 0xFFF)
    case.write(UNUSED, 0x1234)
    case.dummy_last()
    case.gate(SMP, TX)
    case.gate(TX, SMP, 1)
    case.write(block.SAMPLE_DROPPED, 0)

    clips = [0x7FFF, 0x7FFF, 0, 0, 0x7FFF, 0x7FFF]
    lines = [4, 5, 4, 5, 4, 5]
    schedule = []
    for line, clip in zip(lines, clips):
        sym = case.driver.symbol(line, clip=clip)
        if clip == 0x7FFF and not schedule:
            sym = full_scale(case, line, sym)
        sym = saturating(sym)
        schedule.append((line, sym))

    def after(slot, beat):
        return lambda c: c.gate(TX, SMP, c.starts[slot] + beat)

    def mid_pass_first(c):
        after(1, 1)(c)
        c.write(block.FREEZE, 0x10)
        c.write(block.STEP, 3)
        c.read_register(block.FREEZE)
        c.read_register(block.STEP)

    def mid_pass_second(c):
        after(3, 1)(c)
        c.write(block.FREEZE, 0x00)
        c.write(block.CLIP, 0x7FFF)
        c.write(block.STEP, 0)
        c.read_register(block.CLIP)

    # mid-load write for line 5, placed ahead of line 5's first tone
    def mid_load(c):
        after(1, 600)(c)
        c.write(block.CLIP, 0)
        c.read_register(block.CLIP)
        c.read_register(block.BUILD)
        c.read_register(UNUSED)

    options = {0: {"extra": {200: [mid_pass_first], 511: [mid_load]}},
               2: {"extra": {300: [mid_pass_second]}}}
    line_card(case, schedule, options)
    case.pause([TX], 200)
    case.write(block.ERR_MATCHED, 0)
    for line in (4, 5):
        for tone in (3, 260):
            for selector in range(3):
                case.read_coefficient(line, tone, selector)
    clear_counters(case)
    return case


def full_scale(case, line, sym):
    """Drives a few samples to both rails to exercise the clip at 0x7FFF."""
    samples = sym["samples"].copy()
    samples[100:104] = (-32768, 32767, -32768, 32767)
    case.driver.tails[line][:] = 0
    return case.driver.symbol(line, clip=0x7FFF, x1=sym["x1"], samples=samples)


def saturating(sym):
    """Decisions far from the received tone, so that errors and updates saturate."""
    received = sym["received"]
    far = (np.where(received[0] >= 0, -30000, 30000), np.where(received[1] >= 0, -30000, 30000))
    sym = dict(sym)
    sym["decisions"] = [int(w) for w in arith.pack_array(far)]
    return sym


def stalls():
    case = Case("stalls", seed=808)
    configure(case, step=2)
    line_card(case, symbols(case, (1, 6), 2))
    return case


def scan():
    case = Case("scan", seed=909)
    configure(case, step=2)
    line_card(case, symbols(case, (7,), 1))
    return case


def zeros():
    case = Case("zeros", seed=1010)
    configure(case, step=1)
    isolated = (100, 300)

    # line 3 from normal symbols to zero ones and back; line 5 zero but for two tones
    schedule = [
        (3, case.driver.symbol(3)),
        (5, zero_symbol(case, 5, isolated)),
        (3, zero_symbol(case, 3)),
        (5, zero_symbol(case, 5, isolated)),
        (3, zero_symbol(case, 3)),
        (3, case.driver.symbol(3)),
    ]
    line_card(case, schedule)
    rest(case)
    for tone in isolated:
        for selector in range(3):
            case.read_coefficient(5, tone, selector)
    for tone in (99, 101, 105, 110, 299, 301):
        case.read_coefficient(5, tone, 0)
    for tone in (2, 100, 257, 511):
        for selector in range(3):
            case.read_coefficient(3, tone, selector)

    # line 3 frozen through a zero symbol from its normal tail and a zero one
    case.write(block.FREEZE, 0x08)
    case.read_register(block.FREEZE)
    resume(case)
    line_card(case, [(3, zero_symbol(case, 3)), (3, zero_symbol(case, 3))])
    rest(case)
    for tone in (2, 100, 257, 511):
        for selector in range(3):
            case.read_coefficient(3, tone, selector)
    case.zero_tones = 2 * arith.TONES + 2 * (arith.TONES - len(isolated))
    return case


def idle_reset():
    case = Case("idle_reset", seed=1111)
    configure(case, step=2)
    line_card(case, symbols(case, (1, 2), 1))
    rest(case)
    case.write(block.FREEZE, 0xFF)
    resume(case)

    # zero symbols of lines 1 and 2; reset 200 tones into line 1's second one,
    # with line 2's next symbol part way into the head buffer
    zero = [(line, zero_symbol(case, line)) for line in (1, 2, 1, 2)]
    line_card(case, zero[:3], {2: {"indices": range(200)}})
    line2 = zero[3][1]
    case.samples(line2["beats"], 0, 128, line=2)
    case.gate(TX, RX)
    case.gate(TX, SMP)
    case.pause([TX], 40)
    case.write(UNUSED, 0)
    case.reset(TX)
    case.read_register(block.FREEZE)
    case.read_register(block.STEP)
    case.write(block.STEP, 2)

    # the rest of line 2's symbol is dropped up to its last beat
    resume(case)
    case.samples(line2["beats"], 128, line=2)
    for line in range(arith.LINES):
        case.driver.tails[line][:] = 0

    # normal traffic from swept tails and zero coefficients
    line_card(case, symbols(case, (1, 2), 1))
    rest(case)
    for line in (1, 2):
        for tone in (0, 150, 199, 200, 511):
            for selector in range(3):
                case.read_coefficient(line, tone, selector)
    case.zero_tones = 200
    return case


def access_run(name, seed, lines, shift):
    """Power-on and mid-pass resets, each followed by a beat on every input stream."""
    case = Case(name, seed=seed)
    first, second, third = lines

    # power-on: the drop beat, STEP, a tone of a line not in process and a
    # stray error all wait at the ports through the sweep
    case.access_reset(shift=shift, power_on=True, error=(second, 17, 0x01234567))
    case.dummy_last()
    case.write(block.STEP, 3)
    case.rx(third, 40, 0x0ABC0DEF)
    case.gate(SMP, TX)

    # The first line adapts, and the reset comes 100 transmit tones into its
    # second pass, with the next line's head buffer loaded and the last four
    # transmit tones still awaiting their received tones.
    adapt = case.driver.symbol(first)
    again = case.driver.symbol(first)
    following = case.driver.symbol(second)
    case.samples(adapt["beats"], line=first)
    case.samples(again["beats"], 0, arith.HEAD, line=first)
    case.tones(first, adapt, case.starts[0])
    case.read_coefficient(first, 5, 0)
    case.samples(again["beats"], arith.HEAD, line=first)
    case.samples(following["beats"], 0, arith.HEAD, line=second)
    case.tones(first, again, case.starts[1], indices=range(100), rx_indices=range(100 - LAG))
    case.gate(TX, RX)
    case.pause([TX], 12)
    case.write(UNUSED, 0)
    case.access_reset(shift=shift, error=(first, 94, 0x00100010))

    # held beats: the next transmit and received tones of the pass line, and
    # the head buffer's next beat, dropped with the rest of its line
    case.tx(block.KIND_TONE, first, 100, again["tones"][100])
    case.rx(first, 100 - LAG, again["rx"][100 - LAG])
    case.samples(following["beats"], arith.HEAD, line=second)

    # swept coefficients, then a line from a swept tail
    case.gate(TX, SMP)
    case.read_coefficient(first, 5, 0)
    case.read_register(block.STEP)
    case.write(block.STEP, 3)
    resume(case)
    case.driver.tails[first][:] = 0
    fresh = case.driver.symbol(first)
    case.samples(fresh["beats"], line=first)
    case.tones(first, fresh, case.starts[-1])
    rest(case)
    case.read_coefficient(first, 5, 0)
    return case


def reset_access():
    return access_run("reset_access", 1212, (0, 1, 7), shift=False)


def reset_shift():
    return access_run("reset_shift", 1313, (4, 5, 2), shift=True)


# ----------------------------------------------------------------------------
# Kernel mask runs
# ----------------------------------------------------------------------------

# tones whose coefficients are read back after each phase
MASK_TONES = (5, 100, 260, 511)

# a write in a line's load waits for this many of its beats
MID_LOAD = 128

# A pause of 3 cycles on a write held behind a line's first beat puts it 2
# cycles after that beat at the bench's timing. Without it, the write
# follows the beat by 1 cycle, as in mask_edge.
EDGE_PAUSE = 3


def masked_line_card(case, schedule, masks, tone_options=None):
    """Line card order with KERNEL_FREEZE written for each slot whose mask is not None.

    The write for a slot goes out in the previous slot's load, after its beat
    MID_LOAD, and the slot's first beat waits for it.
    """
    tone_options = tone_options or {}
    first = len(case.starts)
    if masks[0] is not None:
        case.write(block.KERNEL_FREEZE, masks[0])
        resume(case)
    case.samples(schedule[0][1]["beats"], line=schedule[0][0])
    for slot, (line, sym) in enumerate(schedule):
        start = case.starts[first + slot]
        following = schedule[slot + 1] if slot + 1 < len(schedule) else None
        if following is not None:
            if masks[slot + 1] is not None:
                case.gate(TX, SMP, start + MID_LOAD)
                case.write(block.KERNEL_FREEZE, masks[slot + 1])
                resume(case)
            case.samples(following[1]["beats"], 0, arith.HEAD, line=following[0])
        case.tones(line, sym, start, **tone_options.get(slot, {}))
        if following is not None:
            case.samples(following[1]["beats"], arith.HEAD, line=following[0])


def read_kernels(case, lines, tones=MASK_TONES):
    """At rest, reads every kernel's coefficient of the given lines and tones."""
    rest(case)
    first = case.reads_issued
    for line in lines:
        for tone in tones:
            for selector in range(3):
                case.read_coefficient(line, tone, selector)
    return first


def set_mask(case, value):
    case.write(block.KERNEL_FREEZE, value)
    case.read_register(block.KERNEL_FREEZE)


def start_after_tone(sym, line, address, value, pause):
    """Starts the next line after the tone just sent, then writes a register after a pause."""
    def action(c):
        resume(c)
        c.samples(sym["beats"], 0, arith.HEAD, line=line)
        c.gate(TX, SMP, c.starts[-1] + 1)
        if pause:
            c.pause([TX], pause)
        c.write(address, value)
        c.read_register(address)
    return action


def mask_registers(case):
    """Reset values, read-back and the neighbours of 0x004."""
    case.read_register(block.KERNEL_FREEZE, line=6)
    case.read_register(block.BUILD, line=6)
    for value in (0xFFFFFFFF, 0x00000008, 0x00000005, 0x00000002):
        set_mask(case, value)
    for address in (block.STEP, block.CLIP, block.FREEZE):
        case.read_register(address)
    case.write(block.FREEZE, 0x81)
    case.write(0x005, 0x7)
    for address in (block.KERNEL_FREEZE, block.FREEZE, 0x005, block.BUILD):
        case.read_register(address, line=3)
    case.write(block.BUILD, 0)
    case.write(block.FREEZE, 0)
    set_mask(case, 0)
    case.read_register(block.BUILD)


def mask_kernels(case):
    """Single kernels and pairs frozen, all three against FREEZE, zero lines."""

    # every line adapts with the mask at 0
    warm = symbols(case, range(arith.LINES), 1)
    masked_line_card(case, warm, [None] * len(warm))
    read_kernels(case, range(arith.LINES))
    clear_counters(case)

    # single kernels and pairs, two symbols each, the mask changing at every line
    resume(case)
    masks = [0x1, 0x2, 0x4, 0x3, 0x5, 0x6]
    schedule = symbols(case, range(len(masks)), 2)
    masked_line_card(case, schedule, masks * 2)
    read_kernels(case, range(len(masks)))
    clear_counters(case)

    # All three kernels by the mask against the line's FREEZE bit, on one
    # symbol sent four times. The last three have the same primed tail, so
    # their cancelled tones must be equal too.
    frozen_line = 6
    repeated = case.driver.symbol(frozen_line)
    settings = [(0x7, 0x00), (0x7, 0x00), (0x0, 1 << frozen_line), (0x1, 1 << frozen_line)]
    groups = []
    for mask, freeze in settings:
        resume(case)
        case.write(block.FREEZE, freeze)
        masked_line_card(case, [(frozen_line, repeated)], [mask])
        groups.append(read_kernels(case, [frozen_line]))
        clear_counters(case)
    case.same_passes.append((frozen_line, [2, 3, 4]))
    case.same_reads.append((groups, len(MASK_TONES) * 3 + 2 * len(block.COUNTERS)))
    case.write(block.FREEZE, 0)

    # line 7 from a normal tail into zero symbols with two live tones, then none
    zero_line_number = 7
    isolated = (100, 300)
    zero_masks = [0x3, 0x6, 0x1, 0x7, 0x0]
    live_tones = [isolated, isolated, isolated, (), ()]
    for mask, live in zip(zero_masks, live_tones):
        resume(case)
        masked_line_card(case, [(zero_line_number, zero_symbol(case, zero_line_number, live))], [mask])
        read_kernels(case, [zero_line_number], (99, 100, 300, 301))
        clear_counters(case)
    case.zero_tones += 2 * (arith.TONES - len(isolated)) + 2 * arith.TONES

    # the mask back at 0 on the lines that had masks
    resume(case)
    again = symbols(case, range(len(masks)), 1)
    masked_line_card(case, again, [0x0] + [None] * (len(again) - 1))
    read_kernels(case, range(len(masks)))
    clear_counters(case)


def mask_timing(case):
    """Writes in mid-load and in mid-pass after the next line's start."""
    lines = (1, 2, 3, 4)
    first = [case.driver.symbol(line) for line in lines]

    # slot 0 starts with 0x5, and 0x2 is written in its load
    resume(case)
    set_mask(case, 0x5)
    resume(case)
    case.samples(first[0]["beats"], 0, 600, line=lines[0])
    slot0 = case.starts[-1]
    case.gate(TX, SMP, slot0 + 600)
    set_mask(case, 0x2)
    case.samples(first[0]["beats"], 600, line=lines[0])

    # slot 1 starts at slot 0's tone 100, and 0x6 follows in slot 0's pass
    late_start = start_after_tone(first[1], lines[1], block.KERNEL_FREEZE, 0x6, EDGE_PAUSE)
    case.tones(lines[0], first[0], slot0, extra={100: [late_start]})
    slot1 = case.starts[-1]
    case.samples(first[1]["beats"], arith.HEAD, line=lines[1])

    # Slot 2 starts in the usual order and keeps 0x6. In its pass 0x7 is
    # written before slot 3 starts at tone 250, and 0x0 just after.
    case.samples(first[2]["beats"], 0, arith.HEAD, line=lines[2])
    slot2 = case.starts[-1]
    case.tones(lines[1], first[1], slot1)
    case.samples(first[2]["beats"], arith.HEAD, line=lines[2])
    late_start = start_after_tone(first[3], lines[3], block.KERNEL_FREEZE, 0x0, EDGE_PAUSE)
    case.tones(lines[2], first[2], slot2, extra={150: [lambda c: set_mask(c, 0x7)], 250: [late_start]})
    slot3 = case.starts[-1]
    case.samples(first[3]["beats"], arith.HEAD, line=lines[3])
    case.tones(lines[3], first[3], slot3)
    read_kernels(case, lines)
    clear_counters(case)

    # the same lines again with the mask at 0
    resume(case)
    masked_line_card(case, symbols(case, lines, 1), [None] * len(lines))
    read_kernels(case, lines)
    clear_counters(case)


def mask_meeting(case):
    """Line starts swept across the pass start of the line before."""
    # A line's pass starts about 1,150 cycles after its last beat at the
    # bench's timing. The next line's first beat waits 1,136 to 1,152 cycles
    # after that last beat, so that one of these line starts meets a pass
    # start with no newer line waiting. The mask changes at every line.
    pauses = range(1136, 1153)
    lines = [n % arith.LINES for n in range(len(pauses) + 1)]
    chain = [(line, case.driver.symbol(line)) for line in lines]
    resume(case)
    set_mask(case, 0x1)
    resume(case)
    case.samples(chain[0][1]["beats"], line=chain[0][0])
    for slot, (line, sym) in enumerate(chain):
        start = case.starts[-1]
        if slot < len(pauses):
            case.gate(TX, SMP, start + MID_LOAD)
            set_mask(case, (slot + 2) % 8)
            resume(case)
            case.pause([SMP], pauses[slot])
            case.samples(chain[slot + 1][1]["beats"], line=chain[slot + 1][0])
        case.tones(line, sym, start)
    read_kernels(case, range(arith.LINES))
    clear_counters(case)


def mask_reset(case):
    """Reset with 0x3 in a pass, 0x5 in the next line's head and 0x6 in the register."""
    pass_line, head_line = 5, 6
    doomed = case.driver.symbol(pass_line)
    held = case.driver.symbol(head_line)
    resume(case)
    set_mask(case, 0x3)
    resume(case)
    case.samples(doomed["beats"], line=pass_line)
    pass_start = case.starts[-1]
    case.gate(TX, SMP, pass_start + MID_LOAD)
    set_mask(case, 0x5)
    resume(case)
    case.samples(held["beats"], 0, arith.HEAD, line=head_line)
    case.gate(TX, SMP, case.starts[-1] + 1)
    case.pause([TX], EDGE_PAUSE)
    set_mask(case, 0x6)
    case.tones(pass_line, doomed, pass_start, indices=range(150), rx_indices=range(150 - LAG))
    case.gate(TX, RX)
    case.pause([TX], 12)
    case.write(UNUSED, 0)
    case.access_reset(error=(pass_line, 140, 0x00200020))

    # The first access after the sweep reads the mask. The other held beats
    # are a received tone of the ended pass and the rest of the head line.
    case.read_register(block.KERNEL_FREEZE)
    case.rx(pass_line, 150 - LAG, doomed["rx"][150 - LAG])
    case.samples(held["beats"], arith.HEAD, line=head_line)
    case.gate(TX, SMP)
    for address in (block.BUILD, block.STEP, block.FREEZE, block.KERNEL_FREEZE):
        case.read_register(address)
    case.read_coefficient(1, 100, 1)
    case.write(block.STEP, 1)

    # both lines from swept tails and zero coefficients, the mask still at 0
    resume(case)
    for line in range(arith.LINES):
        case.driver.tails[line][:] = 0
    masked_line_card(case, symbols(case, (pass_line, head_line), 2), [None] * 4)
    read_kernels(case, (pass_line, head_line, 1))


def kernel_mask():
    case = Case("kernel_mask", seed=1414, rms=9000)
    mask_registers(case)
    configure(case, step=1)
    mask_kernels(case)
    mask_timing(case)
    mask_meeting(case)
    mask_reset(case)
    return case


def mask_edge():
    case = Case("mask_edge", seed=1616, rms=9000)
    configure(case, step=1)
    lines = range(6)
    first = [case.driver.symbol(line) for line in lines]

    # KERNEL_FREEZE 7 in the cycle after line 1's first beat, in line 0's pass
    case.samples(first[0]["beats"], line=0)
    edge = start_after_tone(first[1], 1, block.KERNEL_FREEZE, 0x7, 0)
    case.tones(0, first[0], case.starts[0], extra={100: [edge]})
    case.samples(first[1]["beats"], arith.HEAD, line=1)

    # line 2 takes 7, and the mask is cleared in its load
    case.samples(first[2]["beats"], 0, arith.HEAD, line=2)
    case.tones(1, first[1], case.starts[1])
    case.samples(first[2]["beats"], arith.HEAD, line=2)
    case.gate(TX, SMP, case.starts[2] + MID_LOAD)
    set_mask(case, 0x0)

    # FREEZE bit 3 in the cycle after line 3's first beat, in line 2's pass
    edge = start_after_tone(first[3], 3, block.FREEZE, 1 << 3, 0)
    case.tones(2, first[2], case.starts[2], extra={100: [edge]})
    case.samples(first[3]["beats"], arith.HEAD, line=3)

    # Line 4 follows line 3's last beat at once, and KERNEL_FREEZE 5 is
    # written 10 cycles after its first beat. Line 5 takes 5.
    case.samples(first[4]["beats"], 0, arith.HEAD, line=4)
    case.gate(TX, SMP, case.starts[4] + 1)
    case.read_register(block.STEP)
    case.pause([TX], 8)
    set_mask(case, 0x5)
    case.tones(3, first[3], case.starts[3])
    case.samples(first[4]["beats"], arith.HEAD, line=4)
    case.samples(first[5]["beats"], 0, arith.HEAD, line=5)
    case.tones(4, first[4], case.starts[4])
    case.samples(first[5]["beats"], arith.HEAD, line=5)
    case.tones(5, first[5], case.starts[5])
    read_kernels(case, lines)
    clear_counters(case)
    return case


# ----------------------------------------------------------------------------
# Tone-stream faults
# ----------------------------------------------------------------------------


def rx_ahead():
    case = Case("rx_ahead", seed=1717)
    configure(case, step=1)
    line = 7
    sym = case.driver.symbol(line)
    case.samples(sym["beats"], line=line)

    # Transmit tone 0 follows the last sample beat, and received tone 19 is
    # offered from the next cycle on, long before the pass starts. The model
    # takes it after transmit tone 19, which gives the same outcome.
    case.gate(TX, SMP, case.starts[-1] + arith.BEATS)
    case.tx(block.KIND_TONE, line, 0, sym["tones"][0])
    case.gate(RX, TX)
    for index in range(1, 20):
        case.tx(block.KIND_TONE, line, index, sym["tones"][index])
    case.received(line, sym, 19, {})

    pending = list(range(20, arith.TONES))
    for index in range(20, arith.TONES):
        case.tx(block.KIND_TONE, line, index, sym["tones"][index])
        while pending and pending[0] <= index - LAG:
            case.received(line, sym, pending.pop(0), {})
    for index in pending:
        case.received(line, sym, index, {})
    return case


def rx_pairs():
    case = Case("rx_pairs", seed=1818)
    configure(case, step=1)
    line = 3
    sym = case.driver.symbol(line)
    case.samples(sym["beats"], line=line)
    case.gate(TX, SMP, case.starts[-1] + 1)
    case.gate(RX, SMP, case.starts[-1] + 1)

    # Each received tone waits for the second transmit tone of its pair.
    # Received tone 510 has no pair and waits for the pair of tone 0 too, so
    # that the window holds 509, 510, 0, 0 and on when it is offered.
    groups = [(index, index) for index in range(500, 510)] + [(510,)]
    groups += [(index, index) for index in range(9)] + [(511,)]
    held = []
    for group in groups:
        for index in group:
            case.tx(block.KIND_TONE, line, index, sym["tones"][index])
        held.append(group[0])
        if group == (510,):
            continue
        case.gate(RX, TX)
        for index in held:
            case.received(line, sym, index, {})
        held = []
    return case


def read_burst():
    case = Case("read_burst", seed=1919)
    configure(case, step=1)

    # 40 reads back to back after the second line's tone 200
    def burst(c):
        for tone in (1, 50, 100, 150, 200, 250, 300, 350, 400, 450, 500, 511):
            for selector in range(3):
                c.read_coefficient(0, tone, selector)
        c.read_coefficient(1, 300, 0)
        c.read_coefficient(1, 450, 3)
        c.read_coefficient(2, 10, 1)
        c.read_coefficient(0, 5, 3)

    line_card(case, symbols(case, (0, 1, 2), 1), {1: {"extra": {200: [burst]}}})
    return case


def out_stall():
    case = Case("out_stall", seed=2020)
    configure(case, step=1)

    # out_tone_ready low after the 200th cancelled tone of each line
    holds = (100, 200, 600, 2500, 40)
    for slot, cycles in enumerate(holds):
        case.hold_output(cycles, slot * arith.TONES + 200)
    line_card(case, symbols(case, range(len(holds)), 1))
    return case


def read_held():
    case = Case("read_held", seed=2121)

    # Received tones of lines not in process fill the output buffer while
    # out_tone_ready is low, then ERR_UNMATCHED is read and twelve stray
    # errors follow the read's transfer.
    case.hold_output(1000, 0)
    case.write(UNUSED, 0)
    case.gate(RX, TX)
    for number in range(12):
        case.rx(number % arith.LINES, 40 + number, int(case.driver.rng.integers(0, 1 << 32)))
    case.pause([TX], 60)
    case.read_register(block.ERR_UNMATCHED)
    for number in range(12):
        case.error(number % arith.LINES, 100 + number, 0x00010001 * number)
    return case


# cycles that the model lets pass for a time-out
TIMEOUT_WAIT = 400


def timeout_end(case, start, model=True):
    """Only the time-out can end the pass: the next line's tones wait for all its samples.

    Those samples wait for the working memory, which the pass holds, so the
    run hangs if the time-out never comes.
    """
    if model:
        case.ops.append(("pause", TIMEOUT_WAIT))
    case.gate(TX, SMP, start + arith.BEATS)
    case.gate(RX, SMP, start + arith.BEATS)


def pass_timeout():
    case = Case("pass_timeout", seed=2222)
    configure(case, step=1)
    lines = (1, 2, 3, 4)
    syms = [case.driver.symbol(line) for line in lines]

    # Line 1 loses tone 511 on both streams, so no entry awaits a received
    # tone while line 2's samples wait for the working memory.
    case.samples(syms[0]["beats"], line=lines[0])
    case.samples(syms[1]["beats"], 0, arith.HEAD, line=lines[1])
    case.tones(lines[0], syms[0], case.starts[0], indices=range(arith.TONES - 1))
    case.samples(syms[1]["beats"], arith.HEAD, line=lines[1])
    timeout_end(case, case.starts[1])

    # Line 2's received tones stop at 479. Entries 480 to 495 fill the
    # window and tone 496 waits for one. The model takes the time-out before
    # tone 496, which then finds its line no longer in process.
    case.samples(syms[2]["beats"], 0, arith.HEAD, line=lines[2])
    case.tones(lines[1], syms[1], case.starts[1], indices=range(496), rx_indices=range(480))
    case.samples(syms[2]["beats"], arith.HEAD, line=lines[2])
    case.ops.append(("pause", TIMEOUT_WAIT))
    for index in range(496, arith.TONES):
        case.tx(block.KIND_TONE, lines[1], index, syms[1]["tones"][index])
    timeout_end(case, case.starts[2], model=False)

    # Line 3 loses transmit tones from 480 and received tones 470 to 499.
    # Received tone 500 retires entries 470 to 479 and waits with no entry,
    # until the time-out ends the pass and it leaves uncancelled. The model
    # takes it after the time-out.
    case.samples(syms[3]["beats"], 0, arith.HEAD, line=lines[3])
    case.tones(lines[2], syms[2], case.starts[2], indices=range(480), rx_indices=range(470))
    case.samples(syms[3]["beats"], arith.HEAD, line=lines[3])
    case.ops.append(("pause", TIMEOUT_WAIT))
    case.received(lines[2], syms[2], 500, {})
    timeout_end(case, case.starts[3], model=False)

    case.tones(lines[3], syms[3], case.starts[3])
    return case


# Received tone 97 must be taken on the edge that the time-out ends line 1's
# pass. The first of the four passed tones therefore waits 55 cycles after
# the pass's last transfer, a figure found on the RTL, whose pass start and
# time-out it follows to the cycle. Line 2's transmit tones wait 5,000 cycles
# after line 1's last one, about 2,000 beyond line 2's pass start, so that
# none meets that start.
PASSED_TONES_PAUSE = 55
SECOND_TONES_PAUSE = 5000


def timeout_edge():
    case = Case("timeout_edge", seed=2323)
    configure(case, step=1)
    first, second = 1, 2
    sym_first = case.driver.symbol(first)
    sym_second = case.driver.symbol(second)
    sym_again = case.driver.symbol(first)

    # Line 1's received tones stop at 96 with entries 97 to 100 awaiting,
    # while line 2's body samples wait for the working memory.
    case.samples(sym_first["beats"], line=first)
    case.samples(sym_second["beats"], 0, arith.HEAD, line=second)
    case.tones(first, sym_first, case.starts[-2], indices=range(101), rx_indices=range(97))
    case.samples(sym_second["beats"], arith.HEAD, line=second)
    case.ops.append(("pause", TIMEOUT_WAIT))

    # With out_tone_ready low, four passed tones of lines not in process fill
    # the output buffer, the last as received tone 97 is admitted. Tone 97 is
    # taken on the edge that the time-out ends line 1's pass, and stays in
    # its port register.
    case.hold_output(4000, 97)
    case.gate(RX, PAUSE, PASSED_TONES_PAUSE)
    for number, line in enumerate((5, 6, 7, 4)):
        case.rx(line, 300 + number, int(case.driver.rng.integers(0, 1 << 32)))

    # Line 1's next symbol is in process from its first beat, so line 2's
    # pass ends as it starts and line 2's transmit tones are dropped. The
    # rest of line 1's samples wait for all of them.
    case.samples(sym_again["beats"], 0, 1, line=first)
    case.ops.append(("held", first))
    case.gate(TX, SMP)
    case.gate(TX, PAUSE, SECOND_TONES_PAUSE)
    for index in range(arith.TONES):
        case.tx(block.KIND_TONE, second, index, sym_second["tones"][index])
    case.gate(SMP, TX)
    case.samples(sym_again["beats"], 1, line=first)

    # Tone 97 retires line 1's new entries 0 to 96 and is cancelled with
    # entry 97; received tones 98 on follow as usual.
    case.gate(TX, SMP)
    for index in range(98):
        case.tx(block.KIND_TONE, first, index, sym_again["tones"][index])
    case.received(first, sym_first, 97, {})
    pending = list(range(98, arith.TONES))
    for index in range(98, arith.TONES):
        case.tx(block.KIND_TONE, first, index, sym_again["tones"][index])
        if index == 98 + LAG:
            case.gate(RX, TX)
        while pending and pending[0] <= index - LAG:
            case.received(first, sym_again, pending.pop(0), {})
    for index in pending:
        case.received(first, sym_again, index, {})
    return case


TONE_FAULT_RUNS = [rx_ahead, rx_pairs, read_burst, out_stall, read_held, pass_timeout, timeout_edge]

REVISION_RUNS = [kernel_mask, mask_edge]

BENCH_RUNS = [workload, roundtrip, readback, errors, truncated, reset, config, stalls, scan, zeros, idle_reset,
              reset_access, reset_shift] + REVISION_RUNS + TONE_FAULT_RUNS


def main(arguments):
    global CASES
    names = list(arguments)
    if "--out" in names:
        at = names.index("--out")
        CASES = names[at + 1]
        del names[at:at + 2]
    for build in BENCH_RUNS:
        if names and build.__name__ not in names:
            continue
        case = build()
        model = case.write_files()
        unchecked = ", ".join(f"0x{a:03X}" for a in sorted(case.unchecked)) or "none"
        print(f"{case.name:10s} smp {case.counts[SMP]:6d}  tx {case.counts[TX]:6d}  rx {case.counts[RX]:6d}"
              f"  out {len(model.outputs):6d}  reads {len(model.reads):3d}  lines {model.lines_processed:3d}"
              f"  zero-line tones {model.zero_tones:5d}  unchecked counters {unchecked}")


if __name__ == "__main__":
    main(sys.argv[1:])
