#!/usr/bin/env python3
# ============================================================================
# run_fft_test.py  FFT unit test against the reference model
# ============================================================================
"""Build the FFT testbench, run the transform cases and compare every word,
then run the sequencer bench, which hands zero and transformed lines to the FFT.

Exit status: 0 when every check passed, 1 on a mismatch or a failed check,
2 when the test could not run.
"""

import argparse
import cmath
import os
import pathlib
import random
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE))

import fft_model  # noqa: E402

RTL_FILES = [
    "ektara_twiddle_rom.sv",
    "ektara_fft_twiddle.sv",
    "ektara_fft_stage.sv",
    "ektara_fft_path.sv",
    "ektara_fft.sv",
]
SEQUENCER_FILES = ["ektara_sequencer.sv"]
SRAM_FILES = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
RANDOM_TRANSFORMS = 20
SATURATION_KINDS = ("pass_1", "pass_2", "twiddle", "minus_j")
SIMULATION_TIMEOUT = 600

# Deliberate RTL faults, each of which one of the RTL assertions must catch.
MUTANTS = {
    "early_pass_two": ("ektara_fft.sv",
                       "if (cycle == 10'(PASS_CYCLES - 1)) begin",
                       "if (cycle == 10'(PASS_CYCLES - 3)) begin"),
    "read_bank_clash": ("ektara_fft.sv",
                        ": {slot_b[4:0], slot_b[8:5], 1'b1};",
                        ": {slot_b[4:0], slot_b[8:5], 1'b0};"),
    "write_bank_clash": ("ektara_fft.sv",
                         ": {bin, output_index[8:5], 1'b1};",
                         ": {bin, output_index[8:5], 1'b0};"),
    "no_stagger": ("ektara_fft.sv",
                   "localparam int STAGGER         = 8;",
                   "localparam int STAGGER         = 1;"),
    # caught by the sequencer bench and its assertion
    "short_fft_stand_in": ("ektara_sequencer.sv",
                           "parameter int FFT_CYCLES      = 1130,",
                           "parameter int FFT_CYCLES      = 1129,"),
    "zero_line_starts_fft": ("ektara_sequencer.sv",
                             "assign fft_start       = (memory_state == MEMORY_FFT_START) && !line_zero;",
                             "assign fft_start       = (memory_state == MEMORY_FFT_START);"),
}
SEQUENCER_PASS = "sequencer bench: 6 lines, 0 failed checks"

# Cases reset so many cycles after their first start, while pass 1 reads the
# head buffer, and then transformed from the start again.
RESET_CYCLES = {"reset_in_head_read": 6}


# ============================================================================
# Cases
# ============================================================================
def word(real, imag):
    return fft_model.pack(max(-32768, min(32767, real)), max(-32768, min(32767, imag)))


def tone(bin_index, amplitude, phase=0.0):
    samples = []
    for index in range(fft_model.WORDS):
        value = amplitude * cmath.exp(2j * cmath.pi * bin_index * index / fft_model.WORDS + 1j * phase)
        samples.append(word(round(value.real), round(value.imag)))
    return samples


def cases():
    generator = random.Random(20240611)
    result = []
    for number in range(RANDOM_TRANSFORMS):
        samples = [word(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
                   for _ in range(fft_model.WORDS)]
        result.append((f"random_{number:02d}", samples))

    result.append(("random_small", [word(generator.randint(-40, 40), generator.randint(-40, 40))
                                    for _ in range(fft_model.WORDS)]))
    result.append(("random_full_scale_signs",
                   [word(generator.choice((-32768, 32767)), generator.choice((-32768, 32767)))
                    for _ in range(fft_model.WORDS)]))

    # tones that saturate pass 2
    result.append(("tone_dc_full", [word(32767, 0)] * fft_model.WORDS))
    result.append(("tone_bin_1", tone(1, 32767)))
    result.append(("tone_bin_37", tone(37, 32767, 0.3)))
    result.append(("tone_bin_511", tone(511, 30000, 1.1)))
    result.append(("tone_bin_1000", tone(1000, 32767, 2.0)))
    result.append(("tone_off_bin", tone(100.5, 32000)))
    two_tones = [fft_model.pack(*[(a + b) // 2 for a, b in zip(fft_model.unpack(x), fft_model.unpack(y))])
                 for x, y in zip(tone(64, 32767), tone(900, 32767, 0.7))]
    result.append(("tone_pair", two_tones))

    # full-scale patterns
    result.append(("full_positive", [word(32767, 32767)] * fft_model.WORDS))
    result.append(("full_negative", [word(-32768, -32768)] * fft_model.WORDS))
    result.append(("full_alternating", [word(-32768, 32767) if index % 2 else word(32767, -32768)
                                        for index in range(fft_model.WORDS)]))
    result.append(("full_column_step", [word(32767, -32768) if index % 32 < 16 else word(-32768, 32767)
                                        for index in range(fft_model.WORDS)]))

    impulse = [0] * fft_model.WORDS
    impulse[0] = word(-32768, -32768)
    result.append(("impulse_0", impulse))
    impulse = [0] * fft_model.WORDS
    impulse[777] = word(32767, -32768)
    impulse[255] = word(-32768, 12345)
    result.append(("impulse_pair", impulse))
    result.append(("zeros", [0] * fft_model.WORDS))
    result.append(("reset_in_head_read", [word(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
                                          for _ in range(fft_model.WORDS)]))
    return result


# ============================================================================
# Build and run
# ============================================================================
def run(command, **options):
    print("+ " + " ".join(str(part) for part in command), flush=True)
    return subprocess.run(command, check=False, **options)


# the capture gate of the memory wrapper is the kit's cell, simulated with its own model
def cell_models(sram_dir):
    cells = sram_dir.parents[1] / "sg13g2_stdcell" / "verilog"
    return ["-v", str(cells / "sg13g2_udp.v"), "-v", str(cells / "sg13g2_stdcell.v")]


def build(rtl_dir, build_dir, sram_dir):
    object_dir = build_dir / "obj"
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", "4", "--assert",
        "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
        "--top-module", "fft_tb", "-Mdir", str(object_dir), "-o", "fft_sim",
        *[str(rtl_dir / name) for name in RTL_FILES],
        str(ROOT / "rtl" / "ektara_sram_dual.sv"),
        str(ROOT / "rtl" / "ektara_clock_gate.sv"),
        *[str(sram_dir / name) for name in SRAM_FILES],
        *cell_models(sram_dir),
        str(HERE / "fft_tb.sv"),
        str(HERE / "fft_harness.cpp"),
    ]
    result = run(command, stdout=subprocess.DEVNULL)
    if result.returncode != 0:
        return None
    return object_dir / "fft_sim"


def build_sequencer(rtl_dir, build_dir, sram_dir):
    object_dir = build_dir / "sequencer_obj"
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "--assert",
        "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
        "--top-module", "sequencer_tb", "-Mdir", str(object_dir), "-o", "sequencer_sim",
        *[str(rtl_dir / name) for name in SEQUENCER_FILES + RTL_FILES],
        str(ROOT / "rtl" / "ektara_sram_dual.sv"),
        str(ROOT / "rtl" / "ektara_clock_gate.sv"),
        *[str(sram_dir / name) for name in SRAM_FILES],
        *cell_models(sram_dir),
        str(HERE / "sequencer_tb.sv"),
    ]
    result = run(command, stdout=subprocess.DEVNULL)
    if result.returncode != 0:
        return None
    return object_dir / "sequencer_sim"


def run_sequencer(binary, *plusargs):
    try:
        result = run([str(binary), *plusargs], timeout=SIMULATION_TIMEOUT, capture_output=True, text=True)
    except subprocess.TimeoutExpired:
        print("sequencer bench timed out")
        return False
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    print("\n".join(lines))
    if result.returncode != 0 or SEQUENCER_PASS not in lines:
        print(f"sequencer bench failed with status {result.returncode}")
        return False
    return True


def lint():
    command = ["verilator", "--lint-only", "-Wall", "--top-module", "ektara_fft",
               *[str(ROOT / "rtl" / name) for name in RTL_FILES]]
    sequencer = ["verilator", "--lint-only", "-Wall", "--top-module", "ektara_sequencer",
                 *[str(ROOT / "rtl" / name) for name in SEQUENCER_FILES]]
    return run(command).returncode == 0 and run(sequencer).returncode == 0


def simulate(binary, build_dir, case_list, idle_gaps):
    input_path = build_dir / "fft_input.txt"
    output_path = build_dir / "fft_output.txt"
    with input_path.open("w") as handle:
        handle.write(f"{len(case_list)}\n")
        for (name, samples), gap in zip(case_list, idle_gaps):
            handle.write(f"{gap} {RESET_CYCLES.get(name, 0)}\n")
            handle.write("\n".join(f"{value:08x}" for value in samples))
            handle.write("\n")
    if output_path.exists():
        output_path.unlink()
    try:
        result = run([str(binary), str(input_path), str(output_path)],
                     timeout=SIMULATION_TIMEOUT)
    except subprocess.TimeoutExpired:
        print("simulation timed out")
        return None
    if result.returncode != 0 or not output_path.exists():
        print(f"simulation failed with status {result.returncode}")
        return None
    return parse_output(output_path.read_text().split("\n"), len(case_list))


def parse_output(lines, count):
    transforms = []
    position = 0
    for _ in range(count):
        fields = lines[position].split()
        if len(fields) != 10 or fields[0] != "transform":
            raise ValueError(f"unparsed line {position + 1}: {lines[position]!r}")
        summary = {fields[name_at]: int(fields[name_at + 1]) for name_at in range(2, 10, 2)}
        words = [int(text, 16) for text in lines[position + 1:position + 1 + fft_model.WORDS]]
        if len(words) != fft_model.WORDS:
            raise ValueError("short transform output")
        transforms.append((summary, words))
        position += 1 + fft_model.WORDS
    fields = lines[position].split()
    if len(fields) != 2 or fields[0] != "idle_faults":
        raise ValueError(f"unparsed line {position + 1}: {lines[position]!r}")
    return transforms, int(fields[1])


# ============================================================================
# Compare
# ============================================================================
def compare(case_list, transforms, idle_faults, corrupt):
    failures = 0
    address_of_bin = {fft_model.bin_address(k): k for k in range(fft_model.WORDS)}
    busy_figures = set()
    head_figures = set()
    totals = dict.fromkeys(SATURATION_KINDS, 0)
    for case_number, ((name, samples), (summary, words)) in enumerate(zip(case_list, transforms)):
        expected = fft_model.transform(samples)
        if corrupt and case_number == 0:
            expected[fft_model.bin_address(5)] ^= 0x00010000
        mismatches = [address for address in range(fft_model.WORDS)
                      if words[address] != expected[address]]
        events = " ".join(f"{kind} {fft_model.EVENTS[kind]}" for kind in SATURATION_KINDS)
        for kind in SATURATION_KINDS:
            totals[kind] += fft_model.EVENTS[kind]
        status = "pass" if not mismatches else "FAIL"
        print(f"{name:24s} {status}  busy {summary['busy']}  head_busy {summary['head_busy']}  "
              f"saturations: {events}")
        for address in mismatches[:4]:
            print(f"    Z[{address_of_bin[address]}] at address {address}: "
                  f"got {words[address]:08x} expected {expected[address]:08x}")
        if mismatches:
            failures += 1
        if summary["enable_after"] != 0 or summary["head_after"] != 0:
            print(f"    clock_enable or head_busy still high after busy fell")
            failures += 1
        busy_figures.add(summary["busy"])
        head_figures.add(summary["head_busy"])
    if idle_faults:
        print(f"FFT requests not idle while busy was low in {idle_faults} cycles")
        failures += 1
    print("saturations over all cases: "
          + " ".join(f"{kind} {totals[kind]}" for kind in SATURATION_KINDS))
    print(f"busy cycles per transform: {sorted(busy_figures)}, "
          f"head_busy cycles: {sorted(head_figures)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build-dir", type=pathlib.Path, default=ROOT / "build" / "fft" / "unit")
    parser.add_argument("--corrupt-expected", action="store_true",
                        help="flip one expected bit to show that a mismatch fails the test")
    parser.add_argument("--mutant", choices=sorted(MUTANTS),
                        help="build a copy of the RTL with a deliberate fault")
    parser.add_argument("--skip-lint", action="store_true")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl",
                        help="folder holding the FFT and sequencer sources")
    arguments = parser.parse_args()

    sram_dir = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" \
        / "sg13g2_sram" / "verilog"
    for name in SRAM_FILES:
        if not (sram_dir / name).is_file():
            print(f"missing SRAM model {sram_dir / name}")
            return 2
    if shutil.which("verilator") is None:
        print("verilator not found")
        return 2

    failures = 0
    rom_check = run([sys.executable, str(ROOT / "rtl" / "gen" / "twiddle_rom.py"), "--check"])
    if rom_check.returncode != 0:
        failures += 1
    if not arguments.skip_lint and not lint():
        print("lint failed")
        failures += 1

    build_dir = arguments.build_dir
    rtl_dir = arguments.rtl
    if arguments.mutant:
        build_dir = build_dir / f"mutant_{arguments.mutant}"
        rtl_dir = build_dir / "rtl"
        rtl_dir.mkdir(parents=True, exist_ok=True)
        for name in RTL_FILES + SEQUENCER_FILES:
            shutil.copy(arguments.rtl / name, rtl_dir / name)
        file_name, old, new = MUTANTS[arguments.mutant]
        text = (rtl_dir / file_name).read_text()
        if text.count(old) != 1:
            print(f"mutant {arguments.mutant} does not apply")
            return 2
        (rtl_dir / file_name).write_text(text.replace(old, new))
    build_dir.mkdir(parents=True, exist_ok=True)

    binary = build(rtl_dir, build_dir, sram_dir)
    if binary is None:
        print("build failed")
        return 2

    case_list = cases()
    idle_gaps = [(3 * number) % 7 for number in range(len(case_list))]
    try:
        outcome = simulate(binary, build_dir, case_list, idle_gaps)
    except ValueError as error:
        print(f"bad simulation output: {error}")
        return 2
    if outcome is None:
        return 1
    transforms, idle_faults = outcome
    failures += compare(case_list, transforms, idle_faults, arguments.corrupt_expected)

    sequencer = build_sequencer(rtl_dir, build_dir, sram_dir)
    if sequencer is None:
        print("sequencer bench build failed")
        return 2
    if not run_sequencer(sequencer):
        failures += 1
    if not run_sequencer(sequencer, "+kernel_masks"):
        failures += 1

    print(f"{len(case_list)} transforms, {failures} failed checks")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
