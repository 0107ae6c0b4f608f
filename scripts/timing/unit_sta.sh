#!/bin/sh
# ----------------------------------------------------------------------------
# unit_sta.sh : pre-layout timing check of one unit
# ----------------------------------------------------------------------------
set -e
cd "$(dirname "$0")/../.."

unit=${1:-}
case $unit in
  frontend)   files="rtl/frontend.sv rtl/sync2.sv";  parameters="" ;;
  coord)      files="rtl/coord.sv rtl/sync2.sv";     parameters="" ;;
  cordic_rot) files="rtl/cordic_rot.sv";             parameters="-G CORDIC_ITERATIONS=${CORDIC_ITERATIONS:-16} -G SIDEBAND_WIDTH=40" ;;
  segbuild)   files="rtl/segbuild.sv";               parameters="" ;;
  linker)     files="rtl/linker.sv rtl/linker_banks.sv rtl/linker_queue.sv rtl/linker_slice_square.sv rtl/linker_slice_first.sv rtl/linker_slice_cross.sv rtl/linker_slice_zero.sv rtl/linker_digit_mac.sv rtl/linker_split_sum.sv rtl/sram_sp_512x64.sv rtl/sram_sp_512x16.sv"
              parameters=""
              macros="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist" ;;
  finisher)   files="rtl/finisher_reciprocal.sv rtl/finisher_multiplier.sv rtl/finisher_shape.sv rtl/finisher.sv"
              parameters="" ;;
  recfifo)    files="rtl/recfifo.sv rtl/sync2.sv rtl/sram_tp_512x32.sv"
              parameters=""
              macros="RM_IHPSG13_2P_512x32_c2_bm_bist" ;;
  outport)    files="rtl/outport.sv";                parameters="" ;;
  *)          echo "usage: $0 frontend|coord|cordic_rot|segbuild|linker|finisher|recfifo|outport" >&2; exit 2 ;;
esac

# SRAM macros are read as their slow Liberty views
TIMING_MACROS=""
for macro in ${macros:-}; do
  TIMING_MACROS="$TIMING_MACROS $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

TIMING_UNIT=$unit
TIMING_FILES=$files
TIMING_PARAMETERS=$parameters
TIMING_BUILD=${TIMING_BUILD:-build/timing}/$unit
LIBERTY=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export TIMING_UNIT TIMING_FILES TIMING_PARAMETERS TIMING_BUILD LIBERTY TIMING_MACROS
mkdir -p "$TIMING_BUILD"

# Synthesis, skipped with TIMING_REUSE=1 to time the last netlist again
if [ "${TIMING_REUSE:-0}" != 1 ] || [ ! -f "$TIMING_BUILD/$unit.v" ]; then
  yosys -q -l "$TIMING_BUILD/yosys.log" -c scripts/timing/unit_synth.tcl > /dev/null
fi

# Cells without buffers and ties
cells=$(awk '$2 == "cells" || $3 == "cells" { total = $1 }
             $3 ~ /^sg13g2_(buf|tie)/ { skipped += $1 }
             END { print total - skipped }' "$TIMING_BUILD/stat.txt")
flops=$(awk '$3 ~ /^sg13g2_(dfrbp|sdfrbp)/ { flops += $1 } END { print flops + 0 }' "$TIMING_BUILD/stat.txt")

# Timing
sta -no_splash -exit scripts/timing/unit_sta.tcl > "$TIMING_BUILD/sta.log" 2>&1
sed -n '/^SUMMARY/,$p' "$TIMING_BUILD/sta.log"
echo "cells $cells (buffers and ties excluded), flops $flops"
grep -q "^TIMING PASS" "$TIMING_BUILD/sta.log"
