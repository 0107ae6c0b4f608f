# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# clk_out and clk_ring are the clk_core pad behind the test clock muxes in this
# mode, so scan_clk alone clocks all three trees.
create_clock -name scan_clk -period 40.0 [get_ports clk_core]

set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Shift: the muxes select the clk_core pad, the reset synchronizers are
# bypassed, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Board drivers, loads and variation
# ----------------------------------------------------------------------------
set board_inputs  [get_ports {clk_core clk_out clk_ring rst_n out_ready ring_sdi ring_load
                              stage_index stage_gate scan_in* scan_en test_mode}]
set board_outputs [get_ports {out_data* out_valid ring_sdo status_active status_error scan_out*}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $board_inputs
set_load 10.0 $board_outputs

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The converter's Liberty gives the same figures at every corner, as its note
# states one, so it is derated as a typical-only view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */beauly_adc]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */beauly_adc]

# ----------------------------------------------------------------------------
# Scan chains, scan_clk
# ----------------------------------------------------------------------------
# Budgets count from the clk_core pad edge, so they take no reference pin.
set_input_delay  -clock scan_clk -max 10.0 [get_ports {scan_in*}]
set_input_delay  -clock scan_clk -min 2.0  [get_ports {scan_in*}]
set_output_delay -clock scan_clk -max 20.0 [get_ports {scan_out*}]
set_output_delay -clock scan_clk -min 0.0  [get_ports {scan_out*}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# rst_n drives every flop directly in test mode and stays high through the
# shift, and the functional inputs reach only flop inputs that the scan muxes
# hold closed. Each input gets a bound on its wire delay in place of a budget,
# with no hold side.
set idle_inputs [get_ports {rst_n out_ready ring_sdi ring_load stage_index stage_gate}]
set_max_delay 8.0 -ignore_clock_latency -from $idle_inputs
set_false_path -hold -from $idle_inputs

# The functional outputs still toggle with the chains but carry nothing the
# tester reads, so their paths out of the registers get the same bound.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {out_data* out_valid ring_sdo status_active status_error}]
