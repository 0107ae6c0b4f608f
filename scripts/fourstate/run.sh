#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : four-state reset simulation of the chip
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."

build=${FOURSTATE_BUILD:-build/fourstate}
rtl=rtl
bad=0

case "${1:-}" in
  "")    ;;
  --bad) bad=1 ;;
  *)     echo "usage: $0 [--bad]" >&2; exit 2 ;;
esac

fail() {
  echo "FAIL  $1"
  echo "FOURSTATE FAIL"
  exit 1
}

# ============================================================================
# Tools and files
# ============================================================================
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
source scripts/sim_models.sh || fail "file scripts/sim_models.sh not found"

bench=scripts/fourstate/fourstate_tb.sv
for file in "${models[@]}" "$bench" rtl/beauly_chip.sv; do
  [ -f "$file" ] || fail "file $file not found"
done

mkdir -p "$build"

# ============================================================================
# Deliberate bug
# ============================================================================
if [ "$bad" -eq 1 ]; then
  command -v patch > /dev/null || fail "tool patch not found"
  patches=(tests/cases/fourstate/*.patch)
  [ -f "${patches[0]}" ] || fail "no patch in tests/cases/fourstate"

  rm -rf "$build/bad"
  mkdir -p "$build/bad"
  cp -r rtl "$build/bad/rtl"
  for file in "${patches[@]}"; do
    patch -p1 --batch --forward --silent -d "$build/bad" < "$file" > "$build/patch.log" 2>&1 \
      || fail "$file does not apply to rtl"
    echo "NOTE  applied $file"
  done
  rtl=$build/bad/rtl
fi

# ============================================================================
# Elaborate
# ============================================================================
# FUNCTIONAL selects the kit SRAM models without timing checks. Icarus prints
# a harmless "sorry" for every edge-sensitive ifnone path of the kit cells, so
# those lines are kept out of an error report.
iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$build/fourstate.vvp" \
  "${models[@]}" "$rtl"/*.sv "$bench" \
  > "$build/elaborate.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  grep -v "sorry: ifnone" "$build/elaborate.log" | grep -m 8 -i "error\|sorry"
  fail "elaborate in Icarus (log in $build/elaborate.log)"
fi
echo "PASS  elaborate in Icarus"

# ============================================================================
# Simulate
# ============================================================================
timeout 60 vvp -n "$build/fourstate.vvp" > "$build/run.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) " "$build/run.log"
[ "$status" -eq 124 ] && fail "simulation stopped after 60 s"
[ "$status" -eq 0 ] || fail "simulator exit status $status"
if grep -q "^FAIL " "$build/run.log" || ! grep -q "^FOURSTATE PASS" "$build/run.log"; then
  echo "FOURSTATE FAIL"
  exit 1
fi
echo "FOURSTATE PASS"
