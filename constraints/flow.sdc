# ----------------------------------------------------------------------------
# flow.sdc : functional constraints with the test pins free
# ----------------------------------------------------------------------------

# The flow reads a copy of this file from its results folder, so func.sdc is
# found beside SDC_FILE while that is set, and beside this file after it.
if {[info exists ::env(SDC_FILE)]} {
  set constraints_dir [file dirname $::env(SDC_FILE)]
} else {
  set constraints_dir [file dirname [info script]]
}
source [file join $constraints_dir func.sdc]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Left free, so placement and repair also see the shift paths and give them
# hold repair. clk_core then reaches the output and ring registers through the
# test clock muxes as well, and the crossing bounds of func.sdc cover the
# mixed clock pairs there. Sign-off holds both pins in each mode.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Both pins are static in use, and reach only scan enables, clock gates, the
# clock and reset muxes.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Scan chains, clk_core
# ----------------------------------------------------------------------------
# Shift runs on the clk_core pad and tree, so the chains are timed against
# clk_core here. Only the hold side of the inputs matters at this period,
# since shift setup has 30 ns of room and is signed off in shift mode.
set_input_delay 2.0 -clock clk_core [get_ports {scan_in*}]

# ----------------------------------------------------------------------------
# Board ports behind the test clock muxes
# ----------------------------------------------------------------------------
# Paths between the board ports and registers clocked by clk_core through the
# muxes exist only in shift, where the board ports carry nothing. Without this
# they would be held to the crossing bound less the port budget.
set_false_path -from [get_clocks clk_core] -to [get_ports {out_data* out_valid ring_sdo}]
set_false_path -from [get_ports {out_ready ring_sdi ring_load}] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Reset bypass in test capture
# ----------------------------------------------------------------------------
# rst_n reaches flop data inputs only through the test-mode reset bypass with
# scan_en low, a capture mode that neither sign-off mode times. The bound on
# its recovery paths to every reset pin stays.
set_false_path -from [get_ports rst_n] -to [all_registers -data_pins]
