// ----------------------------------------------------------------------------
// cordic_rot.sv : pipelined rotation of the radius by the angle
// ----------------------------------------------------------------------------
module cordic_rot #(
  parameter int CORDIC_ITERATIONS = 16,
  parameter int SIDEBAND_WIDTH    = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [19:0]               in_radius,
  input  logic [23:0]               in_angle,
  input  logic [SIDEBAND_WIDTH-1:0] in_sideband,

  output logic signed [20:0]        out_x,
  output logic signed [20:0]        out_y,
  output logic [SIDEBAND_WIDTH-1:0] out_sideband
);

  localparam int XY_WIDTH      = 27;
  localparam int Z_WIDTH       = 27;
  localparam int GUARD_BITS    = 6;
  localparam int GAIN_BITS     = 26;
  localparam int GAIN_FRACTION = 2;
  localparam int GAIN_WIDTH    = 29;
  localparam int GAIN_SHIFT    = GAIN_BITS - GUARD_BITS - GAIN_FRACTION;
  localparam int TWO_PI_BITS   = 16;
  localparam int RESIDUAL_BITS = 26;
  localparam int SMALL_WIDTH   = 29 - CORDIC_ITERATIONS;
  localparam int TOP_SHIFT     = GUARD_BITS + CORDIC_ITERATIONS - 7;
  localparam int TOP_WIDTH     = XY_WIDTH - TOP_SHIFT;
  localparam int PRODUCT_SHIFT = RESIDUAL_BITS - TOP_SHIFT;
  localparam int STAGES        = CORDIC_ITERATIONS + 3;

  localparam logic signed [17:0] TWO_PI = 18'sd102944;

  // The gain rounds to one value for 13 to 18 iterations and one more at 12
  localparam longint GAIN = CORDIC_ITERATIONS == 12 ? 64'd40752056 : 64'd40752055;

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------
  // atan(2^-i) in 2^-28 of a revolution
  function automatic logic signed [Z_WIDTH-1:0] arctangent(input int i);
    case (i)
      0:       return 27'sd33554432;
      1:       return 27'sd19808338;
      2:       return 27'sd10466182;
      3:       return 27'sd5312797;
      4:       return 27'sd2666708;
      5:       return 27'sd1334654;
      6:       return 27'sd667490;
      7:       return 27'sd333765;
      8:       return 27'sd166885;
      9:       return 27'sd83443;
      10:      return 27'sd41722;
      11:      return 27'sd20861;
      12:      return 27'sd10430;
      13:      return 27'sd5215;
      14:      return 27'sd2608;
      15:      return 27'sd1304;
      16:      return 27'sd652;
      default: return 27'sd326;
    endcase
  endfunction

  // Canonical signed digit of the gain at a bit position
  function automatic int gain_digit(input int position);
    longint value;
    int     digit;

    value = GAIN;
    digit = 0;
    for (int i = 0; i <= position; i++) begin
      if (value % 2 != 0) begin
        digit = 2 - int'(value % 4);
        value = value - digit;
      end else begin
        digit = 0;
      end
      value = value / 2;
    end
    return digit;
  endfunction

  // Nonzero digits below a position, or only the negative ones
  function automatic int gain_count(input int position, input bit negative_only);
    int count;

    count = 0;
    for (int i = 0; i < position; i++) begin
      if (negative_only ? gain_digit(i) < 0 : gain_digit(i) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  localparam int GAIN_TERMS     = gain_count(GAIN_BITS + 1, 1'b0);
  localparam int GAIN_NEGATIVES = gain_count(GAIN_BITS + 1, 1'b1);

  // Kogge-Stone add, written out so that the carry tree does not depend on
  // how synthesis maps adders. ABC turns a plain adder of this width into a
  // ripple chain that misses the period.
  function automatic logic [GAIN_WIDTH-1:0] prefix_add(input logic [GAIN_WIDTH-1:0] a, input logic [GAIN_WIDTH-1:0] b, input logic carry_in);
    logic [GAIN_WIDTH-1:0] generate_bits;
    logic [GAIN_WIDTH-1:0] propagate_bits;

    generate_bits  = (a & b) | {{(GAIN_WIDTH-1){1'b0}}, (a[0] ^ b[0]) & carry_in};
    propagate_bits = a ^ b;
    for (int span = 1; span < GAIN_WIDTH; span = span * 2) begin
      generate_bits  = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & ((propagate_bits << span) | ((GAIN_WIDTH'(1) << span) - GAIN_WIDTH'(1)));
    end
    return a ^ b ^ {generate_bits[GAIN_WIDTH-2:0], carry_in};
  endfunction

  // ----------------------------------------------------------------------------
  // Sideband delay
  // ----------------------------------------------------------------------------
  logic [SIDEBAND_WIDTH-1:0] sideband [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        sideband[s] <= '0;
      end
    end else begin
      sideband[0] <= in_sideband;
      for (int s = 1; s < STAGES; s++) begin
        sideband[s] <= sideband[s-1];
      end
    end
  end

  assign out_sideband = sideband[STAGES-1];

  // ----------------------------------------------------------------------------
  // Stage 1 gain terms and quadrant
  // ----------------------------------------------------------------------------
  logic [GAIN_WIDTH-1:0]      gain_term  [GAIN_TERMS];
  logic [GAIN_WIDTH-1:0]      gain_saved [GAIN_TERMS];
  logic [GAIN_WIDTH-1:0]      gain_carry [GAIN_TERMS];
  logic [GAIN_WIDTH-1:0]      saved_1;
  logic [GAIN_WIDTH-1:0]      carry_1;
  logic [1:0]                 quadrant;
  logic                       positive;
  logic signed [Z_WIDTH-1:0]  z_start;
  logic                       x_negative_1;
  logic                       y_negative_1;
  logic signed [Z_WIDTH-1:0]  z [1:CORDIC_ITERATIONS];
  logic                       forward [1:CORDIC_ITERATIONS-1];

  // Each signed digit of the gain adds the radius shifted to GAIN_FRACTION bits below the guard bits
  for (genvar position = 0; position <= GAIN_BITS; position++) begin : g_gain_term
    localparam int DIGIT = gain_digit(position);
    localparam int SHIFT = position - GAIN_SHIFT;
    localparam int SLOT  = gain_count(position, 1'b0);

    if (DIGIT != 0) begin : g_digit
      logic [GAIN_WIDTH-1:0] shifted;

      if (SHIFT >= 0) begin : g_left
        assign shifted = GAIN_WIDTH'(in_radius) << SHIFT;
      end else begin : g_right
        assign shifted = GAIN_WIDTH'(in_radius >> (-SHIFT));
      end

      // A negative digit adds the inverse, and its one enters with the first carry
      assign gain_term[SLOT] = DIGIT > 0 ? shifted : ~shifted;
    end
  end

  // Carry-save chain, added up in stage 2
  assign gain_saved[0] = gain_term[0];
  assign gain_carry[0] = GAIN_WIDTH'(GAIN_NEGATIVES);

  for (genvar t = 1; t < GAIN_TERMS; t++) begin : g_gain_save
    logic [GAIN_WIDTH-1:0] majority;

    assign majority      = (gain_saved[t-1] & gain_carry[t-1]) | (gain_saved[t-1] & gain_term[t]) | (gain_carry[t-1] & gain_term[t]);
    assign gain_saved[t] = gain_saved[t-1] ^ gain_carry[t-1] ^ gain_term[t];
    assign gain_carry[t] = {majority[GAIN_WIDTH-2:0], 1'b0};
  end

  // The residual angle is the low 22 bits of the angle as a signed value, so
  // that adding an eighth of a revolution only moves the quadrant
  assign quadrant = in_angle[23:22] + {1'b0, in_angle[21]};
  assign positive = !in_angle[21];
  assign z_start  = {in_angle[21], in_angle[21:0], 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_1      <= '0;
      carry_1      <= '0;
      x_negative_1 <= 1'b0;
      y_negative_1 <= 1'b0;
      z[1]         <= '0;
    end else begin
      saved_1      <= gain_saved[GAIN_TERMS-1];
      carry_1      <= gain_carry[GAIN_TERMS-1];
      x_negative_1 <= quadrant == 2'd2 || (quadrant == 2'd1 && positive) || (quadrant == 2'd3 && !positive);
      y_negative_1 <= quadrant == 2'd3 || (quadrant == 2'd0 && !positive) || (quadrant == 2'd2 && positive);
      z[1]         <= positive ? z_start - arctangent(0) : z_start + arctangent(0);
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 2 start vector after iteration 0
  // ----------------------------------------------------------------------------
  logic signed [XY_WIDTH-1:0] x [1:CORDIC_ITERATIONS];
  logic signed [XY_WIDTH-1:0] y [1:CORDIC_ITERATIONS];
  logic [GAIN_WIDTH-1:0]      gain_sum;
  logic [XY_WIDTH-1:0]        scaled;

  assign gain_sum = prefix_add(saved_1, carry_1, 1'b0);
  assign scaled   = XY_WIDTH'(gain_sum >> GAIN_FRACTION);

  // Iteration 0 turns the start vector by 45 degrees, so both components carry the scaled radius.
  // A negative one is the inverse, one guard LSB below the true value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x[1] <= '0;
      y[1] <= '0;
    end else begin
      x[1] <= x_negative_1 ? ~scaled : scaled;
      y[1] <= y_negative_1 ? ~scaled : scaled;
    end
  end

  // ----------------------------------------------------------------------------
  // Angle iterations, one stage ahead of x and y
  // ----------------------------------------------------------------------------
  // After iteration i the residual is below atan(2^(1-i)) and fits 28 - i bits
  for (genvar i = 1; i < CORDIC_ITERATIONS; i++) begin : g_angle
    localparam int IN_WIDTH  = 28 - i;
    localparam int OUT_WIDTH = 27 - i;
    localparam logic signed [Z_WIDTH-1:0] ANGLE_STEP = arctangent(i);

    logic signed [IN_WIDTH-1:0]  z_in;
    logic signed [IN_WIDTH-1:0]  z_step;
    logic signed [OUT_WIDTH-1:0] z_out;

    // The sign picks the constant, so one adder serves both directions
    assign z_in   = z[i][IN_WIDTH-1:0];
    assign z_step = z_in[IN_WIDTH-1] ? IN_WIDTH'(ANGLE_STEP) : IN_WIDTH'(-ANGLE_STEP);
    assign z_out  = OUT_WIDTH'(z_in + z_step);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        z[i+1]     <= '0;
        forward[i] <= 1'b0;
      end else begin
        z[i+1]     <= Z_WIDTH'(z_out);
        forward[i] <= !z_in[IN_WIDTH-1];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Vector iterations
  // ----------------------------------------------------------------------------
  // A subtraction adds the inverse and a carry, so each output has one adder
  for (genvar i = 1; i < CORDIC_ITERATIONS; i++) begin : g_iteration
    logic signed [XY_WIDTH-1:0] x_shift;
    logic signed [XY_WIDTH-1:0] y_shift;
    logic [XY_WIDTH-1:0]        x_step;
    logic [XY_WIDTH-1:0]        y_step;

    assign x_shift = x[i] >>> i;
    assign y_shift = y[i] >>> i;
    assign x_step  = x_shift ^ {XY_WIDTH{!forward[i]}};
    assign y_step  = y_shift ^ {XY_WIDTH{forward[i]}};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x[i+1] <= '0;
        y[i+1] <= '0;
      end else begin
        x[i+1] <= x[i] + y_step + XY_WIDTH'(forward[i]);
        y[i+1] <= y[i] + x_step + XY_WIDTH'(!forward[i]);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Residual in radians
  // ----------------------------------------------------------------------------
  logic signed [SMALL_WIDTH-1:0]  z_small;
  logic signed [SMALL_WIDTH+17:0] z_product;
  logic signed [SMALL_WIDTH-1:0]  residual;

  // The residual is below atan(2^(1-N)), so its upper bits are sign copies
  assign z_small   = z[CORDIC_ITERATIONS][SMALL_WIDTH-1:0];
  assign z_product = z_small * TWO_PI;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
    end else begin
      residual <= SMALL_WIDTH'(z_product >>> TWO_PI_BITS);
    end
  end

  // ----------------------------------------------------------------------------
  // Residual turn products
  // ----------------------------------------------------------------------------
  logic signed [TOP_WIDTH-1:0]             x_top;
  logic signed [TOP_WIDTH-1:0]             y_top;
  logic signed [TOP_WIDTH+SMALL_WIDTH-1:0] x_turn;
  logic signed [TOP_WIDTH+SMALL_WIDTH-1:0] y_turn;
  logic signed [XY_WIDTH:0]                x_half;
  logic signed [XY_WIDTH:0]                y_half;

  assign x_top = TOP_WIDTH'(x[CORDIC_ITERATIONS] >>> TOP_SHIFT);
  assign y_top = TOP_WIDTH'(y[CORDIC_ITERATIONS] >>> TOP_SHIFT);

  // Half an output LSB is added here, so the last stage only subtracts and truncates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_turn <= '0;
      y_turn <= '0;
      x_half <= '0;
      y_half <= '0;
    end else begin
      x_turn <= x_top * residual;
      y_turn <= y_top * residual;
      x_half <= (XY_WIDTH+1)'(x[CORDIC_ITERATIONS]) + (XY_WIDTH+1)'(1 << (GUARD_BITS - 1));
      y_half <= (XY_WIDTH+1)'(y[CORDIC_ITERATIONS]) + (XY_WIDTH+1)'(1 << (GUARD_BITS - 1));
    end
  end

  // ----------------------------------------------------------------------------
  // Output stage
  // ----------------------------------------------------------------------------
  logic signed [XY_WIDTH:0]            x_round;
  logic signed [XY_WIDTH:0]            y_round;
  logic signed [XY_WIDTH-GUARD_BITS:0] x_whole;
  logic signed [XY_WIDTH-GUARD_BITS:0] y_whole;

  assign x_round = (XY_WIDTH+1)'(prefix_add(GAIN_WIDTH'(x_half), ~GAIN_WIDTH'(y_turn >>> PRODUCT_SHIFT), 1'b1));
  assign y_round = (XY_WIDTH+1)'(prefix_add(GAIN_WIDTH'(y_half), GAIN_WIDTH'(x_turn >>> PRODUCT_SHIFT), 1'b0));
  assign x_whole = x_round[XY_WIDTH:GUARD_BITS];
  assign y_whole = y_round[XY_WIDTH:GUARD_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_x <= '0;
      out_y <= '0;
    end else begin
      out_x <= saturate(x_whole);
      out_y <= saturate(y_whole);
    end
  end

  function automatic logic signed [20:0] saturate(input logic signed [XY_WIDTH-GUARD_BITS:0] value);
    if (value > 23'sd1048575) begin
      return 21'sd1048575;
    end else if (value < -23'sd1048576) begin
      return -21'sd1048576;
    end
    return value[20:0];
  endfunction

endmodule
