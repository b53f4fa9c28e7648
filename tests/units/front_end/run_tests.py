#!/usr/bin/env python3
# ============================================================================
# run_tests.py  builds and runs the front-end testbench at both widths
# ============================================================================
"""Build the front-end testbench at LANES = 4 and 2 and run every case.

Each case in tests/cases/front_end is expanded by front_end_model.py and
simulated with gated lane clocks. Two extra runs pass only if the
testbench reports a fault: one feeds a corrupted expected sample, and the
others each build a front end with one line changed (a line claim that ends
with the first beat's cycle, a lane that goes idle late, an inverted
load_zero).
"""

import argparse
import os
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / "rtl"
CASES = ROOT / "tests" / "cases" / "front_end"
SOURCES = ["ektara_fe_coefficients.sv", "ektara_fe_lane.sv", "ektara_clock_gate.sv", "ektara_front_end.sv"]
# the bank clock gates are the kit's cell, simulated with its own model
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
CELL_MODELS = [KIT / "sg13g2_udp.v", KIT / "sg13g2_stdcell.v"]
WAIVERS = HERE / "kit.vlt"
WIDTHS = (4, 2)
TIMEOUT = 1200

# Each mutant changes one line of the front end and must be reported on its
# case by errors that all name the check it breaks.
MUTANTS = [
    # the claim drops its hold from the first beat to line_start
    ("claim", "assign claim_valid = first_kept | claim_pending;", "assign claim_valid = first_kept;",
     "back_pressure", "claim_valid"),
    # a lane goes idle only after 63 zero samples, so it clocks samples that need no clock
    ("late_idle", "localparam int QUIET = (LANES == 2) ? 32 : 16;", "localparam int QUIET = 63;",
     "zero_lines", "clock on"),
    # load_zero is inverted
    ("load_zero", "assign load_zero = line_zero;", "assign load_zero = ~line_zero;",
     "zero_lines", "load_zero"),
]


def build(lanes, work, rtl):
    directory = work / f"lanes_{lanes}"
    missing = [str(model) for model in CELL_MODELS if not model.is_file()]
    if missing:
        print("kit cell models not found: " + ", ".join(missing))
        return None
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", "4",
        "-Wall", "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", "ektara_front_end", f"-GLANES={lanes}",
        "-DFUNCTIONAL", "--timescale", "1ns/1ps", "-Wno-SPECIFYIGN", str(WAIVERS),
        *(arg for model in CELL_MODELS for arg in ("-v", str(model))),
        "-CFLAGS", f"-DFE_LANES={lanes} -O1",
        "-Mdir", str(directory), "-o", "front_end_tb",
        *(str(rtl / name) for name in SOURCES), str(HERE / "front_end_tb.cpp"),
    ]
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        return None
    return directory / "front_end_tb"


def mutant_sources(work, name, original, replacement):
    directory = work / f"{name}_mutant"
    directory.mkdir(parents=True, exist_ok=True)
    for source in SOURCES:
        text = (RTL / source).read_text()
        if source == "ektara_front_end.sv":
            if text.count(original) != 1:
                return None
            text = text.replace(original, replacement)
        (directory / source).write_text(text)
    return directory


def expand(case, work, lanes, corrupt=False):
    suffix = "_corrupt" if corrupt else ""
    stimulus = work / f"{case.stem}.stim"
    expected = work / f"{case.stem}_lanes{lanes}{suffix}.expected"
    command = [sys.executable, str(HERE / "front_end_model.py"), str(case), str(stimulus), str(expected),
               "--lanes", str(lanes)]
    if corrupt:
        command.append("--corrupt")
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return stimulus, expected


def simulate(binary, stimulus, expected, seed):
    command = [str(binary), str(stimulus), str(expected),
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return 1, "time-out"
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "front_end")
    parser.add_argument("--rtl", type=pathlib.Path, default=RTL,
                        help="folder holding the front-end sources")
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    cases = sorted(CASES.glob("*.json"))
    if not cases:
        print(f"no cases in {CASES}")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    for lanes in WIDTHS:
        binary = build(lanes, arguments.work, arguments.rtl)
        if binary is None:
            print(f"LANES={lanes}: build failed")
            failed += len(cases) + 1
            continue

        for number, case in enumerate(cases):
            files = expand(case, arguments.work, lanes)
            if files is None:
                print(f"LANES={lanes} {case.stem}: model failed")
                failed += 1
                continue
            code, output = simulate(binary, *files, seed=number + 1)
            print(f"LANES={lanes} {case.stem}:")
            print(output.rstrip())
            if code == 0:
                passed += 1
            else:
                failed += 1

        # the bench must reject a wrong expected sample
        files = expand(cases[0], arguments.work, lanes, corrupt=True)
        if files is None:
            failed += 1
            continue
        code, output = simulate(binary, *files, seed=99)
        errors = [line for line in output.splitlines() if line.startswith("  cycle ")]
        caught = code == 1 and errors and all("z[700]" in line for line in errors)
        print(f"LANES={lanes} {cases[0].stem} with one corrupted expected sample: "
              f"{'mismatch reported' if caught else 'NOT REPORTED'}")
        print(output.rstrip())
        if caught:
            passed += 1
        else:
            failed += 1

        for name, original, replacement, stem, message in MUTANTS:
            mutant = mutant_sources(arguments.work, name, original, replacement)
            binary = build(lanes, arguments.work / f"{name}_mutant", mutant) if mutant else None
            files = expand(CASES / f"{stem}.json", arguments.work, lanes)
            if binary is None or files is None:
                print(f"LANES={lanes} {name} mutant: not built")
                failed += 1
                continue
            code, output = simulate(binary, *files, seed=98)
            errors = [line for line in output.splitlines() if line.startswith("  cycle ")]
            caught = code == 1 and errors and all(message in line for line in errors)
            print(f"LANES={lanes} {stem} with the {name} mutant: {'mismatch reported' if caught else 'NOT REPORTED'}")
            print(output.rstrip())
            if caught:
                passed += 1
            else:
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
