#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the front end bench in Verilator and Icarus
# ----------------------------------------------------------------------------
set -e
cd "$(dirname "$0")/../../.."
BUILD_DIR=${BUILD_DIR:-build/unit/frontend}

python3 tests/cases/frontend/generate.py

mkdir -p "$BUILD_DIR"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module frontend_tb -Mdir "$BUILD_DIR/verilator" \
  tests/unit/frontend/frontend_tb.sv rtl/frontend.sv rtl/sync2.sv > "$BUILD_DIR/verilator.log" 2>&1 \
  || { cat "$BUILD_DIR/verilator.log"; exit 1; }
"$BUILD_DIR/verilator/Vfrontend_tb" | tee "$BUILD_DIR/verilator.out"
tail -n 5 "$BUILD_DIR/verilator.out" | grep -q "FRONTEND PASS"

# Four-state run, with dout unknown while the converter is disabled
iverilog -g2012 -o "$BUILD_DIR/frontend.vvp" \
  tests/unit/frontend/frontend_tb.sv rtl/frontend.sv rtl/sync2.sv
vvp -n "$BUILD_DIR/frontend.vvp" | tee "$BUILD_DIR/icarus.out"
grep -q "FRONTEND PASS" "$BUILD_DIR/icarus.out"
