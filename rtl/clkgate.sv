// ----------------------------------------------------------------------------
// clkgate.sv : clock gate with test enable
// ----------------------------------------------------------------------------
module clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Kit latch-based gate, so the tree builder sees one gating cell
  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
