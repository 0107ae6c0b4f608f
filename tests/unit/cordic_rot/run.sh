#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the CORDIC bench at 12, 16 and 18 iterations
# ----------------------------------------------------------------------------
set -e
cd "$(dirname "$0")/../../.."
BUILD_DIR=${BUILD_DIR:-build/unit/cordic_rot}

python3 tests/cases/cordic_rot/generate.py

for iterations in 12 16 18; do
  mkdir -p "$BUILD_DIR"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module cordic_rot_tb -GCORDIC_ITERATIONS=$iterations -Mdir "$BUILD_DIR/$iterations" \
    tests/unit/cordic_rot/cordic_rot_tb.sv rtl/cordic_rot.sv > "$BUILD_DIR.$iterations.log" 2>&1 \
    || { cat "$BUILD_DIR.$iterations.log"; exit 1; }
  "$BUILD_DIR/$iterations/Vcordic_rot_tb" | tee "$BUILD_DIR.$iterations.out"
  tail -n 5 "$BUILD_DIR.$iterations.out" | grep -q "CORDIC PASS"
done
