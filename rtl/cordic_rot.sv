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

  localparam int XY_WIDTH       = 27;
  localparam int Z_WIDTH        = 27;
  localparam int GUARD_BITS     = 5;
  localparam int GAIN_BITS      = 26;
  localparam int TWO_PI_BITS    = 16;
  localparam int RESIDUAL_BITS  = 26;
  localparam int SMALL_WIDTH    = 29 - CORDIC_ITERATIONS;
  localparam int TOP_SHIFT      = GUARD_BITS + CORDIC_ITERATIONS - 7;
  localparam int TOP_WIDTH      = XY_WIDTH - TOP_SHIFT;
  localparam int PRODUCT_SHIFT  = RESIDUAL_BITS - TOP_SHIFT;
  localparam int STAGES         = CORDIC_ITERATIONS + 3;

  localparam logic signed [17:0] TWO_PI = 18'sd102944;

  // The gain rounds to one value for 13 to 18 iterations and one more at 12
  localparam logic signed [26:0] GAIN   = CORDIC_ITERATIONS == 12 ? 27'sd40752056 : 27'sd40752055;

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
  // Quadrant stage
  // ----------------------------------------------------------------------------
  logic signed [XY_WIDTH-1:0] x [CORDIC_ITERATIONS+1];
  logic signed [XY_WIDTH-1:0] y [CORDIC_ITERATIONS+1];
  logic signed [Z_WIDTH-1:0]  z [CORDIC_ITERATIONS+1];
  logic [23:0]                angle_shifted;
  logic signed [XY_WIDTH-1:0] radius_scaled;

  assign angle_shifted = in_angle + 24'h200000;
  assign radius_scaled = {2'b00, in_radius, {GUARD_BITS{1'b0}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x[0] <= '0;
      y[0] <= '0;
      z[0] <= '0;
    end else begin
      case (angle_shifted[23:22])
        2'd0: begin
          x[0] <= radius_scaled;
          y[0] <= '0;
        end
        2'd1: begin
          x[0] <= '0;
          y[0] <= radius_scaled;
        end
        2'd2: begin
          x[0] <= -radius_scaled;
          y[0] <= '0;
        end
        default: begin
          x[0] <= '0;
          y[0] <= -radius_scaled;
        end
      endcase
      z[0] <= {1'b0, angle_shifted[21:0], 4'd0} - (Z_WIDTH'(1) <<< 25);
    end
  end

  // ----------------------------------------------------------------------------
  // Iterations
  // ----------------------------------------------------------------------------
  // After iteration i the residual is below atan(2^(1-i)) and fits 28 - i bits
  for (genvar i = 0; i < CORDIC_ITERATIONS; i++) begin : g_iteration
    localparam int IN_WIDTH  = i == 0 ? Z_WIDTH : 28 - i;
    localparam int OUT_WIDTH = 27 - i;
    localparam logic signed [Z_WIDTH-1:0] ANGLE_STEP = arctangent(i);

    logic signed [IN_WIDTH-1:0]  z_in;
    logic signed [OUT_WIDTH-1:0] z_down;
    logic signed [OUT_WIDTH-1:0] z_up;

    assign z_in   = z[i][IN_WIDTH-1:0];
    assign z_down = OUT_WIDTH'(z_in - ANGLE_STEP);
    assign z_up   = OUT_WIDTH'(z_in + ANGLE_STEP);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x[i+1] <= '0;
        y[i+1] <= '0;
        z[i+1] <= '0;
      end else if (!z_in[IN_WIDTH-1]) begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
        z[i+1] <= Z_WIDTH'(z_down);
      end else begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
        z[i+1] <= Z_WIDTH'(z_up);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Gain stage
  // ----------------------------------------------------------------------------
  logic signed [XY_WIDTH+26:0]      x_product;
  logic signed [XY_WIDTH+26:0]      y_product;
  logic signed [SMALL_WIDTH-1:0]    z_small;
  logic signed [SMALL_WIDTH+17:0]   z_product;
  logic signed [XY_WIDTH-1:0]       x_gain;
  logic signed [XY_WIDTH-1:0]       y_gain;
  logic signed [SMALL_WIDTH-1:0]    residual;

  // The residual is below atan(2^(1-N)), so its upper bits are sign copies
  assign z_small   = z[CORDIC_ITERATIONS][SMALL_WIDTH-1:0];
  assign x_product = x[CORDIC_ITERATIONS] * GAIN;
  assign y_product = y[CORDIC_ITERATIONS] * GAIN;
  assign z_product = z_small * TWO_PI;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_gain   <= '0;
      y_gain   <= '0;
      residual <= '0;
    end else begin
      x_gain   <= XY_WIDTH'(x_product >>> GAIN_BITS);
      y_gain   <= XY_WIDTH'(y_product >>> GAIN_BITS);
      residual <= SMALL_WIDTH'(z_product >>> TWO_PI_BITS);
    end
  end

  // ----------------------------------------------------------------------------
  // Residual stage
  // ----------------------------------------------------------------------------
  logic signed [TOP_WIDTH-1:0]             x_top;
  logic signed [TOP_WIDTH-1:0]             y_top;
  logic signed [TOP_WIDTH+SMALL_WIDTH-1:0] x_turn;
  logic signed [TOP_WIDTH+SMALL_WIDTH-1:0] y_turn;
  logic signed [XY_WIDTH:0]                x_fine;
  logic signed [XY_WIDTH:0]                y_fine;
  logic signed [XY_WIDTH:0]                x_round;
  logic signed [XY_WIDTH:0]                y_round;
  logic signed [XY_WIDTH-GUARD_BITS:0]     x_whole;
  logic signed [XY_WIDTH-GUARD_BITS:0]     y_whole;

  assign x_top   = TOP_WIDTH'(x_gain >>> TOP_SHIFT);
  assign y_top   = TOP_WIDTH'(y_gain >>> TOP_SHIFT);
  assign y_turn  = y_top * residual;
  assign x_turn  = x_top * residual;
  assign x_fine  = x_gain - (y_turn >>> PRODUCT_SHIFT);
  assign y_fine  = y_gain + (x_turn >>> PRODUCT_SHIFT);
  assign x_round = x_fine + (XY_WIDTH+1)'(1 << (GUARD_BITS - 1));
  assign y_round = y_fine + (XY_WIDTH+1)'(1 << (GUARD_BITS - 1));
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
