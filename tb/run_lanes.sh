#!/bin/bash
# ============================================================================
# run_lanes.sh  workload run of another LANES build
# ============================================================================
# The bench may not override parameters, so the top is copied with its
# LANES default changed to the value given and built beside the other sources.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
lanes=${1:?usage: run_lanes.sh LANES}
work=$root/build/tb_lanes$lanes
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
threads=${THREADS:-4}

# Top with the LANES default replaced
mkdir -p "$work"
sed -E "s/^(\s*parameter\s+int\s+LANES\s*=\s*)[0-9]+\b/\1$lanes/" "$root/rtl/ektara_ec.sv" > "$work/ektara_ec.sv"
if ! grep -Eq "^\s*parameter\s+int\s+LANES\s*=\s*$lanes\b" "$work/ektara_ec.sv"; then
  echo "run_lanes: no 'parameter int LANES' default found in rtl/ektara_ec.sv" >&2
  echo "BENCH FAIL lanes$lanes top not derived"
  exit 1
fi

sources=()
for file in "$root"/rtl/*.sv; do
  [ "$(basename "$file")" = ektara_ec.sv ] || sources+=("$file")
done

# Build
verilator --binary --timing -Wno-fatal -j "$threads" --top-module ektara_tb -DFUNCTIONAL \
  -Mdir "$work/obj" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "${sources[@]}" "$work/ektara_ec.sv" "$root/tb/ektara_tb.sv" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log" >&2
  echo "BENCH FAIL lanes$lanes build"
  exit 1
}

# Run from the repository root, as the sign-off bench does. The mismatch
# limit is lifted so that a failing run still reaches its throughput figure.
cd "$root"
timeout 300 "$work/obj/Vektara_tb" +test=workload +mismatches=1000000 +period_ns=7.8125 \
  > "$work/workload.log" 2>&1 || true
grep -E '^(FIGURE symbol_cycles|BENCH)' "$work/workload.log" || true
grep -qx 'BENCH PASS' "$work/workload.log" && ! grep -q '^BENCH FAIL' "$work/workload.log" \
  && grep -q '^FIGURE symbol_cycles ' "$work/workload.log"
