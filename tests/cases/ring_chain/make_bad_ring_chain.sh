#!/bin/bash
# ----------------------------------------------------------------------------
# make_bad_ring_chain.sh : ring budget constraint copies for ring_chain
# ----------------------------------------------------------------------------
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 FUNC.sdc FOLDER" >&2
  exit 2
fi
source_sdc=$1
out=$2
mkdir -p "$out"

# Each copy must differ from its source, so that a reworded line cannot leave
# a good copy behind
derive() {
  local name=$1 script=$2
  sed -E "$script" "$source_sdc" > "$out/$name.sdc"
  if cmp -s "$source_sdc" "$out/$name.sdc"; then
    echo "make_bad_ring_chain: $name.sdc is unchanged, the ring lines were not found" >&2
    exit 1
  fi
}

# ring_sdo valid at 20 ns and not held, which closes no chain
derive old_budget 's/^(set_output_delay +-clock clk_ring +-max) +[-0-9.]+ +(\[get_ports ring_sdo\])/\1 20.0 \2/;
                   s/^(set_output_delay +-clock clk_ring +-min) +[-0-9.]+ +(\[get_ports ring_sdo\])/\1 0.0  \2/'

# No hold side on ring_sdo
derive missing '/^set_output_delay +-clock clk_ring +-min .*ring_sdo/d'

# A delay with its unit typed in
derive unparsable 's/^(set_input_delay +-clock clk_ring +-max +[0-9.]+)( +\$ring_inputs)/\1ns\2/'

# A line cut short
derive unbalanced 's/^(set_output_delay +-clock clk_ring +-max .*)\]$/\1/'
