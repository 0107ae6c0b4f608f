#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the finisher bench
# ----------------------------------------------------------------------------
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/unit/finisher}
mkdir -p "$BUILD"
cd "$ROOT"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module finisher_tb --Mdir "$BUILD" -o finisher_tb \
  rtl/finisher_reciprocal.sv rtl/finisher_multiplier.sv rtl/finisher_shape.sv rtl/finisher.sv \
  tests/unit/finisher/finisher_tb.sv >"$BUILD/build.log" 2>&1 ||
  { tail -n 30 "$BUILD/build.log"; exit 1; }

timeout 60 "$BUILD/finisher_tb" | tee "$BUILD/run.log" | tail -n 20
# Verilator prints its own summary after $finish, so the verdict is not the last line
grep -qx "PASS" "$BUILD/run.log" && ! grep -q "^FAIL" "$BUILD/run.log"
