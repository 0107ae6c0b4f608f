#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the ringif bench
# ----------------------------------------------------------------------------
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/unit/ringif}
mkdir -p "$BUILD"
cd "$ROOT"

# Kit cells as a library, so that the gating cell model takes precedence
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module ringif_tb --Mdir "$BUILD" -o ringif_tb \
  -v "$CELLS/sg13g2_udp.v" -v "$CELLS/sg13g2_stdcell.v" tb/cells/sg13g2_slgcp_1.v \
  rtl/sync2.sv rtl/clkgate.sv rtl/rstgen.sv rtl/ringif.sv tests/unit/ringif/ringif_tb.sv >"$BUILD/build.log" 2>&1 ||
  { tail -n 30 "$BUILD/build.log"; exit 1; }

timeout 60 "$BUILD/ringif_tb" > "$BUILD/run.log" 2>&1 || true

# Lines that start with "- " are the simulator's own report
grep -v "^- " "$BUILD/run.log" | tail -n 20
grep -v "^- " "$BUILD/run.log" | tail -n 1 | grep -q "^BENCH PASS"
