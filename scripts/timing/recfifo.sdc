# ----------------------------------------------------------------------------
# recfifo.sdc : record FIFO between clk_core and clk_out
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 8.695 [get_ports wclk]
create_clock -name clk_out  -period 20.0  [get_ports rclk]
set_clock_uncertainty 0.261 [get_clocks clk_core]
set_clock_uncertainty 0.6   [get_clocks clk_out]

set write_ports [get_ports {wrst_n wrst_ptr_n rec_valid rec_data*}]
set read_ports  [get_ports {rrst_ptr_n fifo_read fifo_address* fifo_release}]
set_input_delay  0 -clock clk_core $write_ports
set_input_delay  0 -clock clk_out  $read_ports
set_output_delay 0 -clock clk_core [get_ports {rec_ready rec_full}]
set_output_delay 0 -clock clk_out  [get_ports {fifo_data* fifo_head* fifo_count*}]

# Gray pointers cross under the chip's bound of 8 ns, with no hold check
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_out]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_out] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_out]
set_false_path -hold -from [get_clocks clk_out] -to [get_clocks clk_core]
