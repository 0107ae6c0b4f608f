#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the segment builder bench
# ----------------------------------------------------------------------------
set -e
cd "$(dirname "$0")/../../.."
BUILD_DIR=${BUILD_DIR:-build/unit/segbuild}

python3 tests/cases/segbuild/generate.py

mkdir -p "$(dirname "$BUILD_DIR")"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module segbuild_tb -Mdir "$BUILD_DIR" \
  tests/unit/segbuild/segbuild_tb.sv rtl/segbuild.sv > "$BUILD_DIR.log" 2>&1 \
  || { cat "$BUILD_DIR.log"; exit 1; }

"$BUILD_DIR/Vsegbuild_tb" | tee "$BUILD_DIR.out"
tail -n 5 "$BUILD_DIR.out" | grep -q "SEGBUILD PASS"
