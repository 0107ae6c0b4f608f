// ----------------------------------------------------------------------------
// clkgate.sv : clock gate with test enable
// ----------------------------------------------------------------------------
module clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Kit gating cell, so that the tree builder sees one clock gate and the
  // timer checks the enable against the cell's own clock pin. Synthesis keeps
  // it off its cell list, so it is instantiated here.
  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
