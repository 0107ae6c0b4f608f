// ----------------------------------------------------------------------------
// clkgate.sv : clock gate with test enable
// ----------------------------------------------------------------------------
module clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_latched;

  // Enable latch, open while the clock is low, so the gated clock cannot glitch.
  // Written as a latch and a gate rather than the kit's gating cell, whose Verilog
  // model drives its output from the timing checks' delayed clock and stays low
  // in a simulator that ignores specify blocks.
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
