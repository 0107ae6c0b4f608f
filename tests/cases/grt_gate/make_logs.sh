#!/bin/bash
# ----------------------------------------------------------------------------
# make_logs.sh : stage logs and reports for the global-route gate
# ----------------------------------------------------------------------------
set -euo pipefail

out=$1
mkdir -p "$out"/good "$out"/overflow "$out"/no_table "$out"/warning "$out"/report

table() {
  echo "[INFO GRT-0096] Final congestion report:"
  echo "Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow"
  echo "Metal2         1071662        582162           54.32%             0 /  0 /  $2"
  echo "Total          5491127       2105597           38.35%             0 /  0 /  $1"
}

# Clean stage: one table, incremental routes without warnings
{ table 0 0; echo "Took 36 seconds: global_route -end_incremental"; } > "$out"/good/5_1_grt.log
printf 'violation type: Horizontal congestion\n\tcomment: capacity:0 usage:1 overflow:1\n' \
  > "$out"/good/congestion_post_guides-10.rpt

# Overflow in the last table, after a clean first one
{ table 0 0; table 12 12; } > "$out"/overflow/5_1_grt.log

# A log cut off before any table
echo "[INFO GRT-0101] Running extra iterations to remove overflow." > "$out"/no_table/5_1_grt.log

# A clean table, then an incremental route with congestion
{ table 0 0; echo "[WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer."; } \
  > "$out"/warning/5_1_grt.log

# A clean log, with overflow in the report of the route after timing repair
cp "$out"/good/5_1_grt.log "$out"/report/5_1_grt.log
printf 'violation type: Horizontal congestion\n\tcomment: capacity:2 usage:3 overflow:1\n' \
  > "$out"/report/congestion_post_repair_timing.rpt
