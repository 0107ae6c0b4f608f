// ----------------------------------------------------------------------------
// finisher_reciprocal.sv : radix-4 reciprocal of the zeroth moment
// ----------------------------------------------------------------------------
module finisher_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        taken,
  input  logic [25:0] m0,
  input  logic [43:0] mxx,
  input  logic [43:0] myy,
  output logic        busy,
  output logic        done,
  output logic [23:0] recip,
  output logic [4:0]  exponent,
  output logic [5:0]  width,
  output logic [4:0]  half
);

  logic [25:0] m0_used;
  logic [4:0]  m0_exponent;
  logic [43:0] larger;
  logic [5:0]  larger_width;
  logic [25:0] divisor;
  logic [27:0] divisor_triple;
  logic [25:0] normalized;
  logic [27:0] tripled;
  logic [25:0] remainder;
  logic [27:0] trial;
  logic [28:0] less_one;
  logic [28:0] less_two;
  logic [28:0] less_three;
  logic [3:0]  step;
  logic        running;
  logic signed [7:0] spread;

  // --------------------------------------------------------------------------
  // Normalization
  // --------------------------------------------------------------------------
  // The larger second moment has the bit length of the two ORed together
  assign m0_used = (m0 == 26'd0) ? 26'd1 : m0;
  assign larger  = mxx | myy;

  always_comb begin
    m0_exponent = 5'd0;
    for (int i = 0; i < 26; i++) begin
      if (m0_used[i]) begin
        m0_exponent = 5'(i);
      end
    end
  end

  always_comb begin
    larger_width = 6'd0;
    for (int i = 0; i < 44; i++) begin
      if (larger[i]) begin
        larger_width = 6'(i + 1);
      end
    end
  end

  // Three times m0 is formed beside the priority encoder and shifted with it
  assign normalized = m0_used << (5'd25 - m0_exponent);
  assign tripled    = 28'({2'b0, m0_used} + {1'b0, m0_used, 1'b0}) << (5'd25 - m0_exponent);

  // --------------------------------------------------------------------------
  // Radix-4 steps on the dividend 2^49 - 1
  // --------------------------------------------------------------------------
  assign trial      = {remainder, 2'b11};
  assign less_one   = {1'b0, trial} - {3'b0, divisor};
  assign less_two   = {1'b0, trial} - {2'b0, divisor, 1'b0};
  assign less_three = {1'b0, trial} - {1'b0, divisor_triple};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      done           <= 1'b0;
      step           <= 4'd0;
      divisor        <= '0;
      divisor_triple <= '0;
      remainder      <= '0;
      recip          <= '0;
      exponent       <= '0;
      width          <= '0;
    end else if (start) begin
      running        <= 1'b1;
      done           <= 1'b0;
      step           <= 4'd0;
      divisor        <= normalized;
      divisor_triple <= tripled;
      remainder      <= 26'h1FF_FFFF;
      recip          <= '0;
      exponent       <= m0_exponent;
      width          <= larger_width;
    end else if (running) begin
      running <= (step != 4'd11);
      done    <= (step == 4'd11);
      step    <= step + 4'd1;
      if (!less_three[28]) begin
        remainder <= less_three[25:0];
        recip     <= {recip[21:0], 2'd3};
      end else if (!less_two[28]) begin
        remainder <= less_two[25:0];
        recip     <= {recip[21:0], 2'd2};
      end else if (!less_one[28]) begin
        remainder <= less_one[25:0];
        recip     <= {recip[21:0], 2'd1};
      end else begin
        remainder <= trial[25:0];
        recip     <= {recip[21:0], 2'd0};
      end
    end else if (taken) begin
      done <= 1'b0;
    end
  end

  // Scale of the object's spread
  assign spread = 8'(width) - 8'(exponent) + 8'sd1;
  assign half   = spread[7] ? 5'd0 : spread[5:1];
  assign busy   = running | done;

endmodule
