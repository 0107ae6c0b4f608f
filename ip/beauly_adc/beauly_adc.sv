// ----------------------------------------------------------------------------
// beauly_adc.sv : converter black-box simulation model
// ----------------------------------------------------------------------------
module beauly_adc (
  input  logic        clk,
  input  logic        en,
  input  logic        range_a,
  input  logic        range_b,
  output logic [11:0] dout_a,
  output logic [11:0] dout_b,

  // Supplies and analog pins, not modelled
  inout  wire         dvdd,
  inout  wire         dvss,
  inout  wire         ina,
  inout  wire         inb,
  inout  wire         refp,
  inout  wire         refn,
  inout  wire         vcm,
  inout  wire         avdd0,
  inout  wire         avss0,
  inout  wire         avdd1,
  inout  wire         avss1
);

  import beauly_adc_pkg::*;

  logic range_a_held;
  logic range_b_held;

  function automatic logic [11:0] code(input logic [15:0] level, input logic low_gain);
    logic [15:0] scaled;
    scaled = low_gain ? (level >> 2) : level;
    return (scaled > 16'd4095) ? 12'd4095 : scaled[11:0];
  endfunction

  function automatic logic [15:0] level_of(input int unsigned n, input logic channel_b);
    if (channel_b) begin
      return (n < level_b.size()) ? level_b[n] : 16'd0;
    end
    return (n < level_a.size()) ? level_a[n] : 16'd0;
  endfunction

  // A range select sampled at one edge applies to the conversion at the next
  always @(posedge clk) begin
    range_a_held <= range_a;
    range_b_held <= range_b;
    if (en) begin
      dout_a <= code(level_of(conversions, 1'b0), range_a_held);
      dout_b <= code(level_of(conversions, 1'b1), range_b_held);
      conversions = conversions + 1;
    end else begin
      dout_a <= 'x;
      dout_b <= 'x;
    end
  end

endmodule
