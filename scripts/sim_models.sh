# ----------------------------------------------------------------------------
# sim_models.sh : converter, SRAM and kit cell models for Icarus
# ----------------------------------------------------------------------------
# Sourced once PDK_ROOT is checked. The converter files are taken below root
# when the caller has set it, else below the working folder.

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

# Icarus takes no library file, so the kit's cell file is read from a copy
# without the gating cell, whose own model stands in for it. The kit's model
# drives its output from the timing checks' delayed clock.
cell_copy=${root:+$root/}build/sim_models/sg13g2_stdcell.v
mkdir -p "$(dirname "$cell_copy")" &&
  sed '/^module sg13g2_slgcp_1 /,/^endmodule/d' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cell_copy"

models=(
  "${root:+$root/}tb/beauly_adc_pkg.sv"
  "${root:+$root/}ip/beauly_adc/beauly_adc.sv"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$cell_copy"
  "${root:+$root/}tb/cells/sg13g2_slgcp_1.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
)
