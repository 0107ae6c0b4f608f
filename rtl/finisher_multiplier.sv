// ----------------------------------------------------------------------------
// finisher_multiplier.sv : two-stage signed 25x25 multiplier
// ----------------------------------------------------------------------------
module finisher_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [24:0] a,
  input  logic signed [24:0] b,
  output logic signed [49:0] product
);

  logic signed [24:0] operand_a;
  logic signed [24:0] operand_b;
  logic signed [33:0] partial_low;
  logic signed [33:0] partial_middle;
  logic signed [33:0] partial_high;

  // Operand registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      operand_a <= a;
      operand_b <= b;
    end
  end

  // Stage 1, one partial product per slice of b
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low    <= '0;
      partial_middle <= '0;
      partial_high   <= '0;
    end else begin
      partial_low    <= operand_a * $signed({1'b0, operand_b[7:0]});
      partial_middle <= operand_a * $signed({1'b0, operand_b[15:8]});
      partial_high   <= operand_a * $signed(operand_b[24:16]);
    end
  end

  // Stage 2, sum of the slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= (50'(partial_high) <<< 16) + (50'(partial_middle) <<< 8) + 50'(partial_low);
    end
  end

endmodule
