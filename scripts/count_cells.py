#!/usr/bin/env python3
# ============================================================================
# count_cells.py  cell counts of Ektara-EC by unit
# ============================================================================
"""Cells are attributed by instance path below the top, or by module name
where a report has no instance names. Cells of a flat netlist that carry no
hierarchical name stay in the "not attributed" row, and a report of one flat
module is refused.
"""

import argparse
import re
import sys
from collections import Counter, OrderedDict

UNITS = [
    "front-end lanes",
    "front-end control and sample port",
    "FFT",
    "kernel slice 1",
    "kernel slice 3",
    "kernel slice 5",
    "kernel slices, not told apart",
    "kernel common part and error window",
    "configuration, streams, reset and wrappers",
    "not attributed",
]

SEQUENTIAL = re.compile(r"(^sg13g2_(df|sdf|dl|slgcp))|dff|dlatch|\$_(S?DFF|DLATCH|ALDFF)", re.IGNORECASE)
MACRO = re.compile(r"^RM_IHPSG13_")
PSEUDO_CELLS = {"$scopeinfo"}


class InputError(Exception):
    pass


# ============================================================================
# Stat-style reports
# ============================================================================

SECTION = re.compile(r"^===\s+(.+?)\s+===\s*$")
CELLS_TOTAL = re.compile(r"^\s*(?:Number of cells:\s+(\d+)|(\d+)(?:\s+[\d.]+)?\s+cells)\s*$")
SUBMODULES_TOTAL = re.compile(r"^\s*(\d+)\s+submodules\s*$")
COUNT_FIRST = re.compile(r"^\s*(\d+)(?:\s+[\d.]+)?\s+(\S+)\s*$")
NAME_FIRST = re.compile(r"^\s*(\S+)\s+(\d+)\s*$")
IGNORED = re.compile(
    r"^\s*("
    r"\+-+.*|\|.*|"
    r"(Number of )?(public )?(wires|wire bits|ports|port bits|memories|memory bits|processes)(:\s*\d+)?|"
    r"[\d-]+(\s+[\d.-]+)?\s+-?\s*(public )?(wires|wire bits|ports|port bits|memories|memory bits|processes)|"
    r"Chip area.*|of which used for sequential.*|Estimated number of transistors.*|"
    r"Area for cell type.*|Printing statistics\.?|\d+\.\s+Printing statistics\.?|"
    r"Number of cells with area.*"
    r")\s*$"
)


def parse_stat(text):
    modules = OrderedDict()
    current = None
    in_cells = False
    in_submodules = False
    declared = {}
    declared_submodules = {}
    for number, line in enumerate(text.splitlines(), start=1):
        header = SECTION.match(line)
        if header:
            name = header.group(1)
            if name == "design hierarchy":
                current = None
                break
            current = modules.setdefault(name, {"cells": Counter(), "submodules": Counter()})
            in_cells = False
            in_submodules = False
            continue
        if current is None or not line.strip():
            continue
        total = CELLS_TOTAL.match(line)
        if total:
            declared[name] = int(total.group(1) or total.group(2))
            in_cells = True
            in_submodules = False
            continue
        submodules = SUBMODULES_TOTAL.match(line)
        if submodules:
            declared_submodules[name] = int(submodules.group(1))
            in_cells = False
            in_submodules = True
            continue
        if IGNORED.match(line):
            continue
        entry = COUNT_FIRST.match(line)
        if entry:
            count, kind = int(entry.group(1)), entry.group(2)
        else:
            entry = NAME_FIRST.match(line)
            if not entry:
                raise InputError(f"line {number}: not understood: {line.strip()}")
            kind, count = entry.group(1), int(entry.group(2))
        if in_submodules:
            current["submodules"][kind] += count
        elif in_cells:
            current["cells"][kind] += count
        else:
            raise InputError(f"line {number}: entry outside a cell list: {line.strip()}")

    if not modules:
        raise InputError("no module sections found")

    # A submodule listed among the cells (older reports) is moved to the
    # submodules, then each section must add up to its declared total.
    for name, module in modules.items():
        for kind in list(module["cells"]):
            if kind in modules:
                module["submodules"][kind] += module["cells"].pop(kind)
        if name not in declared:
            # A module of submodules alone has no cell line of its own.
            if module["cells"] or not module["submodules"]:
                raise InputError(f"module {name}: no cell total")
            declared[name] = 0
        cells = sum(module["cells"].values())
        with_submodules = cells + sum(module["submodules"].values())
        if name in declared_submodules and declared_submodules[name] != sum(module["submodules"].values()):
            raise InputError(f"module {name}: {declared_submodules[name]} submodules declared, "
                             f"{sum(module['submodules'].values())} listed")
        if declared[name] not in (cells, with_submodules):
            raise InputError(f"module {name}: {declared[name]} cells declared, {cells} listed")
    return {name: {"cells": module["cells"], "instances": instance_list(module["submodules"])}
            for name, module in modules.items()}


def instance_list(submodules):
    return [(None, kind) for kind, count in submodules.items() for _ in range(count)]


# ============================================================================
# Verilog netlists
# ============================================================================

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
ENDMODULE = re.compile(r"^\s*endmodule\b")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
            "localparam", "always", "initial", "specify", "defparam", "genvar", "logic", "function", "task"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def parse_netlist(text):
    modules = OrderedDict()
    current = None
    for number, line in enumerate(strip_comments(text).splitlines(), start=1):
        header = MODULE.match(line)
        if header:
            if current is not None:
                raise InputError(f"line {number}: module inside module {current}")
            current = header.group(1).lstrip("\\")
            modules[current] = {"cells": Counter(), "instances": [], "names": []}
            continue
        if ENDMODULE.match(line):
            if current is None:
                raise InputError(f"line {number}: endmodule without module")
            current = None
            continue
        if current is None:
            continue
        entry = INSTANCE.match(line)
        if entry and entry.group(1) not in KEYWORDS:
            modules[current]["names"].append((entry.group(1).lstrip("\\"), entry.group(2).lstrip("\\")))
    if current is not None:
        raise InputError(f"module {current} has no endmodule")
    if not modules:
        raise InputError("no module found")

    for module in modules.values():
        for kind, name in module.pop("names"):
            if kind in modules:
                module["instances"].append((name, kind))
            else:
                module["cells"][(kind, name)] += 1
    if not any(module["cells"] for module in modules.values()):
        raise InputError("no cell instances found")
    return modules


# ============================================================================
# Attribution
# ============================================================================

DEFINITION = re.compile(r"(ektara_\w+?)(?:\$|\\|$)")


def definition_of(module_name):
    match = DEFINITION.search(module_name.replace("$paramod", ""))
    return match.group(1) if match else module_name


def path_of(module_name):
    # Hierarchy kept per instance names each module after its instance path,
    # as in ektara_fft$ektara_ec.u_fft.
    if "$" not in module_name:
        return None
    path = module_name.split("$", 1)[1]
    if "." not in path:
        return None
    return tuple(part for part in re.split(r"[./]", path)[1:] if part)


def classify(steps):
    """steps: (instance name or None, definition or None) from below the top."""
    names = [name or "" for name, _ in steps]
    definitions = [definition or "" for _, definition in steps]
    if not steps:
        return None
    for slice_number in ("1", "3", "5"):
        if f"u_slice_{slice_number}" in names:
            return f"kernel slice {slice_number}"
    if "ektara_kernel_slice" in definitions:
        return "kernel slices, not told apart"
    if names[0] == "u_fft" or definitions[0] == "ektara_fft":
        return "FFT"
    if names[0] == "u_front_end" or definitions[0] == "ektara_front_end":
        below = steps[1:]
        if any(definition == "ektara_fe_lane" or "lane" in (name or "") for name, definition in below):
            return "front-end lanes"
        return "front-end control and sample port"
    if names[0] == "u_kernel" or definitions[0] == "ektara_kernel_engine":
        below = steps[1:]
        if any(definition in ("ektara_config", "ektara_tone_ports")
               or "config" in (name or "") or "port" in (name or "") for name, definition in below):
            return "configuration, streams, reset and wrappers"
        return "kernel common part and error window"
    return "configuration, streams, reset and wrappers"


def find_top(modules, requested):
    if requested:
        if requested not in modules:
            raise InputError(f"top {requested} not in the input")
        return requested
    instantiated = {kind for module in modules.values() for _, kind in module["instances"]}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise InputError(f"cannot tell the top among {', '.join(tops) or 'no modules'}; give --top")
    return tops[0]


def read_areas(paths):
    areas = {}
    for path in paths:
        try:
            text = open(path, encoding="utf-8", errors="replace").read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        # area is an attribute of the cell group itself, often after its pg_pin groups
        token = re.compile(r"[{}]|\barea\s*:\s*([\d.eE+-]+)")
        for header in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            depth = 1
            for match in token.finditer(text, header.end()):
                if match.group(0) == "{":
                    depth += 1
                elif match.group(0) == "}":
                    depth -= 1
                    if depth == 0:
                        break
                elif depth == 1:
                    areas[header.group(1)] = float(match.group(1))
                    break
    if not areas:
        raise InputError("no cell areas found in the Liberty files")
    return areas


def attribute(modules, top, areas=None):
    table = OrderedDict((unit, Counter()) for unit in UNITS)
    flat = not any(module["instances"] for module in modules.values())
    kept_definitions = {}
    for module_name in modules:
        path = path_of(module_name)
        if path:
            kept_definitions[path] = definition_of(module_name)

    def add(unit, kind, count):
        if kind in PSEUDO_CELLS:
            return
        table[unit]["cells"] += count
        if areas is not None:
            if kind not in areas:
                raise InputError(f"cell {kind} has no area in the Liberty files")
            table[unit]["area"] += count * areas[kind]
            if MACRO.match(kind):
                table[unit]["macro_area"] += count * areas[kind]
            elif SEQUENTIAL.search(kind):
                table[unit]["sequential_area"] += count * areas[kind]
        if MACRO.match(kind):
            table[unit]["macros"] += count
        elif SEQUENTIAL.search(kind):
            table[unit]["sequential"] += count

    def walk(module_name, steps, depth):
        if depth > 64:
            raise InputError("hierarchy deeper than 64 levels, or recursive")
        module = modules[module_name]
        path = path_of(module_name)
        if path:
            steps = [(part, kept_definitions.get(path[:index + 1])) for index, part in enumerate(path)]
        for key, count in module["cells"].items():
            if isinstance(key, tuple):
                kind, name = key
                inner = [part for part in re.split(r"[./]", name)[:-1] if part]
                unit = classify(steps + [(part, None) for part in inner])
                if unit is None:
                    unit = "not attributed" if flat else "configuration, streams, reset and wrappers"
            else:
                kind = key
                unit = classify(steps) or "configuration, streams, reset and wrappers"
            add(unit, kind, count)
        for name, kind in module["instances"]:
            walk(kind, steps + [(name, definition_of(kind))], depth + 1)

    walk(top, [], 0)
    return table


# ============================================================================
# Output
# ============================================================================

def print_table(table, source, areas=None, scan_delta=0.0):
    total = sum(row["cells"] for row in table.values())
    if total == 0:
        raise InputError("no cells counted")
    print(f"Cells by unit, from {source}")
    print()
    with_area = areas is not None
    head = f"{'Unit':<44} {'Cells':>9} {'Sequential':>11} {'Macros':>7} {'Share':>7}"
    rule = f"{'-' * 44} {'-' * 9} {'-' * 11} {'-' * 7} {'-' * 7}"
    if with_area:
        head += f" {'Cell um2':>11} {'Seq. um2':>11} {'Scan um2':>11}"
        rule += f" {'-' * 11} {'-' * 11} {'-' * 11}"
    print(head)
    print(rule)

    def line(label, row, share):
        text = f"{label:<44} {row['cells']:>9} {row['sequential']:>11} {row['macros']:>7} {share:>6.1f}%"
        if with_area:
            cell_area = row["area"] - row["macro_area"]
            scan_area = cell_area + row["sequential"] * scan_delta
            text += f" {cell_area:>11.0f} {row['sequential_area']:>11.0f} {scan_area:>11.0f}"
        print(text)

    for unit, row in table.items():
        if row["cells"] == 0 and unit in ("kernel slices, not told apart", "not attributed"):
            continue
        line(unit, row, 100.0 * row["cells"] / total)
    print(rule)
    line("Total", sum(table.values(), Counter()), 100.0)
    if with_area:
        print()
        print(f"Cell um2 leaves out the macros. Scan um2 adds {scan_delta:.3f} um2 a register for its scan twin, "
              "as the floorplan counts it, but no tap cells.")
    if table["not attributed"]["cells"]:
        print()
        print(f"{table['not attributed']['cells']} cells carry no hierarchical name and are not attributed.")


def main():
    parser = argparse.ArgumentParser(description="Count Ektara-EC cells by unit.")
    parser.add_argument("report", help="stat-style per-module report, or a Verilog netlist")
    parser.add_argument("--top", help="top module (found from the hierarchy if omitted)")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file for cell areas (repeatable)")
    parser.add_argument("--scan-flop", nargs=2, metavar=("FLOP", "TWIN"),
                        help="register cell and its scan twin, for the area at the floorplan")
    arguments = parser.parse_args()

    try:
        with open(arguments.report, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        print(f"count_cells: cannot read {arguments.report}: {error.strerror}", file=sys.stderr)
        return 1

    try:
        if re.search(r"^===\s+.+\s+===\s*$", text, flags=re.MULTILINE):
            modules = parse_stat(text)
            if not any(module["instances"] for module in modules.values()):
                raise InputError("the report is flat, so its cells cannot be told apart by unit; "
                                 "give a per-module report or a netlist")
        elif re.search(r"^\s*module\s", text, flags=re.MULTILINE):
            modules = parse_netlist(text)
        else:
            raise InputError("neither a stat-style report nor a Verilog netlist")
        top = find_top(modules, arguments.top)
        areas = read_areas(arguments.liberty) if arguments.liberty else None
        scan_delta = 0.0
        if arguments.scan_flop:
            if areas is None:
                raise InputError("--scan-flop needs --liberty")
            flop, twin = arguments.scan_flop
            for name in (flop, twin):
                if name not in areas:
                    raise InputError(f"cell {name} has no area in the Liberty files")
            scan_delta = areas[twin] - areas[flop]
        print_table(attribute(modules, top, areas), arguments.report, areas, scan_delta)
    except InputError as error:
        print(f"count_cells: {arguments.report}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
