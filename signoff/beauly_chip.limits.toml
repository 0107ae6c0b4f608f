# Beauly-DME: limits of the chip, from the requirements

kind = "block"
kit = "ihp-sg13g2"
cells = 160000                       # ceiling: twice the planned 80,000 cells (corrected after synthesis)

[limits]
ir_drop_pct = 2.0                    # static drop per rail

[timing]
max_delay_ns = 8.0                   # bound on every crossing and asynchronous input

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695                    # 115 MHz
uncertainty_ns = [0.05, 0.261]       # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "clk_out"
modes = ["func"]
period_ns = 20.0                     # 50 MHz board clock
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0                     # 25 MHz configuration ring
uncertainty_ns = [0.05, 1.2]

# Scan shift, on the clk_core pad
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0                     # 25 MHz
uncertainty_ns = [0.05, 1.2]

# Board output port, counted from the clk_out pad
[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [0.0, 8.0]               # valid within 12 ns of the 20 ns cycle
load_ff = 10000
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [2.0, 12.0]               # arrives up to 12 ns after the edge, holds 2 ns
driver = "sg13g2_buf_4"
against = "pin"

# Serial register ring, counted from the clk_ring pad
[[timing.port]]
name = "ring_sdi"
modes = ["func"]
input_ns = [2.0, 20.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "ring_load"
modes = ["func"]
input_ns = [2.0, 20.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "ring_sdo"
modes = ["func"]
output_ns = [-3.0, 24.0]             # valid within 16 ns and held 3 ns: the next chip's ring_sdi
                                     # needs 20 ns and 2 ns, and the board keeps 4 ns and 1 ns
load_ff = 10000
against = "pin"

# Tester, scan shift, counted from the clk_core pad
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [2.0, 10.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10000
against = "pin"

# Every other port: board driver and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[power]
macro_mw.beauly_adc = 9.6            # converter digital supply, 8 mA at 1.2 V

[routing]
top_layer = "TopMetal1"              # signals on Metal1 to TopMetal1
top_supply_layer = "TopMetal2"       # grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                       # filled chip

# Throughput of the sustained workload
[[goal]]
figure = "bench_msamples_per_s"
min = 115.0

# Outline at 53% starting utilization, taken at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 9520000.0
