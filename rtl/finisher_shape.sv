// ----------------------------------------------------------------------------
// finisher_shape.sv : vectoring CORDIC and elongation quotient
// ----------------------------------------------------------------------------
module finisher_shape (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [16:0] u,
  input  logic signed [16:0] v,
  input  logic [14:0]        s,
  input  logic               zero,
  input  logic               taken,
  output logic               busy,
  output logic               done,
  output logic [7:0]         elongation,
  output logic [7:0]         orientation
);

  localparam int ITERATIONS = 10;

  logic signed [18:0] x;
  logic signed [18:0] y;
  logic [15:0]        z;
  logic [14:0]        gain_term;
  logic [16:0]        divisor;
  logic [18:0]        divisor_triple;
  logic [7:0]         quotient;
  logic               saturated;
  logic               flat;
  logic               rotating;
  logic               dividing;
  logic [3:0]         step;
  logic [15:0]        angle;

  logic signed [18:0] x_shifted;
  logic signed [18:0] y_shifted;
  logic [18:0]        trial;
  logic [19:0]        less_one;
  logic [19:0]        less_two;
  logic [19:0]        less_three;

  // --------------------------------------------------------------------------
  // Gain of ten steps
  // --------------------------------------------------------------------------
  // The divisor s (1 + 1/2 + 1/8 + 1/64 + 1/256 + 1/512 + 1/4096), a gain of
  // 1.64673, is summed one term per rotation step. s holds still meanwhile,
  // since the moment phase writes it again only late in its next record.
  always_comb begin
    case (step)
      4'd0:    gain_term = s >> 1;
      4'd1:    gain_term = s >> 3;
      4'd2:    gain_term = s >> 6;
      4'd3:    gain_term = s >> 8;
      4'd4:    gain_term = s >> 9;
      4'd5:    gain_term = s >> 12;
      default: gain_term = 15'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Angle table, 2^16 steps per turn
  // --------------------------------------------------------------------------
  always_comb begin
    case (step)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      default: angle = 16'd20;
    endcase
  end

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // --------------------------------------------------------------------------
  // Radix-4 quotient of 256 x / divisor
  // --------------------------------------------------------------------------
  assign trial      = {x[16:0], 2'b00};
  assign less_one   = {1'b0, trial} - {3'b0, divisor};
  assign less_two   = {1'b0, trial} - {2'b0, divisor, 1'b0};
  assign less_three = {1'b0, trial} - {1'b0, divisor_triple};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x              <= '0;
      y              <= '0;
      z              <= '0;
      divisor        <= '0;
      divisor_triple <= '0;
      quotient       <= '0;
      saturated      <= 1'b0;
      flat           <= 1'b0;
      rotating       <= 1'b0;
      dividing       <= 1'b0;
      done           <= 1'b0;
      step           <= 4'd0;
    end else if (start) begin
      x              <= u[16] ? -19'(u) : 19'(u);
      y              <= u[16] ? -19'(v) : 19'(v);
      z              <= u[16] ? 16'h8000 : 16'h0000;
      divisor        <= 17'(s);
      divisor_triple <= '0;
      quotient       <= '0;
      saturated      <= 1'b0;
      flat           <= zero;
      rotating       <= 1'b1;
      dividing       <= 1'b0;
      done           <= 1'b0;
      step           <= 4'd0;
    end else if (rotating) begin
      if (!y[18]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end
      divisor        <= divisor + 17'(gain_term);
      divisor_triple <= {2'b0, divisor} + {1'b0, divisor, 1'b0};
      rotating       <= (step != 4'(ITERATIONS - 1));
      dividing       <= (step == 4'(ITERATIONS - 1));
      step           <= (step == 4'(ITERATIONS - 1)) ? 4'd0 : step + 4'd1;
    end else if (dividing) begin
      if (step == 4'd0) begin
        saturated <= ({2'b0, x} >= {4'b0, divisor});
      end
      if (!less_three[19]) begin
        x        <= 19'(less_three[18:0]);
        quotient <= {quotient[5:0], 2'd3};
      end else if (!less_two[19]) begin
        x        <= 19'(less_two[18:0]);
        quotient <= {quotient[5:0], 2'd2};
      end else if (!less_one[19]) begin
        x        <= 19'(less_one[18:0]);
        quotient <= {quotient[5:0], 2'd1};
      end else begin
        x        <= 19'(trial);
        quotient <= {quotient[5:0], 2'd0};
      end
      dividing <= (step != 4'd3);
      done     <= (step == 4'd3);
      step     <= step + 4'd1;
    end else if (taken) begin
      done <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  assign busy        = rotating | dividing | done;
  assign elongation  = flat ? 8'd0 : (saturated ? 8'd255 : quotient);
  assign orientation = flat ? 8'd0 : 8'((z + 16'd128) >> 8);

endmodule
