#!/usr/bin/env python3
# ============================================================================
# tie_cell_pins.py  netlist copy with cell pins tied to constants
# ============================================================================
"""Write a copy of a gate netlist with pins of every instance of a cell tied.

Each line of the edit file reads ``CELL PIN VALUE``, for example
``sg13g2_slgcp_1 GATE 1'b1``. An edit that matches no instance is an error.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("edit")
    parser.add_argument("output")
    args = parser.parse_args()

    edits = []
    for line in open(args.edit):
        line = line.split("#", 1)[0].strip()
        if line:
            cell, pin, value = line.split()
            edits.append((cell, pin, value))
    if not edits:
        sys.exit(f"tie_cell_pins: no edit in {args.edit}")

    text = open(args.netlist).read()
    for cell, pin, value in edits:
        instance = re.compile(rf"^(\s*{re.escape(cell)}\s+(?:\\\S+|\S+)\s*\()(.*?)(\);)", re.S | re.M)
        connection = re.compile(rf"\.{re.escape(pin)}\(\s*(?:\\\S+ |[^()\s]*)\s*\)")
        count = 0

        def tie(match):
            nonlocal count
            body, found = connection.subn(f".{pin}({value})", match.group(2))
            count += found
            return match.group(1) + body + match.group(3)

        text = instance.sub(tie, text)
        if count == 0:
            sys.exit(f"tie_cell_pins: no pin {pin} of a {cell} in {args.netlist}")
        print(f"tie_cell_pins: {count} {cell} pins {pin} tied to {value}")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
