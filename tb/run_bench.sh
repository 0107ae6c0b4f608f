#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh : build and run the chip testbench
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period_ns=8.695
runs=(workload resets_pad reset_core reset_out linker interleave envelope tables backpressure ring
      range coord one_sample merge_revs seam_revs seam_revs_four)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

# ============================================================================
# Build
# ============================================================================
# FUNCTIONAL selects the kit SRAM models without timing checks. The kit input
# pad drives its core pin from an inout pad pin, which Verilator reports as an
# assignment to an input unless ASSIGNIN is waived. Kit cells are read as a
# library, so that the gating cell model takes precedence over the kit's.
mkdir -p "$build"
verilator --binary --timing --threads 2 -j 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ASSIGNIN \
  --timescale 1ns/1ps +define+FUNCTIONAL \
  --top-module beauly_chip_tb --Mdir "$build" -o beauly_chip_tb \
  tb/beauly_adc_pkg.sv ip/beauly_adc/beauly_adc.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" tb/cells/sg13g2_slgcp_1.v "$pads" \
  rtl/*.sv tb/beauly_chip_tb.sv > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

# ============================================================================
# Runs
# ============================================================================
printf "%-14s %-6s %10s %8s\n" run result cycles ms
failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s%N)
  timeout 60 "$build/beauly_chip_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log")
  result=FAIL
  # Lines that start with "- " are the simulator's own report
  if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
  else
    failed=$((failed + 1))
  fi
  printf "%-14s %-6s %10s %8d\n" "$run" "$result" "${cycles:--}" "$milliseconds"
done
grep -h "^FIGURE msamples_per_s" "$build"/workload.log 2>/dev/null || true
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
