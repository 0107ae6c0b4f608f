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
  // Object fields
  // --------------------------------------------------------------------------
  logic [25:0]        obj_m0;
  logic signed [37:0] obj_mx;
  logic signed [37:0] obj_my;
  logic [9:0]         obj_count;
  logic [7:0]         obj_revs;
  logic [43:0]        obj_mxx;
  logic signed [19:0] obj_anchor_x;
  logic [43:0]        obj_myy;
  logic signed [19:0] obj_anchor_y;
  logic signed [44:0] obj_mxy;
  logic [11:0]        obj_peak;
  logic               obj_ovf;

  assign obj_m0       = cls_obj[25:0];
  assign obj_mx       = cls_obj[63:26];
  assign obj_my       = cls_obj[101:64];
  assign obj_count    = cls_obj[111:102];
  assign obj_revs     = cls_obj[119:112];
  assign obj_mxx      = cls_obj[171:128];
  assign obj_anchor_x = cls_obj[191:172];
  assign obj_myy      = cls_obj[235:192];
  assign obj_anchor_y = cls_obj[255:236];
  assign obj_mxy      = cls_obj[300:256];
  assign obj_peak     = cls_obj[312:301];
  assign obj_ovf      = cls_obj[314];

  // --------------------------------------------------------------------------
  // Reciprocal phase
  // --------------------------------------------------------------------------
  logic        recip_busy;
  logic        recip_done;
  logic [23:0] recip;
  logic [4:0]  recip_exponent;
  logic [5:0]  recip_width;
  logic [4:0]  recip_half;
  logic        capture;

  // The reciprocal starts on the held object before the handshake
  finisher_reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (cls_valid & ~recip_busy),
    .taken    (capture),
    .m0       (obj_m0),
    .mxx      (obj_mxx),
    .myy      (obj_myy),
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

  assign handoff   = moment_busy & (moment_step == 4'd15) & ~shape_busy;
  assign cls_ready = recip_done & (~moment_busy | handoff);
  assign capture   = cls_valid & cls_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_busy <= 1'b0;
      moment_step <= 4'd0;
    end else if (capture) begin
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
    end else if (capture) begin
      mx           <= obj_mx;
      my           <= obj_my;
      mxx          <= obj_mxx;
      myy          <= obj_myy;
      mxy          <= obj_mxy;
      anchor_x     <= obj_anchor_x;
      anchor_y     <= obj_anchor_y;
      area         <= (obj_m0[25:24] != 2'd0) ? 24'hFF_FFFF : obj_m0[23:0];
      sample_count <= obj_count;
      revolutions  <= obj_revs;
      peak         <= obj_peak;
      overflow     <= obj_ovf;
      object_id    <= cls_id;
      reciprocal   <= recip;
      exponent     <= recip_exponent;
      width        <= recip_width;
      half         <= recip_half;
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

  logic signed [7:0]  mean_shift;
  logic signed [7:0]  moment_shift;
  logic [5:0]         product_shift;
  logic signed [49:0] scale_value;
  logic signed [7:0]  scale_amount;
  logic signed [73:0] shifted;
  logic signed [24:0] scaled;

  assign mean_shift    = 8'(exponent) + 8'(half) - 8'sd23;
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
  logic signed [7:0]  norm_shift;
  logic               norm_zero;
  logic signed [16:0] norm_u;
  logic signed [16:0] norm_v;
  logic [14:0]        norm_s;

  always_comb begin
    scale_value  = '0;
    scale_amount = '0;
    case (moment_step)
      4'd0: begin
        scale_value  = 50'(mx);
        scale_amount = mean_shift;
      end
      4'd1: begin
        scale_value  = 50'(my);
        scale_amount = mean_shift;
      end
      4'd2: begin
        scale_value  = {6'd0, mxx};
        scale_amount = moment_shift;
      end
      4'd3: begin
        scale_value  = {6'd0, myy};
        scale_amount = moment_shift;
      end
      4'd4: begin
        scale_value  = 50'(mxy);
        scale_amount = moment_shift;
      end
      4'd5, 4'd6, 4'd7: begin
        scale_value  = product;
        scale_amount = 8'(product_shift);
      end
      4'd12, 4'd14: begin
        scale_value  = 50'(cyy);
        scale_amount = norm_shift;
      end
      4'd13: begin
        scale_value  = 50'(cyy);
        scale_amount = norm_shift - 8'sd1;
      end
      default: begin
        scale_value  = '0;
        scale_amount = '0;
      end
    endcase
  end

  assign shifted = shift_wide(scale_value, scale_amount);
  assign scaled  = saturate_operand(shifted);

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
  logic signed [47:0] moment_less;
  logic signed [47:0] clamped_xx;
  logic signed [47:0] clamped_yy;

  assign moment_less    = cxx - product[47:0];
  assign clamped_xx     = cxx[47] ? 48'sd0 : cxx;
  assign clamped_yy     = cyy[47] ? 48'sd0 : cyy;

  // Steps 8 and 9 subtract from cxx and swap it with cyy, so that the
  // subtractor has one fixed input. Steps 12 to 14 scale cyy and rotate
  // Cxy and S into it for the same reason.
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
        4'd8, 4'd9: begin
          cxx <= cyy;
          cyy <= moment_less;
        end
        4'd10: begin
          cxy <= cxy - product[47:0];
          cxx <= clamped_xx + clamped_yy;
          cyy <= clamped_xx - clamped_yy;
        end
        4'd11: begin
          norm_shift <= 8'(bit_length(cxx[46:0])) - 8'sd15;
          norm_zero  <= (cxx == 48'sd0);
        end
        4'd12: begin
          norm_u <= narrow(scaled);
          cyy    <= cxy;
        end
        4'd13: begin
          norm_v <= narrow(scaled);
          cyy    <= cxx;
        end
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
  // last halving, so each step needs one shifter or one adder
  logic [4:0]         center_distance;
  logic signed [23:0] center_mean;
  logic signed [27:0] center_shifted;
  logic signed [19:0] center_anchor;
  logic signed [28:0] center_sum;
  logic               center_fits;
  logic signed [23:0] center;
  logic signed [23:0] center_x;
  logic signed [23:0] center_y;

  assign center_distance = 5'd22 - half;
  assign center_mean     = (moment_step == 4'd4) ? mean_x : mean_y;
  assign center_anchor   = (moment_step == 4'd5) ? anchor_x : anchor_y;
  assign center_sum      = ((29'(center_anchor) <<< 4) + 29'(center_shifted)) >>> 1;

  assign center_fits = (center_sum[28:23] == {6{center_sum[23]}});
  assign center      = center_fits ? center_sum[23:0] : (center_sum[28] ? 24'sh80_0000 : 24'sh7F_FFFF);

  // Mean x shifted in step 4 and added in step 5, mean y one step later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_shifted <= '0;
      center_x       <= '0;
      center_y       <= '0;
    end else if (moment_busy) begin
      if ((moment_step == 4'd4) | (moment_step == 4'd5)) begin
        center_shifted <= ((28'(center_mean) <<< 3) >>> center_distance) + 28'sd1;
      end
      if (moment_step == 4'd5) begin
        center_x <= center;
      end
      if (moment_step == 4'd6) begin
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
