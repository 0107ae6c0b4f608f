#!/bin/sh
# ----------------------------------------------------------------------------
# seal_fill.sh : seal ring and fill of the chip GDS
# ----------------------------------------------------------------------------
set -e
if [ $# -ne 2 ]; then
  echo "usage: $0 INPUT.gds OUTPUT.gds" >&2
  exit 2
fi
flow=$(cd "$(dirname "$0")" && pwd)

# The kit's PCell library is found through these two
export PDK=ihp-sg13g2
export KLAYOUT_PATH="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout"

# A failed run must leave no output behind for make to take as done
partial="${2%.gds}.partial.gds"
rm -f "$2" "$partial"
klayout -n sg13g2 -zz -r "$flow/seal_fill.py" \
  -rd gds_in="$1" -rd gds_out="$partial" -rd lef="$flow/../ip/beauly_adc/beauly_adc.lef" \
  -rd threads="${SEAL_FILL_THREADS:-2}"
mv "$partial" "$2"
