#!/usr/bin/env python3
# ============================================================================
# idle_power.py  idle against full-load standard-cell power
# ============================================================================
"""Windows of the workload run, and the verdict on their power.

'windows LOG' prints the load, idle and quiet windows in ps from the FIGURE
lines of a passing workload run. The idle window holds the second zero
symbol of every frozen line, the quiet one no traffic at all. 'saif FILE
WINDOW FROM TO' checks that an activity file covers exactly its window.
'judge LOG...' reads the window_power lines of the power reports and holds
the standard-cell power of the idle and the quiet window each to the limit.
"""
import argparse
import re
import sys

WINDOWS = ("load", "idle", "quiet")
IDLE_WINDOWS = ("idle", "quiet")
FIGURES = tuple(f"{window}_{edge}_ns" for window in WINDOWS for edge in ("start", "end"))
LIMIT = 0.15
PERIOD_PS = 7813


def windows(log):
    text = open(log, errors="replace").read()
    figures = {}
    for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M):
        figures[name] = int(value)
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"idle-power: {log} has no FIGURE {', '.join(missing)}")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        sys.exit(f"idle-power: the workload run in {log} did not pass")
    for window in WINDOWS:
        start, end = figures[f"{window}_start_ns"], figures[f"{window}_end_ns"]
        if end <= start:
            sys.exit(f"idle-power: {window} window {start} to {end} ns is empty")
        print(f"{window} {start * 1000} {end * 1000}")


def saif(path, window, start, end):
    try:
        with open(path, errors="replace") as handle:
            head = handle.read(4096)
            handle.seek(0, 2)
            handle.seek(max(0, handle.tell() - 256))
            tail = handle.read()
    except OSError as error:
        sys.exit(f"idle-power: no activity of the {window} window: {error}")
    duration = re.search(r"\(DURATION (\d+)\)", head)
    timescale = re.search(r"\(TIMESCALE 1 ps\)", head)
    if not duration or not timescale:
        sys.exit(f"idle-power: {path} has no duration in ps")
    # The run stops at the last event before its end, within one clock period.
    if abs(int(duration.group(1)) - (int(end) - int(start))) > PERIOD_PS:
        sys.exit(f"idle-power: {path} covers {duration.group(1)} ps, the {window} window "
                 f"{int(end) - int(start)} ps")
    if not tail.rstrip().endswith(")"):
        sys.exit(f"idle-power: {path} is cut short")
    print(f"idle-power: {window} activity covers {int(duration.group(1)) / 1e3:.0f} ns")


def judge(logs, limit):
    power = {}
    annotation = {}
    annotation_form = re.compile(r"^window_power_annotation (\w+) nets (\d+) annotated (\d+) missing (\d+)$")
    line_form = re.compile(r"^window_power (\w+) cells((?: \S+){4}) macros((?: \S+){4})$")
    for log in logs:
        for line in open(log, errors="replace"):
            if line.startswith("window_power_annotation "):
                match = annotation_form.match(line.strip())
                if not match:
                    sys.exit(f"idle-power: unparsed line in {log}: {line.strip()}")
                annotation[match.group(1)] = [int(value) for value in match.group(2, 3, 4)]
            if line.startswith("window_power "):
                match = line_form.match(line.strip())
                if not match:
                    sys.exit(f"idle-power: unparsed line in {log}: {line.strip()}")
                cells = [float(value) for value in match.group(2).split()]
                macros = [float(value) for value in match.group(3).split()]
                power[match.group(1)] = (cells, macros)
    for window in WINDOWS:
        if window not in power or window not in annotation:
            sys.exit(f"idle-power: no power of the {window} window")
        nets, annotated, missing = annotation[window]
        if missing or annotated == 0:
            sys.exit(f"idle-power: {missing} of {nets} nets of the {window} window found no driver")
        print(f"{window} window: {annotated} of {nets} nets annotated at their driver")
    load_total = power["load"][0][3]
    if not load_total > 0.0:
        sys.exit(f"idle-power: full-load cell power is {load_total} W")

    print(f"{'window':8} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} "
          f"{'cells mW':>9} {'macros mW':>10}")
    for window in WINDOWS:
        cells, macros = power[window]
        print(f"{window:8} {cells[0] * 1e3:12.3f} {cells[1] * 1e3:13.3f} {cells[2] * 1e3:11.3f} "
              f"{cells[3] * 1e3:9.3f} {macros[3] * 1e3:10.3f}")
    status = 0
    for window in IDLE_WINDOWS:
        ratio = power[window][0][3] / load_total
        verdict = "PASS" if ratio <= limit else "FAIL"
        print(f"IDLEPOWER {verdict} {window} standard-cell power is {ratio * 100:.1f}% of full load "
              f"(limit {limit * 100:.0f}%)")
        status |= verdict != "PASS"
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["windows", "saif", "judge"])
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()
    if args.command == "windows":
        windows(args.logs[0])
        return 0
    if args.command == "saif":
        saif(*args.logs[:4])
        return 0
    return judge(args.logs, args.limit)


if __name__ == "__main__":
    sys.exit(main())
