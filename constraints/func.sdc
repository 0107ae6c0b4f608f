# ----------------------------------------------------------------------------
# func.sdc : functional mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_out  -period 20.0  [get_ports clk_out]
create_clock -name clk_ring -period 40.0  [get_ports clk_ring]

set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6   [get_clocks clk_out]
set_clock_uncertainty -setup 1.2   [get_clocks clk_ring]
set_clock_uncertainty -hold  0.05  [all_clocks]

# The flow sources this file again after the tree is built, which would leave
# the new clocks ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Functional mode: the clock muxes pass clk_out and clk_ring, and every scan
# flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# ----------------------------------------------------------------------------
# Converter
# ----------------------------------------------------------------------------
# u_adc is a sink of the clk_core tree, and its Liberty carries the 5.65 ns
# setup and clock-to-output arcs, so its pins need no port constraint. The
# Liberty gives the same figures at every corner, as the converter's note
# states one, so the macro is derated as a typical-only view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */beauly_adc]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */beauly_adc]

# ----------------------------------------------------------------------------
# Board output port, clk_out
# ----------------------------------------------------------------------------
# Budgets count from the clk_out pad edge, so they take no reference pin.
set board_port_outputs [get_ports {out_data* out_valid}]

set_output_delay -clock clk_out -max 8.0  $board_port_outputs
set_output_delay -clock clk_out -min 0.0  $board_port_outputs
set_input_delay  -clock clk_out -max 12.0 [get_ports out_ready]
set_input_delay  -clock clk_out -min 2.0  [get_ports out_ready]

# ----------------------------------------------------------------------------
# Configuration ring, clk_ring
# ----------------------------------------------------------------------------
set ring_inputs [get_ports {ring_sdi ring_load}]

set_input_delay  -clock clk_ring -max 20.0 $ring_inputs
set_input_delay  -clock clk_ring -min 2.0  $ring_inputs

# ring_sdo must be valid within 16 ns and held 3 ns after the clk_ring edge.
# Against the next chip's ring_sdi budget of 20 ns and 2 ns, that leaves the
# board 4 ns of setup and 1 ns of hold for the trace and the clock skew between
# chips on one ring.
set_output_delay -clock clk_ring -max 24.0 [get_ports ring_sdo]
set_output_delay -clock clk_ring -min -3.0 [get_ports ring_sdo]

# ----------------------------------------------------------------------------
# Asynchronous ports
# ----------------------------------------------------------------------------
# stage_index and stage_gate enter through two-register synchronizers, rst_n
# reaches only the reset synchronizers, and the scan inputs reach only scan
# muxes that this mode holds closed. Each input gets a bound on its wire delay
# in place of a budget, with no hold side.
set async_inputs [get_ports {rst_n stage_index stage_gate scan_in*}]
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Status levels and the scan outputs are read by no clock in this mode, so
# their paths out of the registers get the same bound.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {status_active status_error scan_out*}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The three clocks are asynchronous. Every crossing ends in a synchronizer or
# carries data held stable by a synchronized handshake, so each clock pair gets
# a bound of 8 ns on the path delay in place of a period, and no hold check.
# Clock groups are not used, because they would remove the bound.

# Ring to core: soft-reset levels, configuration request and held data,
# snapshot request.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Core to ring: configuration acknowledge, snapshot acknowledge and held
# counters, status levels.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Ring to output: the out_reset level.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_out]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_out]

# Core to output: Gray write pointer of the record FIFO. The bound also keeps
# the skew between pointer bits under one clk_out period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_out]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_out]

# Output to core: Gray read pointer of the record FIFO, bounded for the same
# reason.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_out] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_out] -to [get_clocks clk_core]
