#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the whole sample path bench
# ----------------------------------------------------------------------------
set -e
cd "$(dirname "$0")/../../.."
BUILD_DIR=${BUILD_DIR:-build/unit/samplepath}

python3 tests/cases/samplepath/generate.py

mkdir -p "$BUILD_DIR"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module samplepath_tb -Mdir "$BUILD_DIR/verilator" \
  tests/unit/samplepath/samplepath_tb.sv rtl/frontend.sv rtl/coord.sv rtl/cordic_rot.sv rtl/segbuild.sv rtl/sync2.sv > "$BUILD_DIR/verilator.log" 2>&1 \
  || { cat "$BUILD_DIR/verilator.log"; exit 1; }

"$BUILD_DIR/verilator/Vsamplepath_tb" | tee "$BUILD_DIR/verilator.out"
tail -n 5 "$BUILD_DIR/verilator.out" | grep -q "SAMPLEPATH PASS"

# Four-state run, with dout unknown while the converter is disabled
iverilog -g2012 -o "$BUILD_DIR/samplepath.vvp" \
  tests/unit/samplepath/samplepath_tb.sv rtl/frontend.sv rtl/coord.sv rtl/cordic_rot.sv rtl/segbuild.sv rtl/sync2.sv
vvp -n "$BUILD_DIR/samplepath.vvp" | tee "$BUILD_DIR/icarus.out"
grep -q "SAMPLEPATH PASS" "$BUILD_DIR/icarus.out"
