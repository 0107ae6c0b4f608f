// ----------------------------------------------------------------------------
// coord.sv : sample angle and radius from the index
// ----------------------------------------------------------------------------
module coord (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stage_index,

  input  logic        sample_valid,
  input  logic [11:0] sample_w,
  input  logic        sample_sat,

  input  logic [19:0] cfg_r0,
  input  logic [23:0] cfg_pitch,

  output logic        point_valid,
  output logic        point_index,
  output logic [23:0] point_angle,
  output logic        point_angle_valid,
  output logic [19:0] point_radius,
  output logic [11:0] point_w,
  output logic        point_sat,

  output logic [15:0] revolutions,
  output logic        angle_valid
);

  localparam logic [47:0] PHASE_MAX      = '1;
  localparam logic [38:0] INCREMENT_MAX  = '1;
  localparam logic [24:0] PERIOD_MAX     = '1;
  localparam logic [24:0] RELOAD_SAMPLE  = 25'd64;
  localparam logic [24:0] PERIOD_SMALL   = 25'd512;
  localparam logic [5:0]  DIVIDER_STEPS  = 6'd39;
  localparam logic [15:0] REVOLUTION_MAX = '1;

  // ----------------------------------------------------------------------------
  // Index synchronizer and edge
  // ----------------------------------------------------------------------------
  logic       index_synced;
  logic       index_previous;
  logic [1:0] index_delay;
  logic       index;

  sync2 #(
    .WIDTH (1)
  ) u_index_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stage_index),
    .q     (index_synced)
  );

  // The edge meets its sample two cycles later, at the front end output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_previous <= 1'b0;
      index_delay    <= '0;
    end else begin
      index_previous <= index_synced;
      index_delay    <= {index_delay[0], index_synced && !index_previous};
    end
  end

  assign index = sample_valid && index_delay[1];

  // ----------------------------------------------------------------------------
  // Period counter and divider
  // ----------------------------------------------------------------------------
  logic        started;
  logic [24:0] period;
  logic        divider_busy;
  logic        divider_ready;
  logic [5:0]  divider_count;
  logic [24:0] divider_period;
  logic [24:0] divider_remainder;
  logic [38:0] divider_quotient;
  logic        divider_small;
  logic [25:0] remainder_shifted;
  logic [26:0] remainder_less;
  logic        remainder_fits;
  logic        reload;

  assign remainder_shifted = {divider_remainder, 1'b0};
  assign remainder_less    = {1'b0, remainder_shifted} - {2'b0, divider_period};
  assign remainder_fits    = !remainder_less[26];
  assign reload            = sample_valid && !index && period == RELOAD_SAMPLE && divider_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started           <= 1'b0;
      period            <= '0;
      divider_busy      <= 1'b0;
      divider_ready     <= 1'b0;
      divider_count     <= '0;
      divider_period    <= '0;
      divider_remainder <= '0;
      divider_quotient  <= '0;
      divider_small     <= 1'b0;
    end else if (index) begin
      started <= 1'b1;
      period  <= 25'd1;
      if (started) begin
        divider_busy      <= 1'b1;
        divider_ready     <= 1'b0;
        divider_count     <= '0;
        divider_period    <= period;
        divider_remainder <= 25'd512;
        divider_quotient  <= '0;
        divider_small     <= period <= PERIOD_SMALL;
      end
    end else if (sample_valid) begin
      if (period != PERIOD_MAX) begin
        period <= period + 25'd1;
      end
      if (reload) begin
        divider_ready <= 1'b0;
      end
      if (divider_busy) begin
        divider_remainder <= remainder_fits ? remainder_less[24:0] : remainder_shifted[24:0];
        divider_quotient  <= {divider_quotient[37:0], remainder_fits};
        divider_count     <= divider_count + 6'd1;
        if (divider_count == DIVIDER_STEPS - 6'd1) begin
          divider_busy  <= 1'b0;
          divider_ready <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Phase accumulator
  // ----------------------------------------------------------------------------
  logic [38:0] increment;
  logic [15:0] increment_carry;
  logic [38:0] increment_new;
  logic [47:0] phase;
  logic [24:0] phase_carry;
  logic [24:0] phase_low;
  logic [24:0] high_plain;
  logic [24:0] high_carry;
  logic [24:0] high_double;
  logic [48:0] phase_sum;
  logic [24:0] phase_sum_carry;
  logic [47:0] phase_reload;
  logic [24:0] reload_carry;
  logic        reload_above;
  logic [47:0] phase_next;
  logic [24:0] phase_carry_next;

  assign increment_new = divider_small ? INCREMENT_MAX : divider_quotient;

  // Carry-select phase. The upper half plus one and the upper increment plus
  // one are kept in registers, so that ABC cannot fold the two upper adders
  // back into one behind the carry of the lower half.
  assign phase_low       = {1'b0, phase[23:0]} + {1'b0, increment[23:0]};
  assign high_plain      = {1'b0, phase[47:24]} + {10'd0, increment[38:24]};
  assign high_carry      = phase_carry + {10'd0, increment[38:24]};
  assign high_double     = phase_carry + {9'd0, increment_carry};
  assign phase_sum       = {phase_low[24] ? high_carry : high_plain, phase_low[23:0]};
  assign phase_sum_carry = phase_low[24] ? high_double : high_carry;

  // Reload compare by halves
  assign phase_reload = {3'd0, increment_new, 6'd0};
  assign reload_above = phase_reload[47:24] > phase[47:24]
                     || (phase_reload[47:24] == phase[47:24] && phase_reload[23:0] > phase[23:0]);

  always_comb begin
    if (index) begin
      phase_next       = '0;
      phase_carry_next = 25'd1;
    end else if (reload) begin
      phase_next       = reload_above ? phase_reload : phase;
      phase_carry_next = reload_above ? reload_carry : phase_carry;
    end else if (phase_sum[48]) begin
      phase_next       = PHASE_MAX;
      phase_carry_next = 25'h1000000;
    end else begin
      phase_next       = phase_sum[47:0];
      phase_carry_next = phase_sum_carry;
    end
  end

  // The quotient is final 25 samples before the reload, so its copy plus one is ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_carry <= '0;
    end else begin
      reload_carry <= {1'b0, phase_reload[47:24]} + 25'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment       <= '0;
      increment_carry <= 16'd1;
      phase           <= '0;
      phase_carry     <= 25'd1;
      angle_valid     <= 1'b0;
    end else if (sample_valid) begin
      phase       <= phase_next;
      phase_carry <= phase_carry_next;
      if (reload) begin
        increment       <= increment_new;
        increment_carry <= {1'b0, increment_new[38:24]} + 16'd1;
        angle_valid     <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Revolution counter and radius base
  // ----------------------------------------------------------------------------
  logic [39:0] base;
  logic [15:0] base_carry;
  logic [24:0] base_low;
  logic [15:0] base_high;

  // The upper 16 bits only take the carry. Their increment is registered for
  // the same reason as the phase's, and two indexes are never one cycle apart.
  assign base_low  = {1'b0, base[23:0]} + {1'b0, cfg_pitch};
  assign base_high = base_low[24] ? base_carry : base[39:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      revolutions <= '0;
      base        <= '0;
      base_carry  <= 16'd1;
    end else begin
      base_carry <= base[39:24] + 16'd1;
      if (index && angle_valid && revolutions != REVOLUTION_MAX) begin
        revolutions <= revolutions + 16'd1;
        base        <= {base_high, base_low[23:0]};
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 1 sample fields
  // ----------------------------------------------------------------------------
  logic        valid_1;
  logic        index_1;
  logic        angle_valid_1;
  logic [11:0] w_1;
  logic        sat_1;
  logic [23:0] angle_1;

  assign angle_1 = phase[47:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1       <= 1'b0;
      index_1       <= 1'b0;
      angle_valid_1 <= 1'b0;
      w_1           <= '0;
      sat_1         <= 1'b0;
    end else begin
      valid_1       <= sample_valid;
      index_1       <= index;
      angle_valid_1 <= sample_valid && (angle_valid || reload);
      w_1           <= sample_w;
      sat_1         <= sample_sat;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 2 partial products
  // ----------------------------------------------------------------------------
  logic [23:0] product_low_low;
  logic [23:0] product_low_high;
  logic [23:0] product_high_low;
  logic [23:0] product_high_high;
  logic [40:0] base_2;
  logic        valid_2;
  logic        index_2;
  logic        angle_valid_2;
  logic [11:0] w_2;
  logic        sat_2;
  logic [23:0] angle_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low_low   <= '0;
      product_low_high  <= '0;
      product_high_low  <= '0;
      product_high_high <= '0;
      base_2            <= '0;
      valid_2           <= 1'b0;
      index_2           <= 1'b0;
      angle_valid_2     <= 1'b0;
      w_2               <= '0;
      sat_2             <= 1'b0;
      angle_2           <= '0;
    end else begin
      product_low_low   <= cfg_pitch[11:0] * angle_1[11:0];
      product_low_high  <= cfg_pitch[11:0] * angle_1[23:12];
      product_high_low  <= cfg_pitch[23:12] * angle_1[11:0];
      product_high_high <= cfg_pitch[23:12] * angle_1[23:12];
      base_2            <= {1'b0, base} + {9'd0, cfg_r0, 12'd0};
      valid_2           <= valid_1;
      index_2           <= index_1;
      angle_valid_2     <= angle_valid_1;
      w_2               <= w_1;
      sat_2             <= sat_1;
      angle_2           <= angle_1;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 3 product sum
  // ----------------------------------------------------------------------------
  logic [47:0] product;
  logic [23:0] product_3;
  logic [40:0] base_3;
  logic        valid_3;
  logic        index_3;
  logic        angle_valid_3;
  logic [11:0] w_3;
  logic        sat_3;
  logic [23:0] angle_3;

  assign product = {product_high_high, 24'd0}
                 + {12'd0, product_low_high, 12'd0}
                 + {12'd0, product_high_low, 12'd0}
                 + {24'd0, product_low_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_3     <= '0;
      base_3        <= '0;
      valid_3       <= 1'b0;
      index_3       <= 1'b0;
      angle_valid_3 <= 1'b0;
      w_3           <= '0;
      sat_3         <= 1'b0;
      angle_3       <= '0;
    end else begin
      product_3     <= product[47:24];
      base_3        <= base_2;
      valid_3       <= valid_2;
      index_3       <= index_2;
      angle_valid_3 <= angle_valid_2;
      w_3           <= w_2;
      sat_3         <= sat_2;
      angle_3       <= angle_2;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 4 radius
  // ----------------------------------------------------------------------------
  logic [41:0] radius_sum;

  assign radius_sum = {1'b0, base_3} + {18'd0, product_3};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid       <= 1'b0;
      point_index       <= 1'b0;
      point_angle       <= '0;
      point_angle_valid <= 1'b0;
      point_radius      <= '0;
      point_w           <= '0;
      point_sat         <= 1'b0;
    end else begin
      point_valid       <= valid_3;
      point_index       <= index_3;
      point_angle       <= angle_3;
      point_angle_valid <= angle_valid_3;
      point_radius      <= radius_sum[41:32] != 10'd0 ? 20'hFFFFF : radius_sum[31:12];
      point_w           <= w_3;
      point_sat         <= sat_3;
    end
  end

endmodule
