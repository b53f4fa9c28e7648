#!/usr/bin/env python3
# ============================================================================
# check_sdc.py  long-life timing set-up check of mode SDCs
# ============================================================================
"""Usage: check_sdc.py SDC|CONFIG [...]

A sign-off configuration (.toml) stands for the SDCs of all its modes.
"""

import json
import subprocess
import sys
import tempfile
import tomllib

# ============================================================================
# Long-life set-up
# ============================================================================

EARLY_DERATE = 0.95
LATE_DERATE = {"cell_delay": 1.09, "net_delay": 1.05}
DATA_TRANSITION_NS = 0.8
CLOCK_TRANSITION_NS = 0.4
SETUP_UNCERTAINTY_SHARE = 0.03
HOLD_UNCERTAINTY_NS = 0.050
TOLERANCE = 1e-9

# ============================================================================
# Recorders
# ============================================================================

# The SDC runs in tclsh with its commands replaced by recorders, so that
# variables, expressions and sourced helpers are evaluated as in a timer.
# An unknown command stops tclsh, and that fails the check.

RECORDED = """
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_gating_check
    set_case_analysis set_driving_cell set_drive set_load set_input_transition
    set_timing_derate reset_timing_derate set_max_transition set_max_capacitance
    set_max_fanout set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing set_sense set_data_check
    set_ideal_network set_dont_touch set_units group_path
""".split()

QUERIES = {
    "get_ports": "port", "get_pins": "pin", "get_cells": "cell", "get_nets": "net",
    "get_clocks": "clock", "get_lib_cells": "lib_cell", "get_lib_pins": "lib_pin",
}

PRELUDE = r"""
proc json_string {text} {
    return "\"[string map [list \\ \\\\ \" \\\" \n \\n \r \\r \t \\t] $text]\""
}
proc emit {command words} {
    set items [list [json_string $command]]
    foreach word $words {
        if {[catch {llength $word} count] || $count == 0} {
            lappend items [json_string $word]
            continue
        }
        foreach element $word { lappend items [json_string $element] }
    }
    puts "SDC-RECORD \[[join $items ,]\]"
}
proc query {kind words} {
    set found {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in {-filter -of_objects}} { incr i; continue }
        if {[string index $word 0] eq "-"} continue
        foreach pattern $word { lappend found "$kind:$pattern" }
    }
    return $found
}
foreach command {%(recorded)s} {
    proc $command {args} "emit $command \$args"
}
foreach {command kind} {%(queries)s} {
    proc $command {args} "query $kind \$args"
}
proc all_inputs {args} { return port:<inputs> }
proc all_outputs {args} { return port:<outputs> }
proc all_clocks {args} { return clock:* }
proc all_registers {args} { return cell:<registers> }
proc current_design {args} { return design }
source [lindex $argv 0]
"""


def record_sdc(path):
    script = PRELUDE % {
        "recorded": " ".join(RECORDED),
        "queries": " ".join(f"{name} {kind}" for name, kind in QUERIES.items()),
    }
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as prelude:
        prelude.write(script)
        prelude.flush()
        result = subprocess.run(["tclsh", prelude.name, path], capture_output=True,
                                text=True, timeout=60)
    if result.returncode != 0:
        message = (result.stderr.strip() or result.stdout.strip() or "no message").splitlines()[0]
        raise RuntimeError(f"tclsh stopped: {message}")
    records = []
    for line in result.stdout.splitlines():
        if line.startswith("SDC-RECORD "):
            records.append(json.loads(line[len("SDC-RECORD "):]))
    return records


# ============================================================================
# Argument parsing
# ============================================================================

def split_words(words, flags, valued):
    """Flags present, option values, plain numbers and object tokens."""
    present, options, numbers, objects = set(), {}, [], []
    index = 0
    while index < len(words):
        word = words[index]
        if word in valued:
            options[word] = words[index + 1]
            index += 2
            continue
        if word in flags:
            present.add(word)
        elif word.startswith("-") and not is_number(word):
            raise ValueError(f"unknown option {word}")
        elif is_number(word):
            numbers.append(float(word))
        else:
            objects.append(word)
        index += 1
    return present, options, numbers, objects


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def either(present, choices):
    chosen = [choice for choice in choices if f"-{choice}" in present]
    return chosen or list(choices)


# ============================================================================
# Checks
# ============================================================================

def easier(side, value, wanted):
    if side == "early":
        return value > wanted + TOLERANCE
    return value < wanted - TOLERANCE


def check_records(records):
    clocks = {}
    uncertainty = {}
    pair = []
    derates = {}
    object_derates = []
    design_transition = None
    clock_transition = {}
    problems = []

    for command, *words in records:
        if command == "create_clock":
            _, options, _, objects = split_words(words, {"-add"}, {"-name", "-period", "-waveform", "-comment"})
            name = options.get("-name") or objects[0].split(":", 1)[1]
            clocks[name] = float(options["-period"])

        elif command == "set_clock_uncertainty":
            present, options, numbers, objects = split_words(
                words, {"-setup", "-hold", "-rise", "-fall"},
                {"-from", "-to", "-rise_from", "-rise_to", "-fall_from", "-fall_to"})
            if options:
                pair.append((options, present, numbers[0]))
                continue
            for target in objects:
                for name in (clocks if target == "clock:*" else [target.split(":", 1)[1]]):
                    for side in either(present, ("setup", "hold")):
                        uncertainty[(name, side)] = numbers[0]

        elif command == "reset_timing_derate":
            derates.clear()
            object_derates.clear()

        elif command == "set_timing_derate":
            present, _, numbers, objects = split_words(
                words, {"-early", "-late", "-clock", "-data", "-rise", "-fall",
                        "-cell_delay", "-net_delay", "-cell_check", "-static", "-dynamic"}, set())
            kinds = either(present, ("cell_delay", "net_delay", "cell_check"))
            for side in either(present, ("early", "late")):
                for kind in kinds:
                    for path in either(present, ("clock", "data")):
                        for edge in either(present, ("rise", "fall")):
                            if objects:
                                object_derates.append((side, kind, path, edge, numbers[0], objects))
                            else:
                                derates[(side, kind, path, edge)] = numbers[0]

        elif command == "set_max_transition":
            present, _, numbers, objects = split_words(
                words, {"-clock_path", "-data_path", "-rise", "-fall"}, set())
            for target in objects:
                if target == "design":
                    design_transition = numbers[0]
                elif target.startswith("clock:") and "-data_path" not in present:
                    for name in (clocks if target == "clock:*" else [target.split(":", 1)[1]]):
                        clock_transition[name] = numbers[0]

    if not clocks:
        problems.append("no clock is created")

    # uncertainty
    for name, period in clocks.items():
        setup = uncertainty.get((name, "setup"))
        hold = uncertainty.get((name, "hold"))
        if setup is None or setup < SETUP_UNCERTAINTY_SHARE * period - TOLERANCE:
            problems.append(f"clock {name}: setup uncertainty {setup} is below 3% of {period} ns")
        if hold is None or hold < HOLD_UNCERTAINTY_NS - TOLERANCE:
            problems.append(f"clock {name}: hold uncertainty {hold} is below {HOLD_UNCERTAINTY_NS} ns")

    for options, present, value in pair:
        target = next((options[key] for key in ("-to", "-rise_to", "-fall_to") if key in options), "")
        period = clocks.get(target.split(":", 1)[-1])
        for side in either(present, ("setup", "hold")):
            least = HOLD_UNCERTAINTY_NS if side == "hold" else SETUP_UNCERTAINTY_SHARE * (period or 0.0)
            if period is None or value < least - TOLERANCE:
                problems.append(f"{side} uncertainty {value} to {target or 'a pin'} is below the set-up")

    # derates
    misses = {}
    for kind, late in LATE_DERATE.items():
        for side, wanted in (("early", EARLY_DERATE), ("late", late)):
            for path in ("clock", "data"):
                for edge in ("rise", "fall"):
                    value = derates.get((side, kind, path, edge))
                    if value is None or easier(side, value, wanted):
                        misses.setdefault((side, kind, value, wanted), []).append(f"{path} {edge}")
    for (side, kind, value, wanted), places in misses.items():
        problems.append(f"global {side} {kind} derate is {value}, not {wanted}, on {', '.join(places)}")
    for side, kind, _, _, value, objects in object_derates:
        if kind in LATE_DERATE:
            wanted = EARLY_DERATE if side == "early" else LATE_DERATE[kind]
            message = f"{side} {kind} derate {value} on {' '.join(objects)} is easier than {wanted}"
            if easier(side, value, wanted) and message not in problems:
                problems.append(message)

    # transitions
    if design_transition is None or design_transition > DATA_TRANSITION_NS + TOLERANCE:
        problems.append(f"design max transition is {design_transition}, not {DATA_TRANSITION_NS} ns")
    for name in clocks:
        value = clock_transition.get(name)
        if value is None or value > CLOCK_TRANSITION_NS + TOLERANCE:
            problems.append(f"clock {name}: clock-path max transition is {value}, not {CLOCK_TRANSITION_NS} ns")

    return clocks, problems


def mode_sdcs(config):
    with open(config, "rb") as source:
        modes = tomllib.load(source).get("mode", [])
    paths = [path for mode in modes for path in mode.get("sdc", [])]
    if not paths:
        raise ValueError(f"{config} names no mode SDC")
    return paths


def main(arguments):
    if not arguments:
        print(__doc__.strip().splitlines()[-2])
        return 2
    paths = []
    for argument in arguments:
        if argument.endswith(".toml"):
            try:
                paths += mode_sdcs(argument)
            except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
                print(f"FAIL {argument}: {error}")
                return 1
        else:
            paths.append(argument)
    failed = 0
    for path in paths:
        try:
            clocks, problems = check_records(record_sdc(path))
        except (OSError, RuntimeError, ValueError, IndexError, KeyError,
                subprocess.TimeoutExpired, json.JSONDecodeError) as error:
            clocks, problems = {}, [f"can't be read: {error}"]
        if problems:
            failed += 1
            for problem in problems:
                print(f"FAIL {path}: {problem}")
        else:
            names = ", ".join(f"{name} {period} ns" for name, period in clocks.items())
            print(f"PASS {path}: long-life set-up on {names}")
    print(f"{len(paths) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
