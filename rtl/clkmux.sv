// ----------------------------------------------------------------------------
// clkmux.sv : test clock multiplexer
// ----------------------------------------------------------------------------
module clkmux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  // Kit mux instance keeps the select point fixed for case analysis
  sg13g2_mux2_2 u_mux (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk)
  );

endmodule
