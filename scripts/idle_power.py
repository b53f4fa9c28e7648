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
the standard-cell power of the idle and the quiet window each to the limit,
as a share of full load at the same corner. Every window must be reported at
every corner of --corners (typical and slow unless given), on extracted
parasitics (SPEF) and not on placement estimates.
"""
import argparse
import math
import re
import sys

WINDOWS = ("load", "idle", "quiet")
IDLE_WINDOWS = ("idle", "quiet")
CORNERS = ("typical", "slow")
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


def read_power(logs, corners):
    power = {}
    annotation = {}
    annotation_form = re.compile(
        r"^window_power_annotation (\w+) (\w+) nets (\d+) annotated (\d+) missing (\d+) "
        r"parasitics (\w+) (\d+)$")
    line_form = re.compile(r"^window_power (\w+) (\w+) cells((?: \S+){4}) macros((?: \S+){4})$")
    for log in logs:
        try:
            lines = open(log, errors="replace").read().splitlines()
        except OSError as error:
            sys.exit(f"idle-power: no power report: {error}")
        for line in lines:
            line = line.strip()
            if line.startswith("window_power_annotation "):
                match = annotation_form.match(line)
                table = annotation
            elif line.startswith("window_power "):
                match = line_form.match(line)
                table = power
            else:
                continue
            if not match:
                sys.exit(f"idle-power: unparsed line in {log}: {line}")
            window, corner = match.group(1, 2)
            if window not in WINDOWS or corner not in corners:
                sys.exit(f"idle-power: {window} window at the {corner} corner in {log} is not judged")
            if (window, corner) in table:
                sys.exit(f"idle-power: {window} window at the {corner} corner twice, again in {log}")
            if table is annotation:
                annotation[window, corner] = [int(value) for value in match.group(3, 4, 5)] + \
                    [match.group(6), int(match.group(7))]
                continue
            try:
                cells = [float(value) for value in match.group(3).split()]
                macros = [float(value) for value in match.group(4).split()]
            except ValueError:
                sys.exit(f"idle-power: unparsed line in {log}: {line}")
            if not all(math.isfinite(value) and value >= 0.0 for value in cells + macros):
                sys.exit(f"idle-power: unparsed line in {log}: {line}")
            for parts in (cells, macros):
                if abs(sum(parts[:3]) - parts[3]) > 1e-6 * parts[3] + 1e-12:
                    sys.exit(f"idle-power: {window} window at the {corner} corner in {log}: "
                             f"the parts do not add up to the total")
            power[window, corner] = (cells, macros)
    return power, annotation


def judge(logs, corners, limit):
    power, annotation = read_power(logs, corners)

    # every window at every corner, each net at its driver
    missing = [(window, corner) for corner in corners for window in WINDOWS
               if (window, corner) not in power or (window, corner) not in annotation]
    for window, corner in missing:
        print(f"idle-power: no power of the {window} window at the {corner} corner", file=sys.stderr)
    if missing:
        return 1

    # wires from the extraction of the routed layout
    estimated = [(window, corner) for corner in corners for window in WINDOWS
                 if annotation[window, corner][3] != "spef" or annotation[window, corner][4] == 0]
    for window, corner in estimated:
        source = annotation[window, corner][3]
        if source == "spef":
            print(f"idle-power: the {window} window at the {corner} corner has no driver on "
                  f"extracted parasitics", file=sys.stderr)
        else:
            print(f"idle-power: the {window} window at the {corner} corner was taken on {source} "
                  f"parasitics, not on extracted ones", file=sys.stderr)
    if estimated:
        return 1

    for corner in corners:
        for window in WINDOWS:
            nets, annotated, unfound, source, wired = annotation[window, corner]
            if unfound or annotated == 0:
                sys.exit(f"idle-power: {unfound} of {nets} nets of the {window} window at the "
                         f"{corner} corner found no driver")
            print(f"{window} window at the {corner} corner: {annotated} of {nets} nets annotated "
                  f"at their driver, {wired} drivers on extracted parasitics")
        load_total = power["load", corner][0][3]
        if not load_total > 0.0:
            sys.exit(f"idle-power: full-load cell power at the {corner} corner is {load_total} W")

    # one table per corner
    ratios = {}
    for corner in corners:
        load_total = power["load", corner][0][3]
        print()
        print(f"{corner} corner")
        print(f"{'window':8} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} "
              f"{'cells mW':>9} {'macros mW':>10} {'of load':>8}")
        for window in WINDOWS:
            cells, macros = power[window, corner]
            ratios[window, corner] = cells[3] / load_total
            print(f"{window:8} {cells[0] * 1e3:12.3f} {cells[1] * 1e3:13.3f} {cells[2] * 1e3:11.3f} "
                  f"{cells[3] * 1e3:9.3f} {macros[3] * 1e3:10.3f} {ratios[window, corner] * 100:7.1f}%")
    print()

    # each idle window against full load at its own corner
    status = 0
    for corner in corners:
        for window in IDLE_WINDOWS:
            ratio = ratios[window, corner]
            verdict = "PASS" if ratio <= limit else "FAIL"
            print(f"IDLEPOWER {verdict} {window} standard-cell power at the {corner} corner is "
                  f"{ratio * 100:.1f}% of full load (limit {limit * 100:.0f}%)")
            status |= verdict != "PASS"
    window, corner = max(((window, corner) for corner in corners for window in IDLE_WINDOWS),
                         key=lambda key: ratios[key])
    print(f"binding ratio: {window} window at the {corner} corner, {ratios[window, corner] * 100:.1f}% "
          f"of full load (limit {limit * 100:.0f}%)")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["windows", "saif", "judge"])
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--corners", default=" ".join(CORNERS))
    args = parser.parse_args()
    if args.command == "windows":
        windows(args.logs[0])
        return 0
    if args.command == "saif":
        saif(*args.logs[:4])
        return 0
    corners = args.corners.split()
    if not corners:
        sys.exit("idle-power: no corner to judge")
    return judge(args.logs, corners, args.limit)


if __name__ == "__main__":
    sys.exit(main())
