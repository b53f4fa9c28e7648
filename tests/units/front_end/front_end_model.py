#!/usr/bin/env python3
# ============================================================================
# front_end_model.py  expected decimated samples for front-end test cases
# ============================================================================
"""Expand a front-end test case into a beat stream and its expected results.

The case file names lines, clip levels, framing faults and pacing. The beat
stream is framed, clipped, powered and filtered with the block
specification's arithmetic (direct 64-tap form, no polyphase split), and
the expected decimated samples, tail words and fault counts are written for
the testbench.
"""

import argparse
import json
import pathlib
import random
import sys

# Ektara-EC block specification, section 3.3, h[0] to h[31]
HALF_TABLE = [
    6, 22, 31, 28, 7, -27, -61, -75,
    -49, 18, 105, 168, 157, 51, -124, -293,
    -356, -241, 47, 404, 657, 631, 247, -411,
    -1085, -1417, -1082, 69, 1912, 4054, 5942, 7048,
]
COEFFICIENTS = HALF_TABLE + HALF_TABLE[::-1]

LINE_BEATS = 1024
LINE_SAMPLES = 4 * LINE_BEATS
# samples of each beat in the order that each lane takes them
LANE_ORDER = {4: [[0], [1], [2], [3]], 2: [[0, 3], [1, 2]]}
TAIL_SAMPLES = 64
OUTPUTS = 1024
LINES = 8


# ============================================================================
# Arithmetic
# ============================================================================

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def clip(sample, level):
    return min(max(sample, -level), level)


def powers(clipped):
    square = rnd(clipped * clipped, 15)
    third = rnd(square * clipped, 15)
    fourth = rnd(square * square, 15)
    fifth = rnd(fourth * clipped, 15)
    return third, fifth


def decimate(sequence):
    """sequence holds u[-64] to u[4095]; returns y[0] to y[1023]."""
    outputs = []
    for index in range(OUTPUTS):
        newest = 4 * index + 3 + TAIL_SAMPLES
        total = sum(COEFFICIENTS[k] * sequence[newest - k] for k in range(64))
        outputs.append(sat16(rnd(total, 15)))
    return outputs


def word(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


# ============================================================================
# Stream framing
# ============================================================================

def frame(beats):
    """Split raw beats into lines as the interface specification frames them.

    Returns the lines, the fault and drop counts, and for each beat its line
    instance and index (instance -1 for a dropped beat).
    """
    lines = []
    faults = 0
    dropped = 0
    placement = []
    dropping = True
    current = None
    for beat in beats:
        if dropping:
            dropped += 1
            placement.append((-1, -1))
            if beat["last"]:
                dropping = False
            continue
        if current is None:
            current = {"line": beat["line"], "samples": []}
        index = len(current["samples"]) // 4
        placement.append((len(lines), index))
        for part in range(4):
            value = (beat["data"] >> (16 * part)) & 0xFFFF
            current["samples"].append(value - 0x10000 if value & 0x8000 else value)
        full = index == LINE_BEATS - 1
        if beat["last"] or full:
            if beat["last"] != full:
                faults += 1
            if not full:
                current["samples"] += [0] * (LINE_SAMPLES - len(current["samples"]))
            if full and not beat["last"]:
                dropping = True
            lines.append(current)
            current = None
    return lines, faults, dropped, placement


def lane_activity(lanes, counts, samples):
    """Samples that each lane clocks through; a zero sample is skipped once
    the lane has taken 16 zero samples a bank in a row."""
    quiet = 64 // lanes
    active = [0] * lanes
    for beat in range(len(samples) // 4):
        for lane, order in enumerate(LANE_ORDER[lanes]):
            for position in order:
                zero = samples[4 * beat + position] == 0
                if not (zero and counts[lane] == quiet):
                    active[lane] += 1
                counts[lane] = min(counts[lane] + 1, quiet) if zero else 0
    return active


def process(lines, clips, lanes):
    tails = [[0] * TAIL_SAMPLES for _ in range(LINES)]
    counts = [0] * lanes
    results = []
    for number, (line, level) in enumerate(zip(lines, clips)):
        clipped = [clip(sample, level) for sample in line["samples"]]
        history = tails[line["line"]]
        load_zero = not any(history) and not any(clipped)
        active = lane_activity(lanes, counts, history + clipped)
        sequence_third = []
        sequence_fifth = []
        for value in history + clipped:
            third, fifth = powers(value)
            sequence_third.append(third)
            sequence_fifth.append(fifth)
        outputs = [word(third, fifth) for third, fifth in
                   zip(decimate(sequence_third), decimate(sequence_fifth))]
        tails[line["line"]] = clipped[-TAIL_SAMPLES:]
        saved = [word(clipped[-TAIL_SAMPLES + 2 * index + 1], clipped[-TAIL_SAMPLES + 2 * index])
                 for index in range(TAIL_SAMPLES // 2)]
        results.append({"instance": number, "line": line["line"], "clip": level,
                        "outputs": outputs, "tail": saved, "load_zero": load_zero, "active": active})
    return results


# ============================================================================
# Case expansion
# ============================================================================

def draw_sample(generator, kind, level):
    if kind == "random":
        return generator.randint(-32768, 32767)
    picks = [-32768, -32767, 32767, 32766, 0, 1, -1, level, -level, level + 1, -level - 1]
    if kind == "extremes":
        return max(-32768, min(32767, generator.choice(picks)))
    if generator.random() < 0.3:
        return max(-32768, min(32767, generator.choice(picks)))
    return generator.randint(-32768, 32767)


def raw_output(window, level, order):
    """Filter output before saturation; window[k] feeds tap k."""
    total = 0
    for tap, sample in enumerate(window):
        total += COEFFICIENTS[tap] * powers(clip(sample, level))[order]
    return rnd(total, 15)


def aim_window(level, order, target):
    """Samples for one output whose unsaturated value is exactly target."""
    sign = 1 if target >= 0 else -1
    signs = [sign if value > 0 else -sign for value in COEFFICIENTS]

    def value(window):
        return sign * raw_output(window, level, order)

    goal = sign * target
    if value([mark * level for mark in signs]) < goal:
        raise ValueError(f"target {target} is out of reach at clip level {level}")

    # coarse: one amplitude on every tap
    low, high = 0, level
    while low < high:
        middle = (low + high + 1) // 2
        if value([mark * middle for mark in signs]) <= goal:
            low = middle
        else:
            high = middle - 1
    window = [mark * low for mark in signs]

    # fine: raise single taps, largest coefficient first, never past the goal
    for tap in sorted(range(64), key=lambda index: -abs(COEFFICIENTS[index])):
        while value(window) < goal and abs(window[tap]) < level:
            window[tap] += signs[tap]
            if value(window) > goal:
                window[tap] -= signs[tap]
                break
        if value(window) == goal:
            return window
    raise ValueError(f"target {target} was not met")


SATURATION_TARGETS = [32766, 32767, 32768, 40000, -32767, -32768, -32769, -40000]
SATURATION_SPACING = 20


def sparse_samples(generator, level, count):
    """Runs of 10 to 60 beats, each with its own set of zero positions."""
    samples = []
    while len(samples) < count:
        zeros = [generator.random() < 0.5 for _ in range(4)]
        for _ in range(4 * generator.randint(10, 60)):
            position = len(samples) % 4
            samples.append(0 if zeros[position] else draw_sample(generator, "mixed", level))
    return samples[:count]


def line_samples(generator, kind, level, count):
    if kind == "zero":
        return [0] * count
    if kind == "sparse":
        return sparse_samples(generator, level, count)
    if kind != "saturation":
        return [draw_sample(generator, kind, level) for _ in range(count)]

    # outputs whose raw value sits on or beyond the saturation bounds, with
    # windows 64 samples apart so that they do not overlap
    samples = [0] * count
    events = [(order, target) for order in (0, 1) for target in SATURATION_TARGETS]
    for number, (order, target) in enumerate(events):
        output = SATURATION_SPACING * (number + 1)
        window = aim_window(level, order, target)
        for tap, sample in enumerate(window):
            samples[4 * output + 3 - tap] = sample
    samples[-1] = -32768
    return samples


def pack(samples):
    data = 0
    for part, sample in enumerate(samples):
        data |= (sample & 0xFFFF) << (16 * part)
    return data


def expand_lines(case):
    if "lines" in case:
        return case["lines"]
    pattern = case["pattern"]
    lines = []
    for symbol in range(pattern["symbols"]):
        for position, line in enumerate(pattern["lines"]):
            count = len(lines)
            lines.append({"line": line,
                          "clip": pattern["clips"][count % len(pattern["clips"])],
                          "data": pattern.get("data", "mixed")})
    return lines


def build(case):
    generator = random.Random(case["seed"])
    beats = []

    # junk ahead of the first last is dropped after reset
    leading = case.get("leading_beats", 0)
    samples = line_samples(generator, "random", 32767, 4 * leading)
    for index in range(leading):
        beats.append({"data": pack(samples[4 * index:4 * index + 4]),
                      "line": generator.randrange(LINES), "last": index == leading - 1})

    clips = []
    for entry in expand_lines(case):
        level = entry["clip"]
        clips.append(level)
        count = entry.get("last_at", LINE_BEATS - 1) + 1
        extra = entry.get("extra", 0)
        samples = line_samples(generator, entry.get("data", "mixed"), level, 4 * (count + extra))
        for index in range(count + extra):
            line = entry["line"] if index == 0 else generator.randrange(LINES)
            last = index == count + extra - 1
            beats.append({"data": pack(samples[4 * index:4 * index + 4]), "line": line, "last": last})

    gap_probability = case.get("gap_probability", 0.0)
    gap_max = case.get("gap_max", 0)
    for beat in beats:
        beat["gap"] = generator.randint(1, gap_max) if generator.random() < gap_probability else 0
    return beats, clips, generator


def busy_windows(case, generator, count):
    head_range = case.get("head_busy", [0, 0])
    work_range = case.get("work_busy", [0, 0])
    windows = []
    for _ in range(count):
        head = generator.randint(*head_range)
        work = max(head, generator.randint(*work_range))
        windows.append((head, work))
    return windows


def write_files(case, stimulus_path, expected_path, corrupt, lanes):
    beats, clips, generator = build(case)
    lines, faults, dropped, placement = frame(beats)
    if len(lines) != len(clips):
        raise ValueError(f"case frames {len(lines)} lines but lists {len(clips)}")
    # every case must carry -32768 in a kept line
    if not any(sample == -32768 for line in lines for sample in line["samples"]):
        raise ValueError("case has no -32768 sample in a kept line")
    results = process(lines, clips, lanes)
    windows = busy_windows(case, generator, len(results))

    with open(stimulus_path, "w") as stream:
        stream.write(f"beats {len(beats)}\n")
        for beat, (instance, index) in zip(beats, placement):
            stream.write(f"{beat['gap']} {beat['line']} {int(beat['last'])} "
                         f"{beat['data']:016x} {instance} {index}\n")
        stream.write(f"lines {len(results)}\n")
        for result, (head, work) in zip(results, windows):
            stream.write(f"{result['line']} {result['clip']} {head} {work}\n")

    if corrupt:
        target = results[min(1, len(results) - 1)]
        target["outputs"][700] ^= 1

    with open(expected_path, "w") as stream:
        stream.write(f"faults {faults}\n")
        stream.write(f"dropped {dropped}\n")
        stream.write(f"lines {len(results)}\n")
        for result in results:
            stream.write(f"line {result['instance']} {result['line']}\n")
            stream.write(" ".join(f"{value:08x}" for value in result["outputs"]) + "\n")
            stream.write(" ".join(f"{value:08x}" for value in result["tail"]) + "\n")
            stream.write(f"gating {int(result['load_zero'])} " + " ".join(str(count) for count in result["active"])
                         + "\n")
    return len(results), faults, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", type=pathlib.Path)
    parser.add_argument("stimulus", type=pathlib.Path)
    parser.add_argument("expected", type=pathlib.Path)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected sample")
    parser.add_argument("--lanes", type=int, choices=sorted(LANE_ORDER), default=4)
    arguments = parser.parse_args()

    case = json.loads(arguments.case.read_text())
    count, faults, dropped = write_files(case, arguments.stimulus, arguments.expected,
                                         arguments.corrupt, arguments.lanes)
    print(f"{arguments.case.stem}: {count} lines, {faults} framing faults, {dropped} dropped beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
