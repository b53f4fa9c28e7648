#!/usr/bin/env python3
# ============================================================================
# run_tests.py  builds and runs the front-end testbench at both widths
# ============================================================================
"""Build the front-end testbench at LANES = 4 and 2 and run every case.

Each case in tests/cases/front_end is expanded by front_end_model.py and
simulated with gated lane clocks. Two extra runs pass only if the
testbench reports a fault: one feeds a corrupted expected sample, the other
a front end whose line claim ends with the first beat's cycle.
"""

import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / "rtl"
CASES = ROOT / "tests" / "cases" / "front_end"
SOURCES = ["ektara_fe_coefficients.sv", "ektara_fe_lane.sv", "ektara_front_end.sv"]
WIDTHS = (4, 2)
TIMEOUT = 1200

# the claim mutant drops the hold from the first beat to line_start
CLAIM_LINE = "assign claim_valid = first_kept | claim_pending;"
CLAIM_MUTANT = "assign claim_valid = first_kept;"


def build(lanes, work, rtl):
    directory = work / f"lanes_{lanes}"
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", "4",
        "-Wall", "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", "ektara_front_end", f"-GLANES={lanes}",
        "-CFLAGS", f"-DFE_LANES={lanes} -O1",
        "-Mdir", str(directory), "-o", "front_end_tb",
        *(str(rtl / name) for name in SOURCES), str(HERE / "front_end_tb.cpp"),
    ]
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        return None
    return directory / "front_end_tb"


def claim_mutant(work):
    directory = work / "claim_mutant"
    directory.mkdir(parents=True, exist_ok=True)
    for name in SOURCES:
        text = (RTL / name).read_text()
        if name == "ektara_front_end.sv":
            if text.count(CLAIM_LINE) != 1:
                return None
            text = text.replace(CLAIM_LINE, CLAIM_MUTANT)
        (directory / name).write_text(text)
    return directory


def expand(case, work, corrupt=False):
    suffix = "_corrupt" if corrupt else ""
    stimulus = work / f"{case.stem}.stim"
    expected = work / f"{case.stem}{suffix}.expected"
    command = [sys.executable, str(HERE / "front_end_model.py"), str(case), str(stimulus), str(expected)]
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
            files = expand(case, arguments.work)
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
        files = expand(cases[0], arguments.work, corrupt=True)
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

        # the bench must reject a claim that falls before line_start
        mutant = claim_mutant(arguments.work)
        binary = build(lanes, arguments.work / "claim_mutant", mutant) if mutant else None
        files = expand(cases[0], arguments.work)
        if binary is None or files is None:
            print(f"LANES={lanes} claim mutant: not built")
            failed += 1
            continue
        code, output = simulate(binary, *files, seed=98)
        errors = [line for line in output.splitlines() if line.startswith("  cycle ")]
        caught = code == 1 and errors and all("claim_valid" in line for line in errors)
        print(f"LANES={lanes} {cases[0].stem} with the claim mutant: "
              f"{'mismatch reported' if caught else 'NOT REPORTED'}")
        print(output.rstrip())
        if caught:
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
