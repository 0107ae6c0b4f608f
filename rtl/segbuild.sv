// ----------------------------------------------------------------------------
// segbuild.sv : run detection and segment moments
// ----------------------------------------------------------------------------
module segbuild (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_index,
  input  logic [23:0]        in_angle,
  input  logic               in_angle_valid,
  input  logic signed [20:0] in_x,
  input  logic signed [20:0] in_y,
  input  logic [11:0]        in_w,
  input  logic               in_sat,

  input  logic [7:0]         cfg_min_run,
  input  logic [7:0]         cfg_min_gap,
  input  logic [9:0]         cfg_max_run,

  output logic               seg_valid,
  output logic [23:0]        seg_start,
  output logic [23:0]        seg_end,
  output logic signed [20:0] seg_x0,
  output logic signed [20:0] seg_y0,
  output logic [21:0]        seg_m0,
  output logic signed [33:0] seg_mx,
  output logic signed [33:0] seg_my,
  output logic [43:0]        seg_mxx,
  output logic [43:0]        seg_myy,
  output logic signed [44:0] seg_mxy,
  output logic [11:0]        seg_peak,
  output logic [9:0]         seg_count,
  output logic               seg_sat,
  output logic               seg_ovf,
  output logic               seg_join,
  output logic               rev_valid,
  output logic [23:0]        hz_angle,
  output logic               hz_valid
);

  // Kogge-Stone add, written out so that the carry tree does not depend on
  // how synthesis maps adders. ABC turns a plain adder of this width into a
  // ripple chain that misses the period.
  function automatic logic [44:0] prefix_add(input logic [44:0] a, input logic [44:0] b);
    logic [44:0] generate_bits;
    logic [44:0] propagate_bits;

    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 45; span = span * 2) begin
      generate_bits  = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & ((propagate_bits << span) | ((45'd1 << span) - 45'd1));
    end
    return a ^ b ^ (generate_bits << 1);
  endfunction

  // Accumulator plus both halves of a product, carry-saved into one add
  function automatic logic [44:0] accumulate(input logic [44:0] sum, input logic [44:0] high, input logic [44:0] low);
    logic [44:0] saved;
    logic [44:0] carries;

    saved   = sum ^ high ^ low;
    carries = (sum & high) | (sum & low) | (high & low);
    return prefix_add(saved, {carries[43:0], 1'b0});
  endfunction

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    PART = 2'd1,
    CUT  = 2'd2
  } run_state_t;

  // ----------------------------------------------------------------------------
  // Effective run limits
  // ----------------------------------------------------------------------------
  logic [7:0] min_run;
  logic [7:0] min_gap;
  logic [9:0] max_run;

  assign min_run = cfg_min_run == 8'd0 ? 8'd1 : cfg_min_run;
  assign min_gap = cfg_min_gap == 8'd0 ? 8'd1 : cfg_min_gap;
  assign max_run = cfg_max_run < 10'd6 ? 10'd6 : cfg_max_run;

  // ----------------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------------
  logic               valid_0;
  logic [23:0]        angle_0;
  logic               angle_valid_0;
  logic signed [20:0] x_0;
  logic signed [20:0] y_0;
  logic [11:0]        w_0;
  logic               sat_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0       <= 1'b0;
      angle_0       <= '0;
      angle_valid_0 <= 1'b0;
      x_0           <= '0;
      y_0           <= '0;
      w_0           <= '0;
      sat_0         <= 1'b0;
    end else begin
      valid_0       <= in_valid;
      angle_0       <= in_angle;
      angle_valid_0 <= in_angle_valid;
      x_0           <= in_x;
      y_0           <= in_y;
      w_0           <= in_w;
      sat_0         <= in_sat;
    end
  end

  // ----------------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------------
  run_state_t         state;
  logic [7:0]         gap;
  logic [9:0]         span;
  logic [9:0]         count;
  logic [23:0]        part_start;
  logic [23:0]        part_end;
  logic signed [20:0] part_x0;
  logic signed [20:0] part_y0;
  logic               part_join;
  logic               rev_pending;

  run_state_t         state_next;
  logic [7:0]         gap_next;
  logic [9:0]         span_next;
  logic [9:0]         count_next;
  logic [23:0]        start_next;
  logic [23:0]        end_next;
  logic signed [20:0] x0_next;
  logic signed [20:0] y0_next;
  logic               join_next;
  logic               rev_pending_next;

  logic               hot;
  logic               index_ahead;
  logic               open;
  logic               open_join;
  logic               emit;
  logic               rev;
  logic               kept;
  logic [8:0]         gap_step;
  logic [23:0]        horizon;
  logic [23:0]        hz_1;

  assign hot         = valid_0 && angle_valid_0 && w_0 != 12'd0;
  assign index_ahead = valid_0 && angle_valid_0 && in_valid && in_index;
  assign gap_step    = {1'b0, gap} + 9'd1;

  always_comb begin
    state_next       = state;
    gap_next         = gap;
    span_next        = span;
    count_next       = count;
    start_next       = part_start;
    end_next         = part_end;
    x0_next          = part_x0;
    y0_next          = part_y0;
    join_next        = part_join;
    rev_pending_next = rev_pending;
    open             = 1'b0;
    open_join        = 1'b0;
    emit             = 1'b0;
    rev              = 1'b0;
    kept             = 1'b0;

    if (valid_0) begin

      // rev token held back by a segment
      if (rev_pending) begin
        rev              = 1'b1;
        rev_pending_next = 1'b0;
      end

      // run step
      case (state)
        IDLE: begin
          open = hot;
        end
        CUT: begin
          open      = hot;
          open_join = 1'b1;
          if (!hot) begin
            gap_next = gap_step[7:0];
            if (gap_step >= {1'b0, min_gap}) begin
              state_next = IDLE;
            end
          end
        end
        default: begin
          span_next = span + 10'd1;
          if (hot) begin
            count_next = span + 10'd1;
            end_next   = angle_0;
            gap_next   = '0;
          end else begin
            gap_next   = gap_step[7:0];
          end
          kept = part_join || count_next >= {2'd0, min_run};
          if (!hot && gap_step >= {1'b0, min_gap}) begin
            emit       = kept;
            state_next = IDLE;
          end else if (span_next >= max_run) begin
            emit       = kept;
            if (kept) begin
              state_next = CUT;
            end else begin
              state_next = IDLE;
            end
          end
        end
      endcase

      // new part
      if (open) begin
        state_next = PART;
        gap_next   = '0;
        span_next  = 10'd1;
        count_next = 10'd1;
        start_next = angle_0;
        end_next   = angle_0;
        x0_next    = x_0;
        y0_next    = y_0;
        join_next  = open_join;
      end

      // index cut, decided on the last sample before the index
      if (index_ahead && state_next == PART) begin
        if (join_next || count_next >= {2'd0, min_run}) begin
          emit       = 1'b1;
          state_next = CUT;
        end else begin
          start_next = '0;
        end
      end
      if (index_ahead) begin
        if (emit) begin
          rev_pending_next = 1'b1;
        end else begin
          rev              = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (index_ahead && !emit) begin
      horizon = '0;
    end else if (valid_0 && state_next == PART) begin
      horizon = start_next;
    end else if (valid_0) begin
      horizon = angle_0;
    end else begin
      horizon = hz_1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      gap         <= '0;
      span        <= '0;
      count       <= '0;
      part_start  <= '0;
      part_end    <= '0;
      part_x0     <= '0;
      part_y0     <= '0;
      part_join   <= 1'b0;
      rev_pending <= 1'b0;
    end else begin
      state       <= state_next;
      gap         <= gap_next;
      span        <= span_next;
      count       <= count_next;
      part_start  <= start_next;
      part_end    <= end_next;
      part_x0     <= x0_next;
      part_y0     <= y0_next;
      part_join   <= join_next;
      rev_pending <= rev_pending_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Offsets from the first sample
  // ----------------------------------------------------------------------------
  logic signed [21:0] x_offset;
  logic signed [21:0] y_offset;
  logic               x_clamped;
  logic               y_clamped;
  logic signed [11:0] dx_value;
  logic signed [11:0] dy_value;

  // Taken from the stored first sample, in parallel with the run state, and zeroed for a new part
  assign x_offset  = x_0 - part_x0;
  assign y_offset  = y_0 - part_y0;
  assign x_clamped = x_offset > 22'sd2047 || x_offset < -22'sd2048;
  assign y_clamped = y_offset > 22'sd2047 || y_offset < -22'sd2048;

  always_comb begin
    if (x_offset > 22'sd2047) begin
      dx_value = 12'sd2047;
    end else if (x_offset < -22'sd2048) begin
      dx_value = -12'sd2048;
    end else begin
      dx_value = x_offset[11:0];
    end

    if (y_offset > 22'sd2047) begin
      dy_value = 12'sd2047;
    end else if (y_offset < -22'sd2048) begin
      dy_value = -12'sd2048;
    end else begin
      dy_value = y_offset[11:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 1
  // ----------------------------------------------------------------------------
  logic signed [11:0] dx_1;
  logic signed [11:0] dy_1;
  logic [11:0]        w_1;
  logic               sat_1;
  logic               ovf_1;
  logic               load_1;
  logic               emit_1;
  logic               rev_1;
  logic               hz_valid_1;
  logic [23:0]        start_1;
  logic [23:0]        end_1;
  logic signed [20:0] x0_1;
  logic signed [20:0] y0_1;
  logic [9:0]         count_1;
  logic               join_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dx_1       <= '0;
      dy_1       <= '0;
      w_1        <= '0;
      sat_1      <= 1'b0;
      ovf_1      <= 1'b0;
      load_1     <= 1'b0;
      emit_1     <= 1'b0;
      rev_1      <= 1'b0;
      hz_1       <= '0;
      hz_valid_1 <= 1'b0;
      start_1    <= '0;
      end_1      <= '0;
      x0_1       <= '0;
      y0_1       <= '0;
      count_1    <= '0;
      join_1     <= 1'b0;
    end else begin
      dx_1       <= hot && !open ? dx_value : 12'sd0;
      dy_1       <= hot && !open ? dy_value : 12'sd0;
      w_1        <= hot ? w_0 : 12'd0;
      sat_1      <= hot && sat_0;
      ovf_1      <= hot && !open && (x_clamped || y_clamped);
      load_1     <= open;
      emit_1     <= emit;
      rev_1      <= rev;
      hz_1       <= horizon;
      hz_valid_1 <= valid_0 ? angle_valid_0 : hz_valid_1;
      start_1    <= start_next;
      end_1      <= end_next;
      x0_1       <= x0_next;
      y0_1       <= y0_next;
      count_1    <= count_next;
      join_1     <= join_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 2 first moments
  // ----------------------------------------------------------------------------
  logic signed [24:0] wdx_2;
  logic signed [24:0] wdy_2;
  logic signed [11:0] dx_2;
  logic signed [11:0] dy_2;
  logic [11:0]        w_2;
  logic               sat_2;
  logic               ovf_2;
  logic               load_2;
  logic               emit_2;
  logic               rev_2;
  logic [23:0]        hz_2;
  logic               hz_valid_2;
  logic [23:0]        start_2;
  logic [23:0]        end_2;
  logic signed [20:0] x0_2;
  logic signed [20:0] y0_2;
  logic [9:0]         count_2;
  logic               join_2;
  logic signed [12:0] w_signed_1;

  assign w_signed_1 = {1'b0, w_1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wdx_2      <= '0;
      wdy_2      <= '0;
      dx_2       <= '0;
      dy_2       <= '0;
      w_2        <= '0;
      sat_2      <= 1'b0;
      ovf_2      <= 1'b0;
      load_2     <= 1'b0;
      emit_2     <= 1'b0;
      rev_2      <= 1'b0;
      hz_2       <= '0;
      hz_valid_2 <= 1'b0;
      start_2    <= '0;
      end_2      <= '0;
      x0_2       <= '0;
      y0_2       <= '0;
      count_2    <= '0;
      join_2     <= 1'b0;
    end else begin
      wdx_2      <= w_signed_1 * dx_1;
      wdy_2      <= w_signed_1 * dy_1;
      dx_2       <= dx_1;
      dy_2       <= dy_1;
      w_2        <= w_1;
      sat_2      <= sat_1;
      ovf_2      <= ovf_1;
      load_2     <= load_1;
      emit_2     <= emit_1;
      rev_2      <= rev_1;
      hz_2       <= hz_1;
      hz_valid_2 <= hz_valid_1;
      start_2    <= start_1;
      end_2      <= end_1;
      x0_2       <= x0_1;
      y0_2       <= y0_1;
      count_2    <= count_1;
      join_2     <= join_1;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 3 second moments in halves
  // ----------------------------------------------------------------------------
  logic signed [24:0] wdx_3;
  logic signed [24:0] wdy_3;
  logic signed [24:0] wxx_low_3;
  logic signed [24:0] wxx_high_3;
  logic signed [24:0] wyy_low_3;
  logic signed [24:0] wyy_high_3;
  logic signed [24:0] wxy_low_3;
  logic signed [24:0] wxy_high_3;
  logic [11:0]        w_3;
  logic               sat_3;
  logic               ovf_3;
  logic               load_3;
  logic               emit_3;
  logic               rev_3;
  logic [23:0]        hz_3;
  logic               hz_valid_3;
  logic [23:0]        start_3;
  logic [23:0]        end_3;
  logic signed [20:0] x0_3;
  logic signed [20:0] y0_3;
  logic [9:0]         count_3;
  logic               join_3;
  logic signed [12:0] wdx_low_2;
  logic signed [12:0] wdx_high_2;
  logic signed [12:0] wdy_low_2;
  logic signed [12:0] wdy_high_2;

  // Low halves are unsigned, so each gets a zero sign bit
  assign wdx_low_2  = {1'b0, wdx_2[11:0]};
  assign wdx_high_2 = wdx_2[24:12];
  assign wdy_low_2  = {1'b0, wdy_2[11:0]};
  assign wdy_high_2 = wdy_2[24:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wdx_3      <= '0;
      wdy_3      <= '0;
      wxx_low_3  <= '0;
      wxx_high_3 <= '0;
      wyy_low_3  <= '0;
      wyy_high_3 <= '0;
      wxy_low_3  <= '0;
      wxy_high_3 <= '0;
      w_3        <= '0;
      sat_3      <= 1'b0;
      ovf_3      <= 1'b0;
      load_3     <= 1'b0;
      emit_3     <= 1'b0;
      rev_3      <= 1'b0;
      hz_3       <= '0;
      hz_valid_3 <= 1'b0;
      start_3    <= '0;
      end_3      <= '0;
      x0_3       <= '0;
      y0_3       <= '0;
      count_3    <= '0;
      join_3     <= 1'b0;
    end else begin
      wdx_3      <= wdx_2;
      wdy_3      <= wdy_2;
      wxx_low_3  <= wdx_low_2 * dx_2;
      wxx_high_3 <= wdx_high_2 * dx_2;
      wyy_low_3  <= wdy_low_2 * dy_2;
      wyy_high_3 <= wdy_high_2 * dy_2;
      wxy_low_3  <= wdx_low_2 * dy_2;
      wxy_high_3 <= wdx_high_2 * dy_2;
      w_3        <= w_2;
      sat_3      <= sat_2;
      ovf_3      <= ovf_2;
      load_3     <= load_2;
      emit_3     <= emit_2;
      rev_3      <= rev_2;
      hz_3       <= hz_2;
      hz_valid_3 <= hz_valid_2;
      start_3    <= start_2;
      end_3      <= end_2;
      x0_3       <= x0_2;
      y0_3       <= y0_2;
      count_3    <= count_2;
      join_3     <= join_2;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 4 accumulators and token
  // ----------------------------------------------------------------------------
  logic [44:0] mx_base;
  logic [44:0] my_base;
  logic [44:0] mxx_base;
  logic [44:0] myy_base;
  logic [44:0] mxy_base;

  // A new part starts from zero
  assign mx_base  = load_3 ? '0 : 45'(seg_mx);
  assign my_base  = load_3 ? '0 : 45'(seg_my);
  assign mxx_base = load_3 ? '0 : 45'(seg_mxx);
  assign myy_base = load_3 ? '0 : 45'(seg_myy);
  assign mxy_base = load_3 ? '0 : seg_mxy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_m0   <= '0;
      seg_mx   <= '0;
      seg_my   <= '0;
      seg_mxx  <= '0;
      seg_myy  <= '0;
      seg_mxy  <= '0;
      seg_peak <= '0;
      seg_sat  <= 1'b0;
      seg_ovf  <= 1'b0;
    end else begin
      seg_mx  <= 34'(prefix_add(mx_base, 45'(wdx_3)));
      seg_my  <= 34'(prefix_add(my_base, 45'(wdy_3)));
      seg_mxx <= 44'(accumulate(mxx_base, 45'(wxx_high_3) <<< 12, 45'(wxx_low_3)));
      seg_myy <= 44'(accumulate(myy_base, 45'(wyy_high_3) <<< 12, 45'(wyy_low_3)));
      seg_mxy <= accumulate(mxy_base, 45'(wxy_high_3) <<< 12, 45'(wxy_low_3));
      if (load_3) begin
        seg_m0   <= {10'd0, w_3};
        seg_peak <= w_3;
        seg_sat  <= sat_3;
        seg_ovf  <= ovf_3;
      end else begin
        seg_m0   <= seg_m0 + {10'd0, w_3};
        seg_peak <= w_3 > seg_peak ? w_3 : seg_peak;
        seg_sat  <= seg_sat || sat_3;
        seg_ovf  <= seg_ovf || ovf_3;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
      seg_start <= '0;
      seg_end   <= '0;
      seg_x0    <= '0;
      seg_y0    <= '0;
      seg_count <= '0;
      seg_join  <= 1'b0;
      rev_valid <= 1'b0;
      hz_angle  <= '0;
      hz_valid  <= 1'b0;
    end else begin
      seg_valid <= emit_3;
      seg_start <= start_3;
      seg_end   <= end_3;
      seg_x0    <= x0_3;
      seg_y0    <= y0_3;
      seg_count <= count_3;
      seg_join  <= join_3;
      rev_valid <= rev_3;
      hz_angle  <= hz_3;
      hz_valid  <= hz_valid_3;
    end
  end

endmodule
