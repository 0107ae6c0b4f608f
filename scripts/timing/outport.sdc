# ----------------------------------------------------------------------------
# outport.sdc : output port on clk_out, with the board's ready
# ----------------------------------------------------------------------------
create_clock -name clk_out -period 20.0 [get_ports clk]
set_clock_uncertainty 0.6 [get_clocks clk_out]

# Board ready arrives 12 ns after the clk_out pad edge and takes about 1.1 ns
# through the input pad.
set_input_delay 13.1 -clock clk_out [get_ports out_ready]

# The FIFO's SRAM output arrives after its slow-corner read access.
set_input_delay 7.0 -clock clk_out [get_ports fifo_data*]

set neighbours [get_ports {out_reset_request fifo_head* fifo_count*}]
set_input_delay  0 -clock clk_out $neighbours
set_output_delay 0 -clock clk_out [all_outputs]
