#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh : build and run the linker unit testbench
# ----------------------------------------------------------------------------
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit/linker}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CASES=${CASES:-"basic r1_disc r1_arms r1_chord r4_alternate r4_merge_survivor r4_hold join murphi seam s4_mirror saturate retire burst loader_race unstored_close join_close merge_hold_join revs_merge revs_seam sweep_opens retire_ready tag_index r8_particles r8_dense random1 random2 random3 stack rate_continue rate_mixed rate_open_close rate_merge_chain rate_cut rate_continue_close rate_merge_close"}

# Build
mkdir -p "$BUILD"
verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-EOFNEWLINE +define+FUNCTIONAL \
  --top-module linker_tb -Mdir "$BUILD" -o linker_tb \
  "$ROOT/tests/unit/linker/linker_tb.sv" \
  "$ROOT/rtl/linker.sv" "$ROOT/rtl/linker_banks.sv" "$ROOT/rtl/linker_queue.sv" \
  "$ROOT/rtl/linker_slice_square.sv" "$ROOT/rtl/linker_slice_first.sv" "$ROOT/rtl/linker_slice_cross.sv" \
  "$ROOT/rtl/linker_slice_zero.sv" "$ROOT/rtl/linker_digit_mac.sv" "$ROOT/rtl/linker_split_sum.sv" \
  "$ROOT/rtl/sram_sp_512x64.sv" "$ROOT/rtl/sram_sp_512x16.sv" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$BUILD/build.log" 2>&1 \
  || { tail -30 "$BUILD/build.log"; exit 1; }

# Cases
cd "$ROOT"
passed=0
failed=0
for name in $CASES; do
  for stall in ${STALLS:-0 8}; do
    extra=""
    [ "$name" = burst ] && extra=+counts_only
    line=$(timeout 60 "$BUILD/linker_tb" +case=$name +stall=$stall $extra +verilator+seed+7 +verilator+rand+reset+2 | grep -E "^(PASS|FAIL)" | tail -1)
    echo "$line  stall $stall"
    case "$line" in
      PASS*) passed=$((passed + 1)) ;;
      *)     failed=$((failed + 1)) ;;
    esac
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
