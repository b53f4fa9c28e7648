#!/usr/bin/env python3
# ============================================================================
# route_gate.py  router DRC, unrouted nets and slack of the final layout
# ============================================================================
# Reads the logs of the final timing and of the last layout stage, and the
# final DRC report, and fails on a router DRC violation, an unrouted net, a
# negative slack or a clock pin over the clock path's slew limit that
# signoff/pending does not list. A clock pin is listed by a row whose key is
# clock_slew/PIN. A missing log, report or figure fails too.
#
#   route_gate.py TIMING_LOG FINISH_LOG DRC_REPORT PENDING
import re
import sys

FINAL = re.compile(r"^final_timing: on sign-off's extraction: setup (-?[0-9.]+) ns, "
                   r"hold (-?[0-9.]+) ns, shift hold (-?[0-9.]+) ns$")
UNROUTED = re.compile(r"^finish: unrouted nets ([0-9]+)$")
CLOCK_COUNT = re.compile(r"^final_timing: clock pins over the clock path's slew limit ([0-9]+)$")
CLOCK_PIN = re.compile(r"^final_timing: clock pin over its slew limit (\S+) ([0-9.]+) ns \(limit ([0-9.]+)\)$")
DRC_ENTRY = re.compile(r"^\s*violation type:", re.IGNORECASE)

# Each figure with the pending key prefix that may list its miss
SLACKS = (
    ("setup, func", "ektara_ec:slack:setup/func/"),
    ("hold, func", "ektara_ec:slack:hold/func/"),
    ("hold, shift", "ektara_ec:slack:hold/shift/"),
)
ROUTING_KEY = "ektara_ec:routing:"
CLOCK_KEY = "clock_slew/"


def pending_keys(path):
    keys = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, prefix):
    return [key for key in keys if key.startswith(prefix)]


def main(argv):
    if len(argv) != 4:
        print("usage: route_gate.py TIMING_LOG FINISH_LOG DRC_REPORT PENDING", file=sys.stderr)
        return 2
    timing_path, finish_path, drc_path, pending_path = argv
    log_path = f"{timing_path} and {finish_path}"
    try:
        log = open(timing_path, encoding="utf-8", errors="replace").read().splitlines()
        log += open(finish_path, encoding="utf-8", errors="replace").read().splitlines()
        drc = open(drc_path, encoding="utf-8", errors="replace").read().splitlines()
        keys = pending_keys(pending_path)
    except OSError as error:
        print(f"ROUTEGATE FAIL cannot read {error.filename}: {error.strerror}")
        return 1

    finals = [FINAL.match(line) for line in log if FINAL.match(line)]
    unrouted = [UNROUTED.match(line) for line in log if UNROUTED.match(line)]
    clock_counts = [CLOCK_COUNT.match(line) for line in log if CLOCK_COUNT.match(line)]
    clock_pins = [CLOCK_PIN.match(line) for line in log if CLOCK_PIN.match(line)]
    if len(finals) != 1 or len(unrouted) != 1 or len(clock_counts) != 1:
        print(f"ROUTEGATE FAIL {log_path}: expected one final slack line, one unrouted count and one "
              f"clock pin count, found {len(finals)}, {len(unrouted)} and {len(clock_counts)}")
        return 1
    clock_count = int(clock_counts[0].group(1))
    if clock_count != len(clock_pins):
        print(f"ROUTEGATE FAIL {log_path}: {clock_count} clock pins over the clock path's slew limit "
              f"counted, but {len(clock_pins)} named")
        return 1
    slacks = [float(value) for value in finals[0].groups()]
    unrouted_count = int(unrouted[0].group(1))
    drc_count = sum(1 for line in drc if DRC_ENTRY.match(line))

    misses = []
    for (name, prefix), slack in zip(SLACKS, slacks):
        rows = listed(keys, prefix)
        state = "met" if slack >= 0 else ("listed in pending: " + ", ".join(rows) if rows else "NOT LISTED")
        print(f"route_gate: {name:12s} {slack:8.3f} ns  {state}")
        if slack < 0 and not rows:
            misses.append(f"{name} slack {slack:.3f} ns")
    routing_rows = listed(keys, ROUTING_KEY)
    for name, count in (("router DRC violations", drc_count), ("unrouted nets", unrouted_count)):
        state = "none" if count == 0 else ("listed in pending" if routing_rows else "NOT LISTED")
        print(f"route_gate: {name:22s} {count:6d}  {state}")
        if count and not routing_rows:
            misses.append(f"{count} {name}")

    label = "clock pins over the clock path's slew limit"
    print(f"route_gate: {label:42s} {clock_count:6d}")
    for match in clock_pins:
        pin, slew, limit = match.group(1), float(match.group(2)), float(match.group(3))
        row = CLOCK_KEY + pin
        state = "listed in pending: " + row if row in keys else "NOT LISTED"
        print(f"route_gate: clock pin {pin} {slew:.3f} ns (limit {limit:.2f})  {state}")
        if row not in keys:
            misses.append(f"clock pin {pin} at {slew:.3f} ns over its {limit:.2f} ns slew limit")

    if misses:
        print("ROUTEGATE FAIL " + "; ".join(misses))
        return 1
    print("ROUTEGATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
