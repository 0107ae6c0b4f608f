// ----------------------------------------------------------------------------
// finisher.sv : closed object to 128-bit record
// ----------------------------------------------------------------------------
module finisher (
  input  logic         clk,
  input  logic         rst_n,

  // Closed objects from the linker
  input  logic         cls_valid,
  output logic         cls_ready,
  input  logic [8:0]   cls_id,
  input  logic [319:0] cls_obj,

  // Records to the FIFO
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready,
  input  logic         rec_full,

  // Counters
  output logic [31:0]  count_records,
  output logic [15:0]  count_drop_fifo
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // The object is taken whole into registers as soon as they are free, so
  // cls_ready comes from a flop and cls_obj reaches registers only.
  logic               held;
  logic               capture;
  logic               move;
  logic [25:0]        held_m0;
  logic signed [37:0] held_mx;
  logic signed [37:0] held_my;
  logic [9:0]         held_count;
  logic [7:0]         held_revs;
  logic [43:0]        held_mxx;
  logic signed [19:0] held_anchor_x;
  logic [43:0]        held_myy;
  logic signed [19:0] held_anchor_y;
  logic signed [44:0] held_mxy;
  logic [11:0]        held_peak;
  logic               held_ovf;
  logic [8:0]         held_id;

  assign capture = cls_valid & cls_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held      <= 1'b0;
      cls_ready <= 1'b0;
    end else begin
      held      <= capture | (held & ~move);
      cls_ready <= ~capture & ~(held & ~move);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_m0       <= '0;
      held_mx       <= '0;
      held_my       <= '0;
      held_count    <= '0;
      held_revs     <= '0;
      held_mxx      <= '0;
      held_anchor_x <= '0;
      held_myy      <= '0;
      held_anchor_y <= '0;
      held_mxy      <= '0;
      held_peak     <= '0;
      held_ovf      <= 1'b0;
      held_id       <= '0;
    end else if (capture) begin
      held_m0       <= cls_obj[25:0];
      held_mx       <= cls_obj[63:26];
      held_my       <= cls_obj[101:64];
      held_count    <= cls_obj[111:102];
      held_revs     <= cls_obj[119:112];
      held_mxx      <= cls_obj[171:128];
      held_anchor_x <= cls_obj[191:172];
      held_myy      <= cls_obj[235:192];
      held_anchor_y <= cls_obj[255:236];
      held_mxy      <= cls_obj[300:256];
      held_peak     <= cls_obj[312:301];
      held_ovf      <= cls_obj[314];
      held_id       <= cls_id;
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocal phase
  // --------------------------------------------------------------------------
  logic        recip_busy;
  logic        recip_done;
  logic [23:0] recip;
  logic [4:0]  recip_exponent;
  logic [5:0]  recip_width;
  logic [4:0]  recip_half;

  finisher_reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (held & ~recip_busy),
    .taken    (move),
    .m0       (held_m0),
    .mxx      (held_mxx),
    .myy      (held_myy),
    .busy     (recip_busy),
    .done     (recip_done),
    .recip    (recip),
    .exponent (recip_exponent),
    .width    (recip_width),
    .half     (recip_half)
  );

  // --------------------------------------------------------------------------
  // Moment phase registers
  // --------------------------------------------------------------------------
  logic               moment_busy;
  logic [3:0]         moment_step;
  logic               handoff;
  logic               shape_busy;

  logic signed [37:0] mx;
  logic signed [37:0] my;
  logic [43:0]        mxx;
  logic [43:0]        myy;
  logic signed [44:0] mxy;
  logic signed [19:0] anchor_x;
  logic signed [19:0] anchor_y;
  logic [23:0]        area;
  logic [9:0]         sample_count;
  logic [7:0]         revolutions;
  logic [11:0]        peak;
  logic               overflow;
  logic [8:0]         object_id;
  logic [23:0]        reciprocal;
  logic [4:0]         exponent;
  logic [5:0]         width;
  logic [4:0]         half;

  assign handoff = moment_busy & (moment_step == 4'd15) & ~shape_busy;
  assign move    = held & recip_done & (~moment_busy | handoff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_busy <= 1'b0;
      moment_step <= 4'd0;
    end else if (move) begin
      moment_busy <= 1'b1;
      moment_step <= 4'd0;
    end else if (handoff) begin
      moment_busy <= 1'b0;
    end else if (moment_busy & (moment_step != 4'd15)) begin
      moment_step <= moment_step + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mx           <= '0;
      my           <= '0;
      mxx          <= '0;
      myy          <= '0;
      mxy          <= '0;
      anchor_x     <= '0;
      anchor_y     <= '0;
      area         <= '0;
      sample_count <= '0;
      revolutions  <= '0;
      peak         <= '0;
      overflow     <= 1'b0;
      object_id    <= '0;
      reciprocal   <= '0;
      exponent     <= '0;
      width        <= '0;
      half         <= '0;
    end else if (move) begin
      mx           <= held_mx;
      my           <= held_my;
      mxx          <= held_mxx;
      myy          <= held_myy;
      mxy          <= held_mxy;
      anchor_x     <= held_anchor_x;
      anchor_y     <= held_anchor_y;
      area         <= (held_m0[25:24] != 2'd0) ? 24'hFF_FFFF : held_m0[23:0];
      sample_count <= held_count;
      revolutions  <= held_revs;
      peak         <= held_peak;
      overflow     <= held_ovf;
      object_id    <= held_id;
      reciprocal   <= recip;
      exponent     <= recip_exponent;
      width        <= recip_width;
      half         <= recip_half;
    end else if (moment_busy & (moment_step == 4'd4)) begin
      anchor_x     <= anchor_y;
    end
  end

  // --------------------------------------------------------------------------
  // Operand scaling
  // --------------------------------------------------------------------------
  // One shifter serves the five multiplier operands, the three second moments
  // about the anchor and the three shape inputs
  function automatic logic signed [73:0] shift_wide(input logic signed [49:0] value,
                                                    input logic signed [7:0]  amount);
    logic [5:0] distance;
    distance   = 6'(amount + 8'sd24);
    shift_wide = $signed({value, 24'd0}) >>> distance;
  endfunction

  function automatic logic signed [24:0] saturate_operand(input logic signed [73:0] shifted);
    if (shifted[73:24] == {50{shifted[24]}}) begin
      saturate_operand = shifted[24:0];
    end else begin
      saturate_operand = shifted[73] ? 25'sh100_0000 : 25'sh0FF_FFFF;
    end
  endfunction

  function automatic logic signed [16:0] narrow(input logic signed [24:0] value);
    if (value[24:16] == {9{value[16]}}) begin
      narrow = value[16:0];
    end else begin
      narrow = value[24] ? 17'sh1_0000 : 17'sh0_FFFF;
    end
  endfunction

  function automatic logic [5:0] bit_length(input logic [46:0] value);
    bit_length = 6'd0;
    for (int i = 0; i < 47; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  logic signed [7:0]  moment_shift;
  logic [5:0]         product_shift;
  logic signed [49:0] scale_value;
  logic signed [7:0]  scale_amount;
  logic               scale_product;
  logic signed [49:0] scale_input;
  logic signed [73:0] shifted;
  logic signed [24:0] scaled;

  assign moment_shift  = 8'(width) - 8'sd24;
  assign product_shift = 6'(6'd4 + {half, 1'b0} + 6'(exponent) - width);

  // --------------------------------------------------------------------------
  // Multiplier schedule
  // --------------------------------------------------------------------------
  logic signed [24:0] multiplier_a;
  logic signed [24:0] multiplier_b;
  logic signed [49:0] product;
  logic signed [23:0] mean_x;
  logic signed [23:0] mean_y;
  logic signed [47:0] cxx;
  logic signed [47:0] cyy;
  logic signed [47:0] cxy;
  logic signed [47:0] clamped_yy;
  logic signed [47:0] clamped_xy;
  logic signed [7:0]  norm_shift;
  logic               norm_zero;
  logic signed [16:0] norm_u;
  logic signed [16:0] norm_v;
  logic [14:0]        norm_s;

  // The sums are kept as nets of their own, so that logic mapping does not
  // merge them with the register multiplexers and lose the fast carry tree.
  (* keep *) logic signed [47:0] less_xx;
  (* keep *) logic signed [47:0] less_xy;
  (* keep *) logic signed [47:0] sum_s;
  (* keep *) logic signed [47:0] difference_u;

  // The shifter input and amount are registered one step ahead of their use.
  // In steps 5 to 7 the shifter reads the product register instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_value   <= '0;
      scale_amount  <= '0;
      scale_product <= 1'b0;
    end else if (move) begin
      scale_value   <= 50'(held_mx);
      scale_amount  <= 8'(recip_exponent) + 8'(recip_half) - 8'sd23;
      scale_product <= 1'b0;
    end else if (moment_busy) begin
      case (moment_step)
        4'd0: scale_value <= 50'(my);
        4'd1: begin
          scale_value  <= {6'd0, mxx};
          scale_amount <= moment_shift;
        end
        4'd2: scale_value <= {6'd0, myy};
        4'd3: scale_value <= 50'(mxy);
        4'd4: begin
          scale_amount  <= 8'(product_shift);
          scale_product <= 1'b1;
        end
        4'd7: scale_product <= 1'b0;
        4'd11: begin
          scale_value  <= 50'(difference_u);
          scale_amount <= 8'(bit_length(cxx[46:0])) - 8'sd15;
        end
        4'd12: begin
          scale_value  <= 50'(clamped_xy);
          scale_amount <= norm_shift - 8'sd1;
        end
        4'd13: begin
          scale_value  <= 50'(cxx);
          scale_amount <= norm_shift;
        end
        default: begin
        end
      endcase
    end
  end

  assign scale_input = scale_product ? product : scale_value;
  assign shifted     = shift_wide(scale_input, scale_amount);
  assign scaled      = saturate_operand(shifted);

  always_comb begin
    multiplier_a = '0;
    multiplier_b = '0;
    if (moment_busy) begin
      case (moment_step)
        4'd0, 4'd1, 4'd2, 4'd3, 4'd4: begin
          multiplier_a = scaled;
          multiplier_b = $signed({1'b0, reciprocal});
        end
        4'd5: begin
          multiplier_a = 25'(mean_x);
          multiplier_b = 25'(mean_x);
        end
        4'd6: begin
          multiplier_a = 25'(mean_y);
          multiplier_b = 25'(mean_y);
        end
        4'd7: begin
          multiplier_a = 25'(mean_x);
          multiplier_b = 25'(mean_y);
        end
        default: begin
          multiplier_a = '0;
          multiplier_b = '0;
        end
      endcase
    end
  end

  finisher_multiplier u_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (multiplier_a),
    .b       (multiplier_b),
    .product (product)
  );

  // --------------------------------------------------------------------------
  // Means and central moments
  // --------------------------------------------------------------------------
  // Central moments within 2^24 of zero are cleared. The means and second
  // moments are rounded apart, and leave a remainder below that for an
  // object without spread.
  assign clamped_yy   = (cyy[47] | (cyy[46:24] == 23'd0)) ? 48'sd0 : cyy;
  assign clamped_xy   = (cxy[47:24] == {24{cxy[47]}}) ? 48'sd0 : cxy;
  assign less_xx      = cxx - product[47:0];
  assign less_xy      = cxy - product[47:0];
  assign sum_s        = cxx + clamped_yy;
  assign difference_u = cxx - (cyy <<< 1);

  // Steps 8 and 9 subtract from cxx and swap it with cyy, so that the
  // subtractor has fixed inputs. Cxx is clamped as it moves back, and the
  // difference U is formed in step 11 as S - 2 Cyy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_x     <= '0;
      mean_y     <= '0;
      cxx        <= '0;
      cyy        <= '0;
      cxy        <= '0;
      norm_shift <= '0;
      norm_zero  <= 1'b0;
      norm_u     <= '0;
      norm_v     <= '0;
      norm_s     <= '0;
    end else if (moment_busy) begin
      case (moment_step)
        4'd3:  mean_x <= product[48:25];
        4'd4:  mean_y <= product[48:25];
        4'd5:  cxx    <= shifted[47:0];
        4'd6:  cyy    <= shifted[47:0];
        4'd7:  cxy    <= shifted[47:0];
        4'd8: begin
          cxx <= cyy;
          cyy <= less_xx;
        end
        4'd9: begin
          cxx <= clamped_yy;
          cyy <= less_xx;
        end
        4'd10: begin
          cxy <= less_xy;
          cxx <= sum_s;
          cyy <= clamped_yy;
        end
        4'd11: begin
          norm_shift <= 8'(bit_length(cxx[46:0])) - 8'sd15;
          norm_zero  <= (cxx == 48'sd0);
        end
        4'd12: norm_u <= narrow(scaled);
        4'd13: norm_v <= narrow(scaled);
        4'd14: norm_s <= scaled[14:0];
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Centroid
  // --------------------------------------------------------------------------
  // Rounding as ((8 mean >> q) + 1) >> 1, with the anchor added before the
  // last halving, so each step needs one shifter or one adder. The means are
  // taken from the product register, and anchor_y moves into anchor_x.
  logic [4:0]         center_distance;
  logic signed [27:0] center_shifted;
  logic signed [28:0] center_sum;
  logic               center_fits;
  logic signed [23:0] center;
  logic signed [23:0] center_x;
  logic signed [23:0] center_y;

  assign center_distance = 5'd22 - half;
  assign center_sum      = ((29'(anchor_x) <<< 4) + 29'(center_shifted)) >>> 1;

  assign center_fits = (center_sum[28:23] == {6{center_sum[23]}});
  assign center      = center_fits ? center_sum[23:0] : (center_sum[28] ? 24'sh80_0000 : 24'sh7F_FFFF);

  // Mean x shifted in step 3 and added in step 4, mean y one step later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_shifted <= '0;
      center_x       <= '0;
      center_y       <= '0;
    end else if (moment_busy) begin
      if ((moment_step == 4'd3) | (moment_step == 4'd4)) begin
        center_shifted <= ((28'($signed(product[48:25])) <<< 3) >>> center_distance) + 28'sd1;
      end
      if (moment_step == 4'd4) begin
        center_x <= center;
      end
      if (moment_step == 4'd5) begin
        center_y <= center;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shape phase
  // --------------------------------------------------------------------------
  logic         shape_done;
  logic [7:0]   elongation;
  logic [7:0]   orientation;
  logic         record_end;
  logic [111:0] fields;

  finisher_shape u_shape (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (handoff),
    .u           (norm_u),
    .v           (norm_v),
    .s           (norm_s),
    .zero        (norm_zero),
    .taken       (record_end),
    .busy        (shape_busy),
    .done        (shape_done),
    .elongation  (elongation),
    .orientation (orientation)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fields <= '0;
    end else if (handoff) begin
      fields <= {center_x, center_y, area, peak, sample_count, revolutions, object_id, overflow};
    end
  end

  // --------------------------------------------------------------------------
  // Record and counters
  // --------------------------------------------------------------------------
  assign rec_valid  = shape_done;
  assign rec_data   = {fields[111:40], elongation, orientation, fields[39:0]};
  assign record_end = shape_done & (rec_ready | rec_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_records   <= '0;
      count_drop_fifo <= '0;
    end else if (shape_done & rec_full) begin
      count_drop_fifo <= count_drop_fifo + {15'd0, (count_drop_fifo != 16'hFFFF)};
    end else if (shape_done & rec_ready) begin
      count_records <= count_records + 32'd1;
    end
  end

endmodule
