# ============================================================================
# ektara_block.py  stream-level model of the Ektara-EC block
# ============================================================================
import heapq

import numpy as np

import ektara_model as arith

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

STEP = 0x000
CLIP = 0x001
FREEZE = 0x002
BUILD = 0x003
KERNEL_FREEZE = 0x004
ERR_MATCHED = 0x010
ERR_FROZEN = 0x011
ERR_UNMATCHED = 0x012
ENTRY_SKIPPED = 0x013
ENTRY_EXPIRED = 0x014
TONE_UNANSWERED = 0x015
TONE_PASSED = 0x016
TONE_DROPPED = 0x017
PASS_ENDED = 0x018
SAMPLE_FRAMING = 0x019
SAMPLE_DROPPED = 0x01A
LINES_DONE = 0x01B
COUNTERS = range(ERR_MATCHED, LINES_DONE + 1)
WINDOW_ENTRIES = 16

# design revision in BUILD[15:12]: 0 in release 1.1, 1 in revision 1
REVISION = 2

# KERNEL_FREEZE bits, one a kernel
KERNEL_MASK = 0x7

# tone-stream beat kinds
KIND_TONE = 0
KIND_WRITE = 1
KIND_COEFFICIENT = 2
KIND_REGISTER = 3

# output kinds
OUT_CANCELLED = 0
OUT_PASSED = 1

# error actions of the testbench
ACT_NORMAL = 0
ACT_OMIT = 1
ACT_TWICE = 2
ACT_LATE = 3
ACT_AT_LIMIT = 4
ACT_SWAP = 5
ACT_NONE = 6

EXPIRY = 16
LATE_DELAY = 20
PASS_GAP = 4000
TIMEOUT = 64


class Timing:
    """Cycle assumptions behind error matching; cases must not depend on them."""

    def __init__(self, slot=2, latency=4, delay=4):
        self.slot = slot
        self.latency = latency
        self.delay = delay


class Line:
    def __init__(self, line, step, clip, frozen, tail, kernel_mask=0):
        self.line = line
        self.step = step
        self.clip = clip
        self.frozen = frozen
        self.kernel_mask = kernel_mask
        self.tail = tail
        self.samples = []
        self.beats = 0
        self.complete = False
        self.bases = None


class Entry:
    def __init__(self, record, index, x1, x3, x5, coefficients, fetched):
        self.line = record.line
        self.index = index
        self.bases = (x1, x3, x5)
        self.coefficients = coefficients
        self.step = record.step
        self.frozen = record.frozen
        self.kernel_frozen = tuple(bool(record.frozen or (record.kernel_mask >> k) & 1)
                                   for k in range(len(arith.KERNELS)))
        self.state = "rx"
        self.cancel_time = None
        self.fetched = fetched


class Block:
    def __init__(self, lanes=4, timing=None, revision=REVISION):
        self.lanes = lanes
        self.revision = revision
        self.timing = timing or Timing()
        self.outputs = []
        self.reads = []
        self.actions = []
        self.uncertain = []
        self.lines_processed = 0
        self.reset()

    # ------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------

    def reset(self):
        self.registers = {STEP: 8, CLIP: 0x7FFF, FREEZE: 0}
        if self.revision >= 1:
            self.registers[KERNEL_FREEZE] = 0
        self.counters = {address: 0 for address in COUNTERS}
        zero = np.zeros(arith.TONES, dtype=np.int64)
        self.coefficients = {(k, line): (zero.copy(), zero.copy())
                             for k in arith.KERNELS for line in range(arith.LINES)}
        self.tails = [np.zeros(arith.TAIL, dtype=np.int64) for _ in range(arith.LINES)]
        self.settled = {}
        self.window = []
        self.errors = []
        self.sequence = 0
        self.swap_held = None
        self.in_process = []
        self.front = None
        self.sample_mode = "drop"
        self.pass_line = None
        self.time = getattr(self, "time", 0) + PASS_GAP

    # ------------------------------------------------------------------
    # Counters and time
    # ------------------------------------------------------------------

    def count(self, address, amount=1):
        self.counters[address] = min(0xFFFF, self.counters[address] + amount)

    def advance(self, cycles):
        target = self.time + cycles
        while True:
            due_error = self.errors[0][0] if self.errors else None
            expiring = [entry.cancel_time + EXPIRY + 0.5 for entry in self.window if entry.state == "error"]
            due_expiry = min(expiring) if expiring else None
            candidates = [t for t in (due_error, due_expiry) if t is not None and t <= target]
            if not candidates:
                break
            moment = min(candidates)
            self.time = moment
            if due_error is not None and due_error == moment:
                _, _, line, index, value = heapq.heappop(self.errors)
                self.error(line, index, value)
            else:
                self.expire(moment)
        self.time = target

    def expire(self, moment):
        for entry in list(self.window):
            if entry.state == "error" and entry.cancel_time + EXPIRY + 0.5 <= moment:
                self.window.remove(entry)
                self.settled[(entry.line, entry.index)] = moment
                self.count(ENTRY_EXPIRED)

    def schedule(self, moment, line, index, value):
        self.sequence += 1
        heapq.heappush(self.errors, (moment, self.sequence, line, index, value))

    # ------------------------------------------------------------------
    # Transmit samples
    # ------------------------------------------------------------------

    def sample(self, line, data, last):
        if self.sample_mode == "drop":
            self.count(SAMPLE_DROPPED)
            if last:
                self.sample_mode = "idle"
            return
        if self.sample_mode == "idle":
            frozen = (self.registers[FREEZE] >> line) & 1
            mask = self.registers.get(KERNEL_FREEZE, 0)
            self.front = Line(line, self.registers[STEP], self.registers[CLIP], frozen, self.tails[line].copy(),
                              mask)
            self.in_process.append(self.front)
            self.sample_mode = "line"
        front = self.front
        front.samples.extend(int(arith.sign16((data >> (16 * p)) & 0xFFFF)) for p in range(4))
        front.beats += 1
        if front.beats == arith.BEATS:
            if not last:
                self.count(SAMPLE_FRAMING)
                self.sample_mode = "drop"
            else:
                self.sample_mode = "idle"
            self.finish_front_end()
        elif last:
            self.count(SAMPLE_FRAMING)
            self.sample_mode = "idle"
            self.finish_front_end()

    def finish_front_end(self):
        front = self.front
        samples = np.zeros(arith.SAMPLES, dtype=np.int64)
        samples[:len(front.samples)] = front.samples
        x3, x5, tail = arith.line_bases(samples, front.clip, front.tail)
        front.bases = (x3, x5)
        front.complete = True
        self.tails[front.line] = tail
        self.front = None

    # ------------------------------------------------------------------
    # Passes
    # ------------------------------------------------------------------

    def find(self, line):
        for record in self.in_process:
            if record.line == line:
                return record
        return None

    def end_pass(self, early):
        record = self.pass_line
        for entry in list(self.window):
            if entry.state == "rx" and entry.line == record.line:
                self.window.remove(entry)
                self.count(TONE_UNANSWERED)
        if early:
            self.count(PASS_ENDED)
        self.count(LINES_DONE)
        self.lines_processed += 1
        self.in_process.remove(record)
        self.pass_line = None

    def open_pass_for(self, record):
        """Brings the pass of a line in process; False if it has to wait."""
        if self.pass_line is not None and self.pass_line is not record:
            self.end_pass(early=True)
        while self.pass_line is None:
            head = self.in_process[0]
            if not head.complete:
                return False
            self.advance(PASS_GAP)
            self.pass_line = head
            if head is not record:
                self.end_pass(early=True)
        return True

    def hold_received(self, line):
        """A received tone of `line` waits in its port register behind other lines.

        Its line is in process but not next, so the pass of each line ahead of
        it ends early as it starts. The tone itself is given later, as the
        pass of its line runs.
        """
        record = self.find(line)
        if record is None:
            raise ValueError(f"received tone of line {line} held with its line not in process")
        while self.in_process[0] is not record:
            head = self.in_process[0]
            if not head.complete:
                raise ValueError(f"received tone of line {line} would wait for line {head.line}'s samples")
            if self.pass_line is None:
                self.advance(PASS_GAP)
                self.pass_line = head
            self.end_pass(early=True)

    def timeout(self, cycles):
        """The pass line's tones stopped for the given number of cycles."""
        self.advance(cycles)
        if cycles < TIMEOUT or self.pass_line is None:
            return
        waiting = [record for record in self.in_process if record is not self.pass_line]
        if waiting and (waiting[0].beats >= arith.HEAD or waiting[0].complete):
            self.end_pass(early=True)

    # ------------------------------------------------------------------
    # Transmit tones and configuration
    # ------------------------------------------------------------------

    def transmit(self, kind, line, index, data):
        if kind == KIND_TONE:
            self.transmit_tone(line, index, data)
        elif kind == KIND_WRITE:
            self.write(index, data)
        elif kind == KIND_COEFFICIENT:
            self.read_coefficient(line, index, data)
        else:
            self.reads.append((KIND_REGISTER, line, index, self.register(index, line)))

    def transmit_tone(self, line, index, data):
        record = self.find(line)
        if record is None:
            self.count(TONE_DROPPED)
            return
        if not self.open_pass_for(record):
            raise ValueError(f"tone of line {line} would wait for its own samples")
        tone = index % arith.TONES
        x3, x5 = record.bases
        x1 = arith.unpack(data)
        fetched = tuple((int(self.coefficients[(k, line)][0][tone]), int(self.coefficients[(k, line)][1][tone]))
                        for k in arith.KERNELS)
        twin = any(e.line == line and e.index == index for e in self.window)
        entry = Entry(record, index, x1, (int(x3[0][tone]), int(x3[1][tone])),
                      (int(x5[0][tone]), int(x5[1][tone])), fetched, self.time)
        entry.twin = twin
        self.window.append(entry)

    def write(self, address, data):
        if address == STEP:
            self.registers[STEP] = data & 0xF
        elif address == CLIP:
            self.registers[CLIP] = data & 0x7FFF
        elif address == FREEZE:
            self.registers[FREEZE] = data & 0xFF
        elif address == KERNEL_FREEZE and KERNEL_FREEZE in self.registers:
            self.registers[KERNEL_FREEZE] = data & KERNEL_MASK
        elif address in self.counters:
            self.counters[address] = 0

    def register(self, address, line):
        if address in self.registers:
            return self.registers[address]
        if address == BUILD:
            return self.lanes | (WINDOW_ENTRIES << 4) | (self.revision << 12)
        if address in self.counters:
            if self.window or self.errors:
                self.uncertain.append(f"counter 0x{address:03X} read with tones in flight")
            return self.counters[address]
        return 0

    def read_coefficient(self, line, index, data):
        self.advance(self.timing.slot)
        selector = data & 3
        if selector == 3:
            value = 0
        else:
            kernel = arith.KERNELS[selector]
            tone = index % arith.TONES
            if any(e.line == line and e.index % arith.TONES == tone for e in self.window):
                self.uncertain.append(f"coefficient {line}/{tone} read with its tone in flight")
            if self.settled.get((line, tone), -1e9) > self.time - 64:
                self.uncertain.append(f"coefficient {line}/{tone} read just after its update")
            re, im = self.coefficients[(kernel, line)]
            value = arith.pack((re[tone], im[tone]))
        self.reads.append((KIND_COEFFICIENT, line, index, value))

    # ------------------------------------------------------------------
    # Received tones
    # ------------------------------------------------------------------

    def receive(self, line, index, data, action=ACT_NORMAL, decision=0):
        self.advance(self.timing.slot)
        record = self.find(line)
        if record is None:
            self.pass_through(line, index, data)
            return
        if self.pass_line is not record and not self.open_pass_for(record):
            raise ValueError(f"received tone of line {line} would wait for its own samples")
        while True:
            waiting = [e for e in self.window if e.state == "rx" and e.line == line]
            if not waiting:
                raise ValueError(f"received tone {line}/{index} would wait for a transmit tone")
            entry = waiting[0]
            if entry.index < index:
                self.window.remove(entry)
                self.count(TONE_UNANSWERED)
                continue
            if entry.index > index:
                self.pass_through(line, index, data)
            else:
                self.cancel(entry, data, action, decision)
            break
        if index == arith.TONES - 1:
            self.end_pass(early=False)

    def pass_through(self, line, index, data):
        self.count(TONE_PASSED)
        self.outputs.append((OUT_PASSED, line, index, data))
        self.actions.append(ACT_NONE)

    def cancel(self, entry, data, action, decision):
        # A tone fetched while an entry of its index was in flight may or may
        # not see that entry's update, which matters only once it is cancelled.
        if entry.twin:
            self.uncertain.append(f"tone {entry.line}/{entry.index} fetched twice in flight")
        received = arith.unpack(data)
        cancelled = arith.cancel(received, entry.coefficients, entry.bases)
        cancelled = (int(cancelled[0]), int(cancelled[1]))
        entry.state = "error"
        entry.cancel_time = self.time + self.timing.latency
        self.outputs.append((OUT_CANCELLED, entry.line, entry.index, arith.pack(cancelled)))
        self.actions.append(action)
        value = arith.pack(arith.decision_error(cancelled, arith.unpack(decision)))
        start = entry.cancel_time
        key = (entry.line, entry.index)
        if action == ACT_SWAP:
            self.swap_held = (key, value)
            return
        if self.swap_held is not None:
            if action != ACT_NORMAL:
                raise ValueError("a swapped error must be followed by a normal one")
            self.schedule(start + self.timing.delay, *key, value)
            self.schedule(start + self.timing.delay + 1, *self.swap_held[0], self.swap_held[1])
            self.swap_held = None
        elif action == ACT_NORMAL:
            self.schedule(start + self.timing.delay, *key, value)
        elif action == ACT_TWICE:
            self.schedule(start + self.timing.delay, *key, value)
            self.schedule(start + self.timing.delay + 1, *key, value)
        elif action == ACT_LATE:
            self.schedule(start + LATE_DELAY, *key, value)
        elif action == ACT_AT_LIMIT:
            self.schedule(start + EXPIRY, *key, value)
        elif action not in (ACT_OMIT, ACT_NONE):
            raise ValueError(f"unknown error action {action}")

    # ------------------------------------------------------------------
    # Decision errors
    # ------------------------------------------------------------------

    def error(self, line, index, value):
        awaiting = [e for e in self.window if e.state == "error"]
        match = next((e for e in awaiting if e.line == line and e.index == index), None)
        if match is None:
            self.count(ERR_UNMATCHED)
            return
        for entry in awaiting:
            if entry is match:
                break
            self.window.remove(entry)
            self.settled[(entry.line, entry.index)] = self.time
            self.count(ENTRY_SKIPPED)
        self.window.remove(match)
        self.settled[(line, index % arith.TONES)] = self.time
        if all(match.kernel_frozen):
            self.count(ERR_FROZEN)
            return
        self.count(ERR_MATCHED)
        tone = index % arith.TONES
        e = arith.unpack(value)
        for kernel, h, b, frozen in zip(arith.KERNELS, match.coefficients, match.bases, match.kernel_frozen):
            if frozen:
                continue
            re, im = self.coefficients[(kernel, line)]
            new = arith.update(h, e, b, match.step)
            re[tone], im[tone] = new

    def settle(self):
        self.advance(PASS_GAP)


# ----------------------------------------------------------------------------
# Cycle budget
# ----------------------------------------------------------------------------

SYMBOL_CYCLES = 32000


def cycle_budget(lanes):
    """Design-target cycles per line and symbol for a LANES value."""
    if lanes not in (2, 4):
        raise ValueError("LANES must be 2 or 4")
    beat_cycles = 4 // lanes
    budget = {
        "priming": 40,
        "head_load": arith.HEAD * beat_cycles,
        "load": (arith.BEATS - arith.HEAD) * beat_cycles,
        "fft": 2 * (arith.POINTS // 2 + 38),
        "tone_pass": 2 * arith.TONES + 20,
    }
    budget["line"] = budget["load"] + budget["fft"] + budget["tone_pass"]
    budget["symbol"] = arith.LINES * budget["line"]
    budget["margin"] = SYMBOL_CYCLES - budget["symbol"]
    # the next line's priming and head load must hide behind pass 2 and the tone pass
    budget["overlap_slack"] = budget["fft"] // 2 + budget["tone_pass"] - budget["priming"] - budget["head_load"]
    return budget
