#!/usr/bin/env python3
# ============================================================================
# test_kernel.py  kernel engine scenarios against the specification arithmetic
# ============================================================================
"""Builds the bench script, runs the Verilator harness and checks its log.

The reference below follows the block specification, sections 5.1 to 5.3,
and the register and fault rules of the interface specification, sections 2
and 4.
"""

import argparse
import random
import subprocess
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Specification arithmetic
# ----------------------------------------------------------------------------


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack(word):
    return signed16(word >> 16), signed16(word)


def pack(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def cm(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def conj(b):
    return b[0], -b[1]


def split(z_first, z_second):
    a, b = z_first
    c, d = z_second
    third = (sat16(rnd(a + c, 1)), sat16(rnd(b - d, 1)))
    fifth = (sat16(rnd(b + d, 1)), sat16(rnd(c - a, 1)))
    return third, fifth


def bin_address(k):
    return 32 * (k % 32) + k // 32


def bank_word(address):
    return ((address & 1) ^ ((address >> 5) & 1)), address >> 1


# Hand-worked cases of section 5.3: (coefficient, error, basis, step, result).
# They cover a result just below zero, a rounding tie and both saturations.
UPDATE_CASES = [
    ((0, 0), (-16384, 0), (16384, 0), 0, (-8192, 0)),
    ((3, 0), (-1, 0), (16384, 0), 0, (3, 0)),
    ((3, 0), (-2, 0), (16384, 0), 0, (2, 0)),
    ((0, 0), (0, -3), (16384, 0), 0, (0, -1)),
    ((0, 0), (-300, 0), (32767, 0), 8, (-1, 0)),
    ((0, 0), (-600, 0), (32767, 0), 8, (-2, 0)),
    ((-32768, 32767), (-32768, 0), (32767, 32767), 0, (-32768, 32767)),
]


def update(coefficient, error, basis, step):
    delta = cm(error, conj(basis))
    return (sat16(coefficient[0] + rnd(delta[0], 15 + step)), sat16(coefficient[1] + rnd(delta[1], 15 + step)))


def check_reference(seed):
    """Checks the arithmetic above against hand-worked cases and the reference model."""
    failures = []
    for coefficient, error, basis, step, result in UPDATE_CASES:
        if update(coefficient, error, basis, step) != result:
            failures.append(f"update {coefficient} {error} {basis} step {step}: "
                            f"{update(coefficient, error, basis, step)}, want {result}")
    sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
    import ektara_model
    draw = random.Random(seed)
    for _ in range(20000):
        limit = draw.choice([3, 300, 32767])
        coefficient = (draw.randint(-32768, 32767), draw.randint(-32768, 32767))
        error = (draw.randint(-limit - 1, limit), draw.randint(-limit - 1, limit))
        basis = (draw.randint(-limit - 1, limit), draw.randint(-limit - 1, limit))
        step = draw.randint(0, 15)
        want = tuple(int(v) for v in ektara_model.update(coefficient, error, basis, step))
        if update(coefficient, error, basis, step) != want:
            failures.append(f"update {coefficient} {error} {basis} step {step} differs from the model")
            break
    failures += check_freeze_rule(draw)
    return failures


def frozen_kernels(freeze, mask):
    return [bool(freeze or (mask >> kernel) & 1) for kernel in range(3)]


def check_freeze_rule(draw):
    """Checks frozen_kernels and the counter of a matched error against the block model."""
    import ektara_block
    failures = []
    for freeze in (0, 1):
        for mask in range(8):
            block = ektara_block.Block()
            record = ektara_block.Line(5, 0, 0x7FFF, bool(freeze), None, kernel_mask=mask)
            bases = [(draw.randint(1000, 30000), draw.randint(1000, 30000)) for _ in range(3)]
            entry = ektara_block.Entry(record, 9, *bases, [(0, 0)] * 3, None)
            entry.state = "error"
            block.window.append(entry)
            block.error(5, 9, pack(20000, -20000))
            written = [bool(block.coefficients[(kernel, 5)][0][9] or block.coefficients[(kernel, 5)][1][9])
                       for kernel in ektara_block.arith.KERNELS]
            frozen = frozen_kernels(freeze, mask)
            counted = "ERR_FROZEN" if block.counters[ektara_block.ERR_FROZEN] else "ERR_MATCHED"
            wanted = "ERR_FROZEN" if all(frozen) else "ERR_MATCHED"
            if written != [not held for held in frozen] or counted != wanted:
                failures.append(f"freeze {freeze} mask {mask}: model writes {written} and counts {counted}")
    return failures


COUNTER_NAMES = [
    "ERR_MATCHED", "ERR_FROZEN", "ERR_UNMATCHED", "ENTRY_SKIPPED", "ENTRY_EXPIRED",
    "TONE_UNANSWERED", "TONE_PASSED", "TONE_DROPPED", "PASS_ENDED", "SAMPLE_FRAMING",
    "SAMPLE_DROPPED", "LINES_DONE",
]

# ----------------------------------------------------------------------------
# Scenario builder with its own model of the coefficients and counters
# ----------------------------------------------------------------------------


class Scenario:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.coefficients = {}
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.registers = {0: 8, 1: 0x7FFF, 2: 0, 3: 0x2104, 4: 0}
        self.expected_tones = []
        self.expected_reads = []
        self.image = {}
        self.passes = []
        self.held_beats = []
        self.waiting_beats = []
        self.short_passes = []
        self.clock_probes = []
        self.pass_tones = {}

    def command(self, text):
        self.lines.append(text)

    def coefficient(self, kernel, line, tone):
        return self.coefficients.get((kernel, line, tone), (0, 0))

    def random_word(self, limit=32767):
        return pack(self.random.randint(-limit - 1, limit), self.random.randint(-limit - 1, limit))

    # configuration ----------------------------------------------------------

    def write_register(self, address, value):
        self.command(f"tx 1 0 {address} {value:08x}")
        if address in (0, 1, 2, 4):
            width = {0: 0xF, 1: 0x7FFF, 2: 0xFF, 4: 0x7}[address]
            self.registers[address] = value & width
        elif 0x10 <= address < 0x10 + len(COUNTER_NAMES):
            self.counters[COUNTER_NAMES[address - 0x10]] = 0

    def register_value(self, address):
        if address in self.registers:
            return self.registers[address]
        if 0x10 <= address < 0x10 + len(COUNTER_NAMES):
            return min(self.counters[COUNTER_NAMES[address - 0x10]], 0xFFFF)
        return 0

    def read_register(self, address, line=0):
        self.command(f"tx 3 {line} {address} 00000000")
        self.expected_reads.append((3, line, address, self.register_value(address), f"register {address:#x}"))

    def read_coefficient(self, kernel, line, tone, expected=None):
        self.command(f"tx 2 {line} {tone} {kernel:08x}")
        if expected is None:
            expected = (0, 0) if kernel == 3 else self.coefficient(kernel, line, tone)
        if isinstance(expected[0], tuple):
            # before or after the update of an error close to the request
            self.expected_reads.append((2, line, tone, (pack(*expected[0]), pack(*expected[1])),
                                        f"probe k{kernel} line {line} tone {tone}"))
            return
        self.expected_reads.append((2, line, tone, pack(*expected), f"coefficient k{kernel} line {line} tone {tone}"))

    def check_counters(self):
        self.command("drain 40")
        for address in range(0x10, 0x10 + len(COUNTER_NAMES)):
            self.read_register(address)
        self.command("drain 8")

    # working memory ---------------------------------------------------------

    def load_image(self, limit=32767, zero=False, bins=None):
        self.image = {k: 0 if zero else self.random_word(limit) for k in range(1024)}
        if bins is not None:
            self.image = {k: self.random_word(limit) if k in bins else 0 for k in range(1024)}
        for k, word in self.image.items():
            bank, word_address = bank_word(bin_address(k))
            self.command(f"mem {bank} {word_address} {word:08x}")

    def bases(self, tone, linear, zero_line=False):
        # a line whose samples were all zero has X3 = X5 = 0, whatever the memory holds
        if zero_line:
            return [unpack(linear), (0, 0), (0, 0)]
        z_first = unpack(self.image[tone])
        z_second = unpack(self.image[(1024 - tone) % 1024])
        third, fifth = split(z_first, z_second)
        return [unpack(linear), third, fifth]

    # one tone ---------------------------------------------------------------

    def tone(self, line, step, freeze, index, linear, received, updated, pending, zero_line=False):
        bases = self.bases(index, linear, zero_line)
        fetched = [self.coefficient(kernel, line, index) for kernel in range(3)]
        estimate = [0, 0]
        for kernel in range(3):
            product = cm(fetched[kernel], bases[kernel])
            estimate[0] += product[0]
            estimate[1] += product[1]
        y = unpack(received)
        cancelled = pack(sat16(y[0] - rnd(estimate[0], 15)), sat16(y[1] - rnd(estimate[1], 15)))
        return cancelled, bases, fetched

    def update_value(self, fetched, basis, error, step):
        return update(fetched, error, basis, step)

    # a whole pass of well-behaved tones ---------------------------------------

    def normal_pass(self, line, step, freeze, gap_choices, error_delay=16, limit=32767,
                    readbacks=None, name="pass", values=None, delays=None, zero_line=False, writes=None):
        # the pass takes the kernel mask written before it
        frozen = frozen_kernels(freeze, self.registers[4])
        writes = writes or {}
        self.command(f"waiting {1 << line:02x}")
        self.command(f"pass {line} {step} {freeze} {int(zero_line)}")
        self.command("waiting 00")
        self.command(f"mark {name} start")
        updates = {}
        readbacks = readbacks or {}
        for index in range(512):
            if values:
                linear, received, error = values(index)
            else:
                linear = self.random_word(limit)
                received = self.random_word(limit)
                error = self.random_word(limit)
            gap = gap_choices(index) if callable(gap_choices) else self.random.choice(gap_choices)
            cancelled, bases, fetched = self.tone(line, step, freeze, index, linear, received, True, updates,
                                                  zero_line)
            self.command(f"tx 0 {line} {index} {linear:08x}")
            self.command(f"rx {line} {index} {received:08x} {gap}")
            delay = delays(index) if delays else error_delay
            self.command(f"err {line} {index} {error:08x} {delay}")
            self.expected_tones.append((0, line, index, cancelled, f"{name} tone {index}"))
            self.pass_tones.setdefault(name, []).append((received, cancelled))
            if all(frozen):
                self.counters["ERR_FROZEN"] += 1
            else:
                self.counters["ERR_MATCHED"] += 1
                for kernel in range(3):
                    if not frozen[kernel]:
                        updates[(kernel, line, index)] = self.update_value(fetched[kernel], bases[kernel],
                                                                          unpack(error), step)
            if index in writes:
                self.write_register(*writes[index])
            for kernel, read_line, read_tone, expected_kind in readbacks.get(index, []):
                if expected_kind == "updated":
                    expected = updates[(kernel, read_line, read_tone)]
                elif expected_kind == "probe":
                    expected = (self.coefficient(kernel, read_line, read_tone), updates[(kernel, read_line, read_tone)])
                else:
                    expected = self.coefficient(kernel, read_line, read_tone)
                self.read_coefficient(kernel, read_line, read_tone, expected)
        self.counters["LINES_DONE"] += 1
        self.command("until_idle")
        self.command(f"mark {name} end")
        self.command("drain 40")
        self.coefficients.update(updates)
        self.passes.append((name, line))

    def read_line(self, line, tones=range(512)):
        for tone in tones:
            for kernel in range(3):
                self.read_coefficient(kernel, line, tone)
        self.command("drain 8")


# ----------------------------------------------------------------------------
# The fault section (interface specification, section 4)
# ----------------------------------------------------------------------------


def fault_section(scenario):
    s = scenario
    line, step = 6, 2

    # tone and received tone of a line not in process
    s.command("tx 0 1 3 12345678")
    s.counters["TONE_DROPPED"] += 1
    y = s.random_word()
    s.command(f"rx 1 3 {y:08x} -1")
    s.expected_tones.append((1, 1, 3, y, "foreign received tone"))
    s.counters["TONE_PASSED"] += 1
    s.command("drain 10")

    s.command("waiting c0")
    s.command(f"pass {line} {step} 0")
    s.command("waiting 80")
    s.command("mark fault pass start")

    # tone: (index, send tx, send rx, rx pause, error delay, repeat, updated)
    plan = []
    for index in range(0, 5):
        plan.append((index, True, True, 0, 2, -1, True))
    plan.append((5, True, True, 0, -1, -1, False))           # omitted error: expiry
    plan.append((6, True, True, 40, 2, -1, True))
    plan.append((7, True, True, 0, 2, -1, True))
    plan.append((8, True, True, 0, 17, -1, False))           # error at 17: expiry, then unmatched
    plan.append((9, True, True, 40, 2, -1, True))
    plan.append((10, True, True, 0, 2, -1, True))
    plan.append((11, True, True, 0, 2, -1, True))
    plan.append((12, True, True, 0, 10, -1, False))          # overtaken: skipped, then unmatched
    plan.append((13, True, True, 0, 2, -1, True))
    plan.append((14, True, True, 40, 16, -1, True))          # exactly 16 still matches
    plan.append((15, True, True, 40, 2, -1, True))
    plan.append((16, True, True, 0, 2, 6, True))             # duplicate: unmatched
    plan.append((17, True, True, 0, 2, -1, True))
    plan.append((18, True, True, 30, 2, -1, True))
    plan.append((19, True, True, 0, 2, -1, True))
    plan.append((20, True, False, 0, 2, -1, False))          # no received tone: unanswered
    plan.append((21, True, True, 0, 2, -1, True))
    plan.append((22, True, True, 0, 2, -1, True))
    plan.append((24, True, True, 0, 2, -1, True))
    plan.append((25, False, True, 0, 2, -1, False))          # no transmit tone: passed
    plan.append((26, True, True, 0, 2, -1, True))
    for index in range(27, 31):
        plan.append((index, True, True, 0, 2, -1, True))

    updates = {}
    for index, send_tx, send_rx, pause, delay, repeat, updated in plan:
        linear = s.random_word()
        received = s.random_word()
        error = s.random_word()
        cancelled, bases, fetched = s.tone(line, step, 0, index, linear, received, updated, updates)
        if send_tx:
            s.command(f"tx 0 {line} {index} {linear:08x}")
        if send_rx:
            s.command(f"rx {line} {index} {received:08x} {1 if send_tx else -1} {pause}")
            if send_tx:
                s.expected_tones.append((0, line, index, cancelled, f"fault tone {index}"))
                s.command(f"err {line} {index} {error:08x} {delay} {repeat}")
            else:
                s.expected_tones.append((1, line, index, received, f"fault passed tone {index}"))
        if updated:
            s.counters["ERR_MATCHED"] += 1
            for kernel in range(3):
                updates[(kernel, line, index)] = s.update_value(fetched[kernel], bases[kernel], unpack(error), step)
    s.counters["ENTRY_EXPIRED"] += 2                         # tones 5 and 8
    s.counters["ERR_UNMATCHED"] += 3                         # tones 8, 12 and the duplicate of 16
    s.counters["ENTRY_SKIPPED"] += 1                         # tone 12
    s.counters["TONE_UNANSWERED"] += 1                       # tone 20
    s.counters["TONE_PASSED"] += 1                           # tone 25
    s.command("drain 30")

    # tones without received tones, then a tone of the next line ends the pass
    for index in range(31, 34):
        s.command(f"tx 0 {line} {index} {s.random_word():08x}")
    s.command("drain 10")
    linear = s.random_word()
    s.command(f"tx 0 7 0 {linear:08x}")
    s.command("wait 10")
    s.counters["TONE_UNANSWERED"] += 3
    s.counters["PASS_ENDED"] += 1
    s.counters["LINES_DONE"] += 1
    s.coefficients.update(updates)

    # the waiting tone starts line 7's pass, which then times out
    s.command("mark fault pass end")
    s.command("pass 7 4 0")
    s.command("waiting 00")
    s.command("mark timeout pass start")
    received = s.random_word()
    error = s.random_word()
    cancelled, bases, fetched = s.tone(7, 4, 0, 0, linear, received, True, {})
    s.command(f"rx 7 0 {received:08x} 1")
    s.command(f"err 7 0 {error:08x} 2")
    s.expected_tones.append((0, 7, 0, cancelled, "timeout tone 0"))
    s.counters["ERR_MATCHED"] += 1
    for kernel in range(3):
        s.coefficients[(kernel, 7, 0)] = s.update_value(fetched[kernel], bases[kernel], unpack(error), 4)
    s.command("drain 4")
    s.command("next_waiting 1")
    s.command("until_idle")
    s.command("mark timeout pass end")
    s.command("next_waiting 0")
    s.counters["PASS_ENDED"] += 1
    s.counters["LINES_DONE"] += 1
    s.command("drain 20")


# ----------------------------------------------------------------------------
# Received-tone admission and the line claim
# ----------------------------------------------------------------------------


def end_by_timeout(scenario):
    scenario.command("drain 4")
    scenario.command("next_waiting 1")
    scenario.command("until_idle")
    scenario.command("next_waiting 0")
    scenario.counters["PASS_ENDED"] += 1
    scenario.counters["LINES_DONE"] += 1


def admission_section(scenario):
    s = scenario
    s.load_image()

    # received tones presented ahead of their transmit tones, the second one
    # behind an entry that never gets its received tone
    line, step = 3, 4
    s.command("waiting 18")
    s.command(f"pass {line} {step} 0")
    s.command("waiting 10")
    s.command("mark admission pass start")
    updates = {}
    for index, order in ((0, "normal"), (1, "rx first"), (2, "no rx"), (3, "rx first")):
        linear, received, error = s.random_word(), s.random_word(), s.random_word()
        cancelled, bases, fetched = s.tone(line, step, 0, index, linear, received, True, updates)
        if order == "rx first":
            s.command(f"rx {line} {index} {received:08x} -1")
            s.command("wait 12")
            s.command(f"tx 0 {line} {index} {linear:08x}")
        else:
            s.command(f"tx 0 {line} {index} {linear:08x}")
            if order == "normal":
                s.command(f"rx {line} {index} {received:08x} 1")
        s.command("drain 2")
        if order == "no rx":
            s.counters["TONE_UNANSWERED"] += 1
            continue
        s.command(f"err {line} {index} {error:08x} 2")
        s.expected_tones.append((0, line, index, cancelled, f"admission tone {index}"))
        s.counters["ERR_MATCHED"] += 1
        for kernel in range(3):
            updates[(kernel, line, index)] = s.update_value(fetched[kernel], bases[kernel], unpack(error), step)
    s.command("drain 20")
    s.coefficients.update(updates)

    # a received tone of line 4, in process, ends the pass of line 3 and
    # waits at the port until the pass of line 4 starts
    line, step = 4, 5
    linear, received, error = s.random_word(), s.random_word(), s.random_word()
    s.command(f"rx {line} 0 {received:08x} -1")
    s.command("wait 20")
    s.command("mark admission pass end")
    s.counters["PASS_ENDED"] += 1
    s.counters["LINES_DONE"] += 1
    s.command(f"pass {line} {step} 0")
    s.command("waiting 00")
    s.command("mark held pass start")
    cancelled, bases, fetched = s.tone(line, step, 0, 0, linear, received, True, {})
    s.command(f"tx 0 {line} 0 {linear:08x}")
    s.command(f"err {line} 0 {error:08x} 2")
    s.expected_tones.append((0, line, 0, cancelled, "held tone 0"))
    s.held_beats.append((line, 0, "held pass start"))
    s.counters["ERR_MATCHED"] += 1
    for kernel in range(3):
        s.coefficients[(kernel, line, 0)] = s.update_value(fetched[kernel], bases[kernel], unpack(error), step)
    end_by_timeout(s)
    s.command("mark held pass end")
    s.command("drain 10")

    # a transmit tone whose line shows in lines_waiting one edge after the
    # tone's transfer edge is kept, as after a first sample beat in the
    # cycle before the tone
    line, step = 5, 6
    linear, received, error = s.random_word(), s.random_word(), s.random_word()
    s.command(f"tx 0 {line} 7 {linear:08x}")
    s.command("until_tx")
    s.command("wait 1")
    s.command(f"waiting {1 << line:02x}")
    s.command("wait 30")
    s.command(f"pass {line} {step} 0")
    s.command("waiting 00")
    s.command("next_waiting 1")
    s.command("mark claim pass start")
    cancelled, bases, fetched = s.tone(line, step, 0, 7, linear, received, True, {})
    s.command(f"rx {line} 7 {received:08x} 1")
    s.command(f"err {line} 7 {error:08x} 2")
    s.expected_tones.append((0, line, 7, cancelled, "claimed tone 7"))
    s.counters["ERR_MATCHED"] += 1
    for kernel in range(3):
        s.coefficients[(kernel, line, 7)] = s.update_value(fetched[kernel], bases[kernel], unpack(error), step)
    end_by_timeout(s)
    s.command("mark claim pass end")
    s.command("drain 10")
    s.read_line(3, tones=range(0, 4))
    s.read_line(4, tones=range(0, 1))
    s.read_line(5, tones=range(7, 8))
    s.check_counters()


def blocked_pass_section(scenario):
    """A received tone taken as the pass ends waits inside and ends the next pass."""
    s = scenario
    line, other = 1, 2

    # Lines 1 (its next symbol) and 2 stay in process through the pass of line 1.
    s.command("waiting 06")
    s.command(f"pass {line} 3 0")
    s.command("mark blocked first pass start")
    s.command(f"tx 0 {line} 0 {s.random_word():08x}")
    s.command("until_tx")
    s.command("wait 10")

    # Received tone 0 of line 1 and a tone of line 2 are offered in one cycle.
    # The tone is taken first and ends the pass (the entry of tone 0 is
    # retired unanswered), and the received tone, admitted a cycle earlier,
    # is taken after the end. Its line is in process but not the pass line,
    # so it waits in the block.
    received = s.random_word()
    s.command(f"rx {line} 0 {received:08x} -1")
    s.command(f"tx 0 {other} 0 {s.random_word():08x}")
    s.command("wait 20")
    s.command("mark blocked first pass end")
    s.counters["PASS_ENDED"] += 1
    s.counters["LINES_DONE"] += 1
    s.counters["TONE_UNANSWERED"] += 1

    # The pass of line 2 takes its waiting tone and is ended at once by the
    # waiting received tone of line 1 (interface specification, section 4.1).
    s.command(f"pass {other} 4 0")
    s.command("waiting 02")
    s.command("mark blocked pass start")
    s.short_passes.append(("blocked pass start", 1))
    s.command("wait 20")
    s.counters["PASS_ENDED"] += 1
    s.counters["LINES_DONE"] += 1
    s.counters["TONE_UNANSWERED"] += 1

    # once line 1 leaves the process, the waiting tone is passed uncancelled
    s.command("waiting 00")
    s.expected_tones.append((1, line, 0, received, "blocked received tone"))
    s.waiting_beats.append((line, 0))
    s.counters["TONE_PASSED"] += 1
    s.command("drain 20")
    s.check_counters()


def negative_section(scenario):
    """Small updates at the reset step, many of them just below zero."""
    s = scenario
    s.load_image(limit=4000)
    s.normal_pass(4, 8, 0, gap_choices=[1], limit=2000, name="negative pass 1")
    s.normal_pass(4, 8, 0, gap_choices=[1, 2], limit=2000, name="negative pass 2")
    s.read_line(4)
    s.check_counters()


def scan_section(scenario):
    """A sweep in scan mode must leave every coefficient as it was."""
    s = scenario
    s.command("scan 1")
    s.command("sweep")
    s.command("scan 0")
    s.command("drain 4")
    s.read_line(2, tones=range(0, 512, 7))


# ----------------------------------------------------------------------------
# Zero bases and slice clocks
# ----------------------------------------------------------------------------


def zero_section(scenario):
    """Zero bases: a line flagged zero, isolated nonzero tones, read-backs."""
    s = scenario

    # A line flagged zero, unfrozen, with zero transmit tones. The working
    # memory holds another line's bins, which must not reach the bases: every
    # cancelled tone equals its received tone, no slice clock runs, and the
    # coefficients of line 2 (adapted by passes 1 and 2) stay as they were.
    s.load_image()
    s.normal_pass(2, 3, 0, gap_choices=[1, 2], name="zero pass", zero_line=True,
                  values=lambda index: (0, s.random_word(), s.random_word()))
    s.clock_probes.append(("zero pass", (0, 1, 2), 0))
    assert all(received == cancelled for received, cancelled in s.pass_tones["zero pass"])
    s.read_line(2)
    s.check_counters()

    # a read-back of the zero line in mid-pass, and of kernel selector 3
    readbacks = {100: [(0, 2, 50, "before"), (1, 2, 60, "before"), (2, 2, 70, "before")],
                 300: [(0, 2, 250, "before")]}
    s.normal_pass(2, 3, 0, gap_choices=[1], name="zero readback pass", zero_line=True, readbacks=readbacks,
                  values=lambda index: (0, s.random_word(), s.random_word()))
    s.read_coefficient(3, 2, 9)
    s.read_line(2, tones=range(0, 512, 9))
    s.check_counters()

    # Isolated nonzero tones on an unfrozen line that is not flagged: a zero
    # memory but for bins 100 and 724 (X3 and X5 of tones 100 and 300), and
    # zero transmit tones but for tones 5, 200, 300 and 511. Slice 1 runs only
    # around its nonzero tones.
    linear_tones = (5, 200, 300, 511)
    s.load_image(bins=(100, 724))

    def isolated_values(index):
        linear = s.random_word() if index in linear_tones else 0
        return linear, s.random_word(), s.random_word()

    s.normal_pass(6, 0, 0, gap_choices=[1, 2], name="isolated pass", values=isolated_values)
    s.clock_probes.append(("isolated pass", (0,), 24 * len(linear_tones)))
    s.read_line(6)
    s.check_counters()


# ----------------------------------------------------------------------------
# Kernel mask
# ----------------------------------------------------------------------------


def mask_section(scenario):
    """KERNEL_FREEZE: single kernels, pairs and all three, with FREEZE and on a zero line."""
    s = scenario
    line, step = 3, 1

    # every kernel of the line adapts first, so that a frozen one shows
    s.load_image()
    s.normal_pass(line, step, 0, gap_choices=[1], name="mask warm pass")
    for mask in (1, 2, 4, 3, 5, 6, 7):
        s.write_register(4, mask)
        s.read_register(4)
        s.command("drain 8")
        s.normal_pass(line, step, 0, gap_choices=[1, 2], name=f"mask {mask} pass")
        s.read_line(line, tones=range(mask, 512, 23))
    s.check_counters()

    # the line's FREEZE bit with one kernel masked, and a zero line with two
    s.write_register(4, 1)
    s.command("drain 8")
    s.normal_pass(line, step, 1, gap_choices=[1], name="mask freeze pass")
    s.write_register(4, 3)
    s.command("drain 8")
    s.normal_pass(line, step, 0, gap_choices=[1], name="mask zero pass", zero_line=True)
    s.read_line(line, tones=range(0, 512, 29))
    s.check_counters()

    # A write in mid-pass leaves the pass with the mask it started with, and
    # the next pass takes the new one.
    s.write_register(4, 2)
    s.command("drain 8")
    s.normal_pass(line, step, 0, gap_choices=[1], name="mask write pass", writes={200: (4, 5)})
    s.normal_pass(line, step, 0, gap_choices=[1], name="mask after write pass")
    s.read_line(line)
    s.read_register(4)
    s.check_counters()


# ----------------------------------------------------------------------------
# Whole scenario
# ----------------------------------------------------------------------------


def build(seed):
    s = Scenario(seed)
    s.command("reset")
    s.command("sweep")
    s.command("mark after sweep")

    # reset values, sweep zeros and the kernel selector 3
    for address in list(range(0, 4)) + list(range(0x10, 0x1C)) + [0x04, 0x1C, 0x1FF]:
        s.read_register(address, line=address % 8)
    for _ in range(24):
        s.read_coefficient(s.random.randint(0, 2), s.random.randint(0, 7), s.random.randint(0, 511))
    s.read_coefficient(3, 4, 77)
    s.command("drain 8")

    # configuration writes
    s.write_register(0, 0x5)
    s.write_register(1, 0xFFFF1234)
    s.write_register(2, 0x10)
    s.write_register(3, 0xFFF)
    s.write_register(0x20, 0x1)
    for address in range(0, 4):
        s.read_register(address)
    s.command("drain 8")

    # pass 1: sustained rate, errors at 16 cycles, received tones 1 cycle behind
    s.load_image()
    s.normal_pass(2, 3, 0, gap_choices=[1], name="pass1")
    s.read_line(2)
    s.read_line(3, tones=range(0, 512, 37))
    s.check_counters()

    # pass 2: adapted coefficients, step 0, uneven gaps, output back-pressure,
    # read-backs in mid-pass
    s.load_image()
    s.command("outready 70 12345")
    readbacks = {200: [(1, 2, 100, "updated"), (2, 2, 400, "before")], 300: [(0, 2, 250, "updated")]}
    s.normal_pass(2, 0, 0, gap_choices=[1, 2, 3, 5], readbacks=readbacks, name="pass2")
    s.command("outready 100 1")
    s.read_line(2)
    s.check_counters()

    # pass 3: frozen line, extreme values
    s.load_image()
    s.normal_pass(5, 1, 1, gap_choices=[2], name="pass3")
    s.read_line(5, tones=range(0, 512, 5))
    s.check_counters()

    # update bursts: errors of tones k-7 to k return on consecutive cycles, and
    # a read of tone k is requested just before tone k's error
    probes = list(range(40, 500, 40))
    burst_delays = {}
    for k in probes:
        for position, tone in enumerate(range(k - 7, k + 1)):
            burst_delays[tone] = 16 - position
    s.load_image()
    s.normal_pass(1, 2, 0, gap_choices=[1], name="burst pass",
                  delays=lambda index: burst_delays.get(index, 16),
                  readbacks={k + 8: [(0, 1, k, "probe")] for k in probes})
    s.check_counters()

    # rounding ties: a linear coefficient of one LSB, then transmit tones that
    # put the estimate exactly half-way, cancelled on the early path (received
    # tone 1 cycle behind) and on the late path (12 cycles behind)
    s.load_image(zero=True)
    s.normal_pass(0, 0, 0, gap_choices=[1], name="tie setup",
                  values=lambda index: (pack(32767, 0), pack(0, 0), pack(1, 0)))
    ties = [16384, -16384, 16383, -16383, 16385, -16385, 0, 32767, -32768]

    def tie_values(index):
        return (pack(s.random.choice(ties), s.random.choice(ties)), s.random_word(), 0)

    s.normal_pass(0, 0, 1, gap_choices=lambda index: 1 if index < 256 else 12, name="tie pass",
                  values=tie_values)
    s.read_line(0, tones=range(0, 512, 61))
    s.check_counters()

    # faults and the pass timeout
    fault_section(s)
    s.command("framing 3")
    s.command("sdrop 5")
    s.counters["SAMPLE_FRAMING"] += 3
    s.counters["SAMPLE_DROPPED"] += 5
    s.check_counters()
    s.read_line(6, tones=range(0, 34))
    s.read_line(7, tones=range(0, 4))

    admission_section(s)
    blocked_pass_section(s)
    negative_section(s)
    zero_section(s)
    scan_section(s)

    # counter clear
    s.write_register(0x12, 0)
    s.read_register(0x12)
    s.read_register(0x10)
    s.command("drain 8")

    mask_section(s)
    return s


# ----------------------------------------------------------------------------
# Log checks
# ----------------------------------------------------------------------------


def parse(log_path):
    events = []
    for text in log_path.read_text().splitlines():
        words = text.split()
        events.append(words)
    return events


def check(scenario, events):
    failures = []
    outs = [e for e in events if e[0] == "out"]
    tones = [e for e in outs if int(e[3]) in (0, 1)]
    reads = [e for e in outs if int(e[3]) in (2, 3)]

    coefficient_requests = [int(e[1]) for e in events if e[0] == "tx" and e[2] == "2"]
    error_edges = {}
    for e in events:
        if e[0] == "err":
            error_edges.setdefault((int(e[2]), int(e[3])), []).append(int(e[1]))
    probe_outcomes = []

    def resolve(want, request_edge):
        # interface specification, section 3.4: errors 16 or more cycles before
        # the request are included, errors after it are not
        line, tone, (before, after) = want[1], want[2], want[3]
        edges = [edge for edge in error_edges.get((line, tone), []) if abs(edge - request_edge) < 64]
        if not edges:
            failures.append(f"{want[4]}: no error near the request")
            return before
        distance = edges[-1] - request_edge
        probe_outcomes.append(distance)
        if distance > 0:
            return before
        if distance <= -16:
            return after
        return None

    def compare(kind_name, observed, expected):
        if len(observed) != len(expected):
            failures.append(f"{kind_name}: {len(observed)} observed, {len(expected)} expected")
        coefficient_count = 0
        for got, want in zip(observed, expected):
            kind, line, index, data = int(got[3]), int(got[4]), int(got[5]), int(got[6], 16)
            if kind == 2:
                coefficient_count += 1
            if isinstance(want[3], tuple):
                value = resolve(want, coefficient_requests[coefficient_count - 1])
                if value is None and data in want[3]:
                    continue
                want = (want[0], want[1], want[2], value if value is not None else want[3][0], want[4])
            if (kind, line, index, data) != want[:4]:
                failures.append(f"{kind_name} {want[4]}: got kind {kind} line {line} index {index} "
                                f"data {data:08x}, want kind {want[0]} line {want[1]} index {want[2]} "
                                f"data {want[3]:08x}")

    compare("tone", tones, scenario.expected_tones)
    compare("read", reads, scenario.expected_reads)
    if not probe_outcomes or max(probe_outcomes) <= 0:
        failures.append(f"burst probes never saw an error after the request: {probe_outcomes}")

    # latency from received-tone transfer to cancelled-tone valid, by pass
    marks = {" ".join(e[2:]): int(e[1]) for e in events if e[0] == "mark"}
    windows = [(name, marks[f"{name} start"], marks[f"{name} end"])
               for name in ("pass1", "pass2", "pass3", "burst pass", "tie setup", "tie pass", "fault pass",
                            "timeout pass", "admission pass", "held pass", "claim pass", "negative pass 1",
                            "negative pass 2", "zero pass", "zero readback pass", "isolated pass")]
    rx_events = [e for e in events if e[0] == "rx"]
    tx_edges = {}
    for e in events:
        if e[0] == "tx" and e[2] == "0":
            tx_edges.setdefault((int(e[3]), int(e[4])), []).append(int(e[1]))
    latencies = {}
    for rx, out in zip(rx_events, tones):
        edge = int(rx[1])
        key = (int(rx[2]), int(rx[3]))
        earlier = [sent for sent in tx_edges.get(key, []) if sent <= edge]
        gap = edge - max(earlier) if earlier and out[3] == "0" else None
        # interface specification, section 4.1: with no entry awaiting it, a
        # received tone waits at the port
        if out[3] == "0" and not [sent for sent in earlier if sent < edge]:
            failures.append(f"tone {key} cancelled, but its received tone was taken at edge {edge}, "
                            f"not after its transmit tone")
        name = next((n for n, start, end in windows if start <= edge <= end), "outside")
        latency = int(out[2]) - edge
        entry = latencies.setdefault(name, {"largest": 0, "smallest_gap": None, "tones": 0})
        entry["largest"] = max(entry["largest"], latency)
        entry["tones"] += 1
        if gap is not None:
            entry["smallest_gap"] = gap if entry["smallest_gap"] is None else min(entry["smallest_gap"], gap)
        # out_tone_ready is held high outside pass 2, and a received tone that
        # waits in the block for another line's pass has no bound
        if name != "pass2" and latency > 8 and key not in scenario.waiting_beats:
            failures.append(f"{name}: tone {key} valid {latency} cycles after its received tone")

    # received tones of a line in process wait at the port until its pass
    for line, index, mark in scenario.held_beats:
        edges = [int(e[1]) for e in rx_events if (int(e[2]), int(e[3])) == (line, index)]
        if not edges or marks.get(mark) is None or min(edges) <= marks[mark]:
            failures.append(f"received tone {(line, index)} taken at {edges}, before '{mark}' ({marks.get(mark)})")

    # pass lengths and tone spacing
    pass_edges = [(int(e[1]), e[2]) for e in events if e[0] == "pass"]
    report = {"latency": latencies}
    rises = [edge for edge, value in pass_edges if value == "1"]
    falls = [edge for edge, value in pass_edges if value == "0"]
    report["passes"] = list(zip(rises, falls))

    # passes that a beat already waiting in the block ends at once
    for mark, length in scenario.short_passes:
        start = marks.get(mark)
        later = [edge for edge in falls if start is not None and edge > start]
        if start not in rises or not later or later[0] - start != length:
            failures.append(f"pass from '{mark}' ({start}) ended at {later[:1]}, expected {length} edge after")
    pass1_tx = [int(e[1]) for e in events if e[0] == "tx" and e[2] == "0" and e[3] == "2"][:512]
    report["pass1_tx_span"] = pass1_tx[-1] - pass1_tx[0]

    # timeout: the pass falls 65 edges after the last transfer of its tones
    timeout_start = marks.get("timeout pass start")
    line7 = [int(e[1]) for e in events if e[0] in ("tx", "rx") and int(e[1]) >= (timeout_start or 0)
             and ((e[0] == "rx" and e[2] == "7") or (e[0] == "tx" and e[2] == "0" and e[3] == "7"))]
    timeout_falls = [edge for edge in falls if edge > (timeout_start or 0)]
    if line7 and timeout_falls:
        report["timeout"] = timeout_falls[0] - max(line7)
        if report["timeout"] != 65:
            failures.append(f"timeout pass ended {report['timeout']} edges after the last tone transfer")
    else:
        failures.append("timeout pass not observed")

    # slice clock cycles inside a pass, by slice, against a bound
    slice_counts = {}
    for e in events:
        if e[0] == "slices":
            slice_counts[int(e[1])] = [int(value) for value in e[2:5]]
    report["clock_probes"] = []
    for name, slices, bound in scenario.clock_probes:
        start, end = marks.get(f"{name} start"), marks.get(f"{name} end")
        if start is None or end is None or start not in slice_counts or end not in slice_counts:
            failures.append(f"clock probe {name}: no slice counts at its marks")
            continue
        for slice_index in slices:
            cycles = slice_counts[end][slice_index] - slice_counts[start][slice_index]
            report["clock_probes"].append((name, slice_index, cycles, bound))
            if cycles > bound:
                failures.append(f"clock probe {name}: slice {2 * slice_index + 1} clocked {cycles} cycles, "
                                f"bound {bound}")

    final = [e for e in events if e[0] == "final"][0]
    report["final"] = " ".join(final[1:])
    if (int(final[3]), int(final[5]), int(final[7])) != (5, 0x1234, 0x10):
        failures.append(f"configuration outputs {final[3:8]}")
    if int(final[11]) != 0:
        failures.append(f"{final[11]} basis reads outside a pass")
    report["scan"] = (int(final[13]), int(final[15]))
    if int(final[17]) != scenario.registers[4]:
        failures.append(f"kernel mask output {final[17]}, last written {scenario.registers[4]}")
    if int(final[13]) == 0 or int(final[15]) != 0:
        failures.append(f"scan mode: {final[13]} cycles of macro requests, {final[15]} with an enable at the pins")
    negative = sum(1 for (kernel, line, tone), value in scenario.coefficients.items()
                   if line == 4 and (value[0] < 0 or value[1] < 0))
    report["negative"] = negative
    if negative < 100:
        failures.append(f"only {negative} line 4 coefficients below zero; the negative section tests too little")
    report["probes"] = probe_outcomes
    return failures, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    scenario = build(arguments.seed)
    script = work / f"scenario_{arguments.seed}.txt"
    log = work / f"log_{arguments.seed}.txt"
    script.write_text("\n".join(scenario.lines) + "\n")
    run = subprocess.run([arguments.binary, str(script), str(log), "+verilator+rand+reset+2",
                          f"+verilator+seed+{arguments.seed + 1}"], capture_output=True, text=True,
                         timeout=1800)
    if run.returncode != 0:
        print(run.stdout[-4000:])
        print(run.stderr[-4000:])
        print("FAIL: harness or assertion failure")
        return 1
    failures, report = check(scenario, parse(log))
    failures = check_reference(arguments.seed) + failures
    print(f"tones {len(scenario.expected_tones)}, reads {len(scenario.expected_reads)}")
    for name, entry in report["latency"].items():
        print(f"{name}: {entry['tones']} received tones, largest latency {entry['largest']} cycles, "
              f"smallest transmit-to-received gap {entry['smallest_gap']}")
    for rise, fall in report["passes"]:
        print(f"pass active from edge {rise} to {fall}: {fall - rise} cycles")
    print(f"pass 1 transmit tones 0 to 511 span {report['pass1_tx_span']} cycles")
    print(f"timeout pass ended {report.get('timeout')} edges after the last tone transfer")
    print(f"final {report['final']}")
    print(f"burst probes, error edge minus read request edge: {report['probes']}")
    print(f"scan mode: {report['scan'][0]} cycles of macro requests, {report['scan'][1]} with an enable at the pins")
    print(f"line 4 coefficients with a part below zero: {report['negative']}")
    for name, slice_index, cycles, bound in report["clock_probes"]:
        print(f"{name}: slice {2 * slice_index + 1} clock enabled {cycles} cycles (bound {bound})")
    for failure in failures[:int(__import__("os").environ.get("SHOW", "40"))]:
        print("MISMATCH", failure)
    if failures:
        print(f"FAIL: {len(failures)} mismatches")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
