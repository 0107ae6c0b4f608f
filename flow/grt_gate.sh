#!/bin/bash
# ----------------------------------------------------------------------------
# grt_gate.sh : global route without overflow before detailed routing
# ----------------------------------------------------------------------------
set -uo pipefail

log=$1
reports=$2

if [ ! -s "$log" ]; then
  echo "grt_gate: no global-route log $log"
  exit 1
fi

# Last congestion table of the stage
overflow=$(sed -n 's|^Total .* / *\([0-9][0-9]*\)$|\1|p' "$log" | tail -1)
if [ -z "$overflow" ]; then
  echo "grt_gate: no congestion table in $log"
  exit 1
fi
if [ "$overflow" -ne 0 ]; then
  echo "grt_gate: the global route left $overflow overflow"
  exit 1
fi

# The incremental routes after repair print no table. Their overflow shows as
# GRT-0115 in the log and in the congestion reports that the stage names.
if grep -q 'GRT-0115' "$log"; then
  echo "grt_gate: a global route in $log finished with congestion (GRT-0115)"
  exit 1
fi
# A name ending in -N is the snapshot of round N of a route's rip-up, which
# later rounds may clear, so only the reports of finished routes count.
for report in "$reports"/congestion_post_*.rpt; do
  if [[ "$report" =~ -[0-9]+\.rpt$ ]]; then
    continue
  fi
  if [ -e "$report" ] && grep -q 'overflow:' "$report"; then
    echo "grt_gate: overflow in $report"
    exit 1
  fi
done

echo "grt_gate: no overflow in $log"
