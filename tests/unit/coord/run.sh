#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the coordinate unit bench
# ----------------------------------------------------------------------------
set -e
cd "$(dirname "$0")/../../.."
BUILD_DIR=${BUILD_DIR:-build/unit/coord}

python3 tests/cases/coord/generate.py

mkdir -p "$(dirname "$BUILD_DIR")"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module coord_tb -Mdir "$BUILD_DIR" \
  tests/unit/coord/coord_tb.sv rtl/coord.sv rtl/sync2.sv > "$BUILD_DIR.log" 2>&1 \
  || { cat "$BUILD_DIR.log"; exit 1; }

"$BUILD_DIR/Vcoord_tb" | tee "$BUILD_DIR.out"
tail -n 5 "$BUILD_DIR.out" | grep -q "COORD PASS"
