#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : scan shift simulation of a layout database
# ----------------------------------------------------------------------------
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 DATABASE.odb WORK_DIR" >&2
  exit 2
fi
database=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

mkdir -p "$work" || exit 2
work=$(cd "$work" && pwd)
report=$work/report.txt
rm -f "$report" "$work"/{chains.log,netlist.v,lengths.txt,build.log,shift.vvp,shift.log}

fail() {
  echo "FAIL $1" | tee -a "$report"
  echo "SCAN FAIL" | tee -a "$report"
  exit 1
}

# ============================================================================
# Tools and files
# ============================================================================
for tool in openroad iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "tools $tool not found"
done
[ -f "$database" ] || fail "database $database not found"
[ -n "${PDK_ROOT:-}" ] || fail "models PDK_ROOT is not set"

source "$root/scripts/sim_models.sh" || fail "models $root/scripts/sim_models.sh not found"
for file in "${models[@]}" "$here/chains.tcl" "$here/scan_shift_tb.sv"; do
  [ -f "$file" ] || fail "models $file not found"
done

# ============================================================================
# Trace and netlist
# ============================================================================
start=$SECONDS
SCAN_DATABASE=$database SCAN_WORK=$work \
  timeout 600 openroad -exit -no_init -no_splash -threads 2 "$here/chains.tcl" > "$work/chains.log" 2>&1
traced=$?
grep -E '^(PASS|FAIL|NOTE) ' "$work/chains.log" | tee -a "$report"
[ "$traced" -eq 124 ] && fail "trace stopped after 600 s"
[ "$traced" -le 1 ] || fail "trace ended with status $traced (log in $work/chains.log)"
[ "$(grep -c -E '^(PASS|FAIL) trace_[0-3] ' "$work/chains.log")" -eq 4 ] \
  || fail "trace ended with status $traced before every chain was traced (log in $work/chains.log)"
[ -s "$work/netlist.v" ] && [ -s "$work/lengths.txt" ] \
  || fail "trace wrote no netlist (log in $work/chains.log)"
read -r -a lengths < <(sed -n 1p "$work/lengths.txt")
share=$(sed -n 2p "$work/lengths.txt")
[ "${#lengths[@]}" -eq 4 ] && [ -n "$share" ] || fail "trace wrote no chain lengths"
trace_seconds=$((SECONDS - start))

# ============================================================================
# Build
# ============================================================================
# FUNCTIONAL selects the kit SRAM models without timing checks. Icarus prints
# a harmless "sorry" for every edge-sensitive ifnone path of the kit cells.
start=$SECONDS
parameters=(-Pscan_shift_tb.SHARE="$share")
for chain in 0 1 2 3; do
  parameters+=(-Pscan_shift_tb.LENGTH_$chain="${lengths[$chain]}")
done
timeout 600 iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/shift.vvp" "${parameters[@]}" \
  "${models[@]}" "$work/netlist.v" "$here/scan_shift_tb.sv" > "$work/build.log" 2>&1
built=$?
if [ "$built" -ne 0 ]; then
  grep -v "sorry: ifnone" "$work/build.log" | grep -m 8 -i "error\|sorry\|unknown"
  fail "build ended with status $built (log in $work/build.log)"
fi
build_seconds=$((SECONDS - start))

# ============================================================================
# Shift
# ============================================================================
start=$SECONDS
timeout 1800 vvp -n "$work/shift.vvp" > "$work/shift.log" 2>&1
shifted=$?
grep -E '^(PASS|FAIL|NOTE) ' "$work/shift.log" | tee -a "$report"
[ "$shifted" -eq 124 ] && fail "shift stopped after 1800 s"
[ "$shifted" -eq 0 ] && grep -q '^DONE shift ' "$work/shift.log" \
  || fail "shift ended with status $shifted before its report (log in $work/shift.log)"
[ "$(grep -c -E '^(PASS|FAIL|NOTE) shift_[0-3] ' "$work/shift.log")" -eq 4 ] \
  || fail "shift reported fewer than four chains (log in $work/shift.log)"
shift_seconds=$((SECONDS - start))

echo "NOTE time trace ${trace_seconds} s, build ${build_seconds} s, shift ${shift_seconds} s, $(grep '^DONE shift' "$work/shift.log" | cut -d' ' -f3) cycles" \
  | tee -a "$report"
if grep -q '^FAIL ' "$report"; then
  echo "SCAN FAIL ($(grep -c '^FAIL ' "$report") failures)" | tee -a "$report"
  exit 1
fi
echo "SCAN PASS" | tee -a "$report"
