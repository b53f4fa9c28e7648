#!/usr/bin/env python3
# ============================================================================
# route_gate.py  router DRC, unrouted nets and slack of the final layout
# ============================================================================
# Reads the logs of the final timing and of the last layout stage, and the
# final DRC report, and fails on a router DRC violation, an unrouted net or a
# negative slack that signoff/pending does not list. A missing log, report or
# figure fails too.
#
#   route_gate.py TIMING_LOG FINISH_LOG DRC_REPORT PENDING
import re
import sys

FINAL = re.compile(r"^final_timing: on sign-off's extraction: setup (-?[0-9.]+) ns, "
                   r"hold (-?[0-9.]+) ns, shift hold (-?[0-9.]+) ns$")
UNROUTED = re.compile(r"^finish: unrouted nets ([0-9]+)$")
DRC_ENTRY = re.compile(r"^\s*violation type:", re.IGNORECASE)

# Each figure with the pending key prefix that may list its miss
SLACKS = (
    ("setup, func", "ektara_ec:slack:setup/func/"),
    ("hold, func", "ektara_ec:slack:hold/func/"),
    ("hold, shift", "ektara_ec:slack:hold/shift/"),
)
ROUTING_KEY = "ektara_ec:routing:"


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
    if len(finals) != 1 or len(unrouted) != 1:
        print(f"ROUTEGATE FAIL {log_path}: expected one final slack line and one unrouted count, "
              f"found {len(finals)} and {len(unrouted)}")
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

    if misses:
        print("ROUTEGATE FAIL " + "; ".join(misses))
        return 1
    print("ROUTEGATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
