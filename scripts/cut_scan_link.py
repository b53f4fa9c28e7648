#!/usr/bin/env python3
# ============================================================================
# cut_scan_link.py  netlist copy with one scan link broken
# ============================================================================
"""Write a copy of a stitched gate netlist with one chain link broken.

The edit file holds one line ``ACTION N``. N counts, in file order from 1,
the scan flops whose SCD is driven by another scan flop's Q. ``tie`` ties the
Nth such SCD low, so nothing behind it reaches scan_out. ``bypass`` gives it
the SCD net of the flop that drives it, so that flop drops out of its chain.
"""
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")


def read_edit(path):
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            action, number = line.split()
            if action not in ("tie", "bypass"):
                sys.exit(f"cut_scan_link: unknown action {action} in {path}")
            return action, int(number)
    sys.exit(f"cut_scan_link: no edit in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("edit")
    parser.add_argument("output")
    args = parser.parse_args()

    action, number = read_edit(args.edit)
    text = open(args.netlist).read()

    flops = []
    for match in SCAN_FLOP.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        flops.append((match, pins))
    if not flops:
        sys.exit(f"cut_scan_link: no scan flops in {args.netlist}")
    by_output = {pins["Q"]: pins for _, pins in flops if "Q" in pins}

    linked = [(match, pins) for match, pins in flops if pins.get("SCD") in by_output]
    if number < 1 or number > len(linked):
        sys.exit(f"cut_scan_link: {len(linked)} linked flops, no number {number}")
    match, pins = linked[number - 1]
    driver = by_output[pins["SCD"]]
    new_net = "1'b0" if action == "tie" else driver["SCD"]

    body = match.group(0)
    scd = re.search(r"\.SCD\(\s*(\\\S+ |[^()\s]*)\s*\)", body)
    edited = body[:scd.start()] + f".SCD({new_net} )" + body[scd.end():]
    start, end = match.span()
    open(args.output, "w").write(text[:start] + edited + text[end:])
    print(f"cut_scan_link: {action} at {match.group(2)}, SCD was {pins['SCD']}, now {new_net}")


if __name__ == "__main__":
    main()
