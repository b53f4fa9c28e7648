#!/usr/bin/env python3
# ============================================================================
# lib_figures.py  set-up figures of the block's timing models
# ============================================================================
"""Prints the figures of the integration notes' set-up table from timing
models written with the full set-up, without the uncertainties and without
the derates: the minimum period of the clock, setup and hold of one input
at the smallest slews, one output's clock-to-output at the smallest load,
and the latest clock tree path. A figure missing from a model stops the
script with its reason."""
import argparse
import re
import sys

CLOCK = "clk"
INPUT = "tx_smp_valid"
OUTPUT = "dec_err_ready"


def block_at(text, start):
    """Text of the brace block that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening:index + 1]
    raise ValueError("unbalanced braces")


def pin_block(text, name, path):
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(name), text)
    if not match:
        sys.exit(f"lib_figures: no pin {name} in {path}")
    return block_at(text, match.end())


def first_value(pin, kind, table, path, name):
    for timing in re.finditer(r"\btiming\s*\(\s*\)", pin):
        body = block_at(pin, timing.end())
        if not re.search(r"timing_type\s*:\s*%s\s*;" % kind, body):
            continue
        group = re.search(r"\b%s\s*\([^)]*\)" % table, body)
        if not group:
            break
        values = re.search(r'values\s*\(\s*"([^"]*)"', block_at(body, group.end()))
        if not values:
            break
        return float(values.group(1).split(",")[0])
    sys.exit(f"lib_figures: no {kind} {table} on pin {name} in {path}")


def figures(path):
    text = open(path, errors="replace").read()
    clock = pin_block(text, CLOCK, path)
    data_in = pin_block(text, INPUT, path)
    data_out = pin_block(text, OUTPUT, path)
    return [
        ("Minimum period of clk", first_value(clock, "minimum_period", "rise_constraint", path, CLOCK)),
        (f"Setup of {INPUT}, rise", first_value(data_in, "setup_rising", "rise_constraint", path, INPUT)),
        (f"Hold of {INPUT}, rise", first_value(data_in, "hold_rising", "rise_constraint", path, INPUT)),
        (f"Clock to {OUTPUT}, rise", first_value(data_out, "rising_edge", "cell_rise", path, OUTPUT)),
        ("Clock tree path, latest", first_value(clock, "max_clock_tree_path", "cell_rise", path, CLOCK)),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("built", help="model with the full set-up")
    parser.add_argument("no_uncertainty", help="model written without set_clock_uncertainty")
    parser.add_argument("no_derates", help="model written without set_timing_derate")
    args = parser.parse_args()
    columns = [figures(path) for path in (args.built, args.no_uncertainty, args.no_derates)]
    print(f"{'Figure':33} {'As built':>10} {'No uncertainty':>15} {'No derates':>11}")
    for row in range(len(columns[0])):
        name = columns[0][row][0]
        values = [column[row][1] for column in columns]
        print(f"{name:33} {values[0]:8.3f} ns {values[1]:12.3f} ns {values[2]:8.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
