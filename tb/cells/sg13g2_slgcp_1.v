// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v : gating cell model for simulation
// ----------------------------------------------------------------------------
// Replaces the kit's model, which drives GCLK from the timing checks' delayed
// clock and enable and so stays low in a simulator that ignores the specify
// block. Simulation only; the netlist takes the kit cell.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  // Enable latch, open while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
