#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the record FIFO and output port bench
# ----------------------------------------------------------------------------
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/unit/outpath}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"
cd "$ROOT"

# The kit's SRAM model is behavioural only under FUNCTIONAL
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module outpath_tb --Mdir "$BUILD" -o outpath_tb \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  rtl/sync2.sv rtl/sram_tp_512x32.sv rtl/rstgen.sv rtl/recfifo.sv rtl/outport.sv \
  tests/unit/outpath/outpath_tb.sv >"$BUILD/build.log" 2>&1 ||
  { tail -n 30 "$BUILD/build.log"; exit 1; }

timeout 60 "$BUILD/outpath_tb" | tee "$BUILD/run.log" | tail -n 20
# Verilator prints its own summary after $finish, so the verdict is not the last line
grep -qx "PASS" "$BUILD/run.log" && ! grep -q "^FAIL" "$BUILD/run.log"
