// ----------------------------------------------------------------------------
// linker_banks.sv : object banks and their read-modify-write pipeline
// ----------------------------------------------------------------------------
module linker_banks (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         issue_valid,
  input  logic [1:0]   issue_kind,
  input  logic [8:0]   issue_target,
  input  logic [8:0]   issue_source,
  input  logic         issue_forward,
  input  logic [2:0]   issue_tag,
  input  logic [20:0]  issue_x0,
  input  logic [20:0]  issue_y0,
  input  logic [21:0]  issue_m0,
  input  logic [33:0]  issue_mx,
  input  logic [33:0]  issue_my,
  input  logic [43:0]  issue_mxx,
  input  logic [43:0]  issue_myy,
  input  logic [44:0]  issue_mxy,
  input  logic [11:0]  issue_peak,
  input  logic [9:0]   issue_count,
  input  logic         issue_sat,
  input  logic         issue_ovf,
  input  logic         issue_join,

  input  logic [8:0]   query_a,
  output logic         busy_a,
  input  logic [8:0]   query_b,
  output logic         busy_b,
  output logic         write_next,

  output logic         close_valid,
  output logic [8:0]   close_id,
  output logic [319:0] close_data
);

  localparam logic [1:0] KIND_ALLOC  = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_MERGE  = 2'd2;
  localparam logic [1:0] KIND_CLOSE  = 2'd3;

  localparam int LAST_AGE = 8;

  // --------------------------------------------------------------------------
  // Saturation helpers
  // --------------------------------------------------------------------------
  function automatic logic signed [63:0] field_low(input int width, input logic is_signed);
    field_low = is_signed ? -(64'sd1 <<< (width - 1)) : 64'sd0;
  endfunction

  function automatic logic signed [63:0] field_high(input int width, input logic is_signed);
    field_high = is_signed ? (64'sd1 <<< (width - 1)) - 64'sd1 : (64'sd1 <<< width) - 64'sd1;
  endfunction

  function automatic logic signed [63:0] clip(input logic signed [63:0] value, input int width,
                                              input logic is_signed);
    if (value < field_low(width, is_signed)) begin
      clip = field_low(width, is_signed);
    end else if (value > field_high(width, is_signed)) begin
      clip = field_high(width, is_signed);
    end else begin
      clip = value;
    end
  endfunction

  function automatic logic clipped(input logic signed [63:0] value, input int width,
                                   input logic is_signed);
    clipped = (value < field_low(width, is_signed)) || (value > field_high(width, is_signed));
  endfunction

  // --------------------------------------------------------------------------
  // Control pipeline, ages 1 to 9
  // --------------------------------------------------------------------------
  logic       stage_valid   [1:LAST_AGE];
  logic [1:0] stage_kind    [1:LAST_AGE];
  logic [8:0] stage_target  [1:LAST_AGE];
  logic       stage_forward [1:LAST_AGE];
  logic       stage_write   [1:LAST_AGE];
  logic [2:0] stage_tag     [1:LAST_AGE];
  logic [19:0] stage_anchor_x [3:LAST_AGE];
  logic [19:0] stage_anchor_y [3:LAST_AGE];

  // Issue register, one cycle ahead of the read
  logic       op_valid;
  logic [1:0] op_kind;
  logic [8:0] op_target;
  logic [8:0] op_source;
  logic       op_forward;
  logic [2:0] op_tag;
  logic       op_datapath;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid   <= 1'b0;
      op_kind    <= KIND_ALLOC;
      op_target  <= '0;
      op_source  <= '0;
      op_forward <= 1'b0;
      op_tag     <= '0;
    end else begin
      op_valid   <= issue_valid;
      op_kind    <= issue_kind;
      op_target  <= issue_target;
      op_source  <= issue_source;
      op_forward <= issue_forward;
      op_tag     <= issue_tag;
    end
  end

  assign op_datapath = op_valid && (op_kind != KIND_CLOSE);

  // A forwarded operation supersedes older writes of its target
  logic cancel [1:6];
  always_comb begin
    for (int age = 1; age <= 6; age++) begin
      cancel[age] = op_datapath && op_forward && stage_target[age] == op_target
                 && stage_kind[age] != KIND_CLOSE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 1; age <= LAST_AGE; age++) begin
        stage_valid[age]   <= 1'b0;
        stage_kind[age]    <= KIND_ALLOC;
        stage_target[age]  <= '0;
        stage_forward[age] <= 1'b0;
        stage_write[age]   <= 1'b0;
        stage_tag[age]     <= '0;
      end
    end else begin
      stage_valid[1]   <= op_valid;
      stage_kind[1]    <= op_kind;
      stage_target[1]  <= op_kind == KIND_CLOSE ? op_source : op_target;
      stage_forward[1] <= op_forward;
      stage_write[1]   <= op_datapath;
      stage_tag[1]     <= op_tag;
      for (int age = 2; age <= LAST_AGE; age++) begin
        stage_valid[age]   <= stage_valid[age-1];
        stage_kind[age]    <= stage_kind[age-1];
        stage_target[age]  <= stage_target[age-1];
        stage_forward[age] <= stage_forward[age-1];
        stage_tag[age]     <= stage_tag[age-1];
        stage_write[age]   <= stage_write[age-1] && !(age <= 7 && cancel[age-1]);
      end
    end
  end

  // Hazard queries for a request of this cycle, whose read comes one cycle later
  always_comb begin
    busy_a = op_datapath && op_target == query_a;
    busy_b = op_datapath && op_target == query_b;
    for (int age = 1; age <= 6; age++) begin
      if (stage_valid[age] && stage_kind[age] != KIND_CLOSE) begin
        if (stage_target[age] == query_a) begin
          busy_a = 1'b1;
        end
        if (stage_target[age] == query_b) begin
          busy_b = 1'b1;
        end
      end
    end
  end

  logic write_now;
  assign write_now  = stage_valid[7] && stage_write[7];
  assign write_next = stage_valid[6] && stage_write[6] && !cancel[6];

  // --------------------------------------------------------------------------
  // SRAM banks
  // --------------------------------------------------------------------------
  logic         bank_enable;
  logic [8:0]   bank_address;
  logic [319:0] result_words;
  logic [319:0] bank_rdata;
  logic [319:0] read_words;

  assign bank_enable  = write_now || (op_valid && op_kind != KIND_ALLOC);
  assign bank_address = write_now ? stage_target[7]
                      : (op_kind == KIND_UPDATE ? op_target : op_source);

  sram_sp_512x64 u_obj0 (
    .clk   (clk),
    .en    (bank_enable),
    .we    (write_now),
    .addr  (bank_address),
    .wdata (result_words[63:0]),
    .rdata (bank_rdata[63:0])
  );

  sram_sp_512x64 u_obj1 (
    .clk   (clk),
    .en    (bank_enable),
    .we    (write_now),
    .addr  (bank_address),
    .wdata (result_words[127:64]),
    .rdata (bank_rdata[127:64])
  );

  sram_sp_512x64 u_obj2 (
    .clk   (clk),
    .en    (bank_enable),
    .we    (write_now),
    .addr  (bank_address),
    .wdata (result_words[191:128]),
    .rdata (bank_rdata[191:128])
  );

  sram_sp_512x64 u_obj3 (
    .clk   (clk),
    .en    (bank_enable),
    .we    (write_now),
    .addr  (bank_address),
    .wdata (result_words[255:192]),
    .rdata (bank_rdata[255:192])
  );

  sram_sp_512x64 u_obj4 (
    .clk   (clk),
    .en    (bank_enable),
    .we    (write_now),
    .addr  (bank_address),
    .wdata (result_words[319:256]),
    .rdata (bank_rdata[319:256])
  );

  // Read register at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_words <= '0;
    end else begin
      read_words <= bank_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Segment payload, ages 0 to 2
  // --------------------------------------------------------------------------
  localparam int PAYLOAD = 21 + 21 + 22 + 34 + 34 + 44 + 44 + 45 + 12 + 10 + 3;

  logic [PAYLOAD-1:0] payload_issue;
  logic [PAYLOAD-1:0] payload_age0;
  logic [PAYLOAD-1:0] payload_age1;
  logic [PAYLOAD-1:0] payload_age2;

  assign payload_issue = {issue_x0, issue_y0, issue_m0, issue_mx, issue_my, issue_mxx, issue_myy,
                          issue_mxy, issue_peak, issue_count, issue_sat, issue_ovf, issue_join};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_age0 <= '0;
      payload_age1 <= '0;
      payload_age2 <= '0;
    end else begin
      payload_age0 <= payload_issue;
      payload_age1 <= payload_age0;
      payload_age2 <= payload_age1;
    end
  end

  logic signed [20:0] segment_x0;
  logic signed [20:0] segment_y0;
  logic [21:0]        segment_m0;
  logic signed [33:0] segment_mx;
  logic signed [33:0] segment_my;
  logic [43:0]        segment_mxx;
  logic [43:0]        segment_myy;
  logic signed [44:0] segment_mxy;
  logic [11:0]        segment_peak;
  logic [9:0]         segment_count;
  logic               segment_sat;
  logic               segment_ovf;
  logic               segment_join;

  assign {segment_x0, segment_y0, segment_m0, segment_mx, segment_my, segment_mxx, segment_myy,
          segment_mxy, segment_peak, segment_count, segment_sat, segment_ovf,
          segment_join} = payload_age2;

  // --------------------------------------------------------------------------
  // Age 2: anchor, reference point, offset and operand
  // --------------------------------------------------------------------------
  logic               alloc_age2;
  logic [19:0]        anchor_x_age2;
  logic [19:0]        anchor_y_age2;
  logic signed [20:0] reference_x;
  logic signed [20:0] reference_y;
  logic signed [21:0] offset_x;
  logic signed [21:0] offset_y;

  assign alloc_age2 = stage_kind[2] == KIND_ALLOC;

  // The operand selects of age 2 drive every bit of the read word, so each bank
  // slice decodes them from its own copy, registered at age 1 and kept through
  // synthesis. One decode for all slices was buffered into a long chain.
  logic merge_slice [5];
  logic fold_slice  [5];

  for (genvar b = 0; b < 5; b++) begin : g_age2
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        merge_slice[b] <= 1'b0;
        fold_slice[b]  <= 1'b0;
      end else begin
        merge_slice[b] <= stage_kind[1] == KIND_MERGE;
        fold_slice[b]  <= stage_kind[1] == KIND_UPDATE && !stage_forward[1];
      end
    end
  end

  // The anchor of the target comes from the youngest operation on it at ages 3 to 8,
  // because a write of those ages lands after this operation's read. An operation at
  // age 9 wrote in the cycle of that read, which the port never allows.
  always_comb begin
    anchor_x_age2 = merge_slice[2] ? result_words[191:172] : read_words[191:172];
    anchor_y_age2 = merge_slice[3] ? result_words[255:236] : read_words[255:236];
    for (int age = LAST_AGE; age >= 3; age--) begin
      if (stage_valid[age] && stage_kind[age] != KIND_CLOSE && stage_target[age] == stage_target[2]) begin
        anchor_x_age2 = stage_anchor_x[age];
        anchor_y_age2 = stage_anchor_y[age];
      end
    end
    if (alloc_age2) begin
      anchor_x_age2 = segment_x0[20:1];
      anchor_y_age2 = segment_y0[20:1];
    end
  end

  assign reference_x = merge_slice[2] ? $signed({read_words[191:172], 1'b0}) : segment_x0;
  assign reference_y = merge_slice[3] ? $signed({read_words[255:236], 1'b0}) : segment_y0;
  assign offset_x = $signed({reference_x[20], reference_x}) - $signed({anchor_x_age2[19], anchor_x_age2, 1'b0});
  assign offset_y = $signed({reference_y[20], reference_y}) - $signed({anchor_y_age2[19], anchor_y_age2, 1'b0});

  // An update that does not forward adds the value read at once to the source sums
  // that no product needs. The exact sum is saturated only at the add, which gives
  // the same result and flag as saturating the shifted moment first.
  localparam int OLD = 38 + 38 + 10 + 8 + 12 + 4 + 3;

  logic [25:0]        base_m0;
  logic [43:0]        base_mxx;
  logic [43:0]        base_myy;
  logic signed [44:0] base_mxy;

  assign base_m0  = fold_slice[0] ? read_words[25:0] : '0;
  assign base_mxx = fold_slice[2] ? read_words[171:128] : '0;
  assign base_myy = fold_slice[3] ? read_words[235:192] : '0;
  assign base_mxy = fold_slice[4] ? read_words[300:256] : '0;

  logic signed [15:0] dx_age3;
  logic signed [15:0] dy_age3;
  logic               clamp_age3;
  logic [25:0]        m0_age3;
  logic [26:0]        sum_m0_age3;
  logic signed [37:0] mx_age3;
  logic signed [37:0] my_age3;
  logic [44:0]        mxx_age3;
  logic [44:0]        myy_age3;
  logic signed [45:0] mxy_age3;
  logic [9:0]         count_age3;
  logic [7:0]         revs_age3;
  logic [11:0]        peak_age3;
  logic [2:0]         flags_age3;
  logic [OLD-1:0]     old_age3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dx_age3    <= '0;
      dy_age3    <= '0;
      clamp_age3 <= 1'b0;
      m0_age3    <= '0;
      sum_m0_age3 <= '0;
      mx_age3    <= '0;
      my_age3    <= '0;
      mxx_age3   <= '0;
      myy_age3   <= '0;
      mxy_age3   <= '0;
      count_age3 <= '0;
      revs_age3  <= '0;
      peak_age3  <= '0;
      flags_age3 <= '0;
      old_age3   <= '0;
      stage_anchor_x[3] <= '0;
      stage_anchor_y[3] <= '0;
    end else begin

      // Offset clamp
      if (offset_x > 22'sd32767) begin
        dx_age3 <= 16'sh7fff;
      end else if (offset_x < -22'sd32768) begin
        dx_age3 <= -16'sh8000;
      end else begin
        dx_age3 <= offset_x[15:0];
      end
      if (offset_y > 22'sd32767) begin
        dy_age3 <= 16'sh7fff;
      end else if (offset_y < -22'sd32768) begin
        dy_age3 <= -16'sh8000;
      end else begin
        dy_age3 <= offset_y[15:0];
      end
      clamp_age3 <= (offset_x > 22'sd32767) || (offset_x < -22'sd32768)
                 || (offset_y > 22'sd32767) || (offset_y < -22'sd32768);

      // Source operand, a merge's from the read word, else the segment's
      m0_age3     <= merge_slice[0] ? read_words[25:0] : {4'd0, segment_m0};
      sum_m0_age3 <= merge_slice[0] ? {1'b0, read_words[25:0]} : {5'd0, segment_m0} + {1'b0, base_m0};
      mx_age3     <= merge_slice[0] ? read_words[63:26] : 38'(segment_mx);
      my_age3     <= merge_slice[1] ? read_words[101:64] : 38'(segment_my);
      count_age3  <= merge_slice[1] ? read_words[111:102] : segment_count;
      revs_age3   <= merge_slice[1] ? read_words[119:112] : '0;
      mxx_age3    <= merge_slice[2] ? {1'b0, read_words[171:128]} : {1'b0, segment_mxx} + {1'b0, base_mxx};
      myy_age3    <= merge_slice[3] ? {1'b0, read_words[235:192]} : {1'b0, segment_myy} + {1'b0, base_myy};
      mxy_age3    <= merge_slice[4] ? 46'($signed(read_words[300:256])) : 46'(segment_mxy) + 46'(base_mxy);
      peak_age3   <= merge_slice[4] ? read_words[312:301] : segment_peak;
      flags_age3  <= merge_slice[4] ? {read_words[316], read_words[314], read_words[313]}
                                    : {segment_join, segment_ovf, segment_sat};

      // Old fields that are not folded, in bank order
      old_age3[112:94] <= fold_slice[4] ? {read_words[319:313], read_words[312:301]} : '0;
      old_age3[93:38]  <= fold_slice[1] ? {read_words[119:102], read_words[101:64]} : '0;
      old_age3[37:0]   <= fold_slice[0] ? read_words[63:26] : '0;
      stage_anchor_x[3] <= anchor_x_age2;
      stage_anchor_y[3] <= anchor_y_age2;
    end
  end

  // --------------------------------------------------------------------------
  // Age 3: products of m0 and first moments
  // --------------------------------------------------------------------------
  // The second moments are formed as mxx + dx*(2*mx + m0*dx) and
  // mxy + dx*my + dy*(mx + m0*dx), so age 4 needs four products instead of seven.
  logic signed [26:0] m0_signed_age3;
  logic signed [42:0] m0_dx_age3;
  logic signed [42:0] m0_dy_age3;

  assign m0_signed_age3 = $signed({1'b0, m0_age3});
  assign m0_dx_age3     = m0_signed_age3 * dx_age3;
  assign m0_dy_age3     = m0_signed_age3 * dy_age3;

  logic signed [15:0] dx_age4;
  logic signed [15:0] dy_age4;
  logic signed [43:0] sum_x_age4;
  logic signed [43:0] sum_y_age4;
  logic signed [43:0] twice_x_age4;
  logic signed [43:0] twice_y_age4;
  logic signed [37:0] my_age4;
  logic [26:0]        m0_age4;
  logic [44:0]        mxx_age4;
  logic [44:0]        myy_age4;
  logic signed [45:0] mxy_age4;
  logic [9:0]         count_age4;
  logic [7:0]         revs_age4;
  logic [11:0]        peak_age4;
  logic [3:0]         flags_age4;
  logic [OLD-1:0]     old_age4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dx_age4      <= '0;
      dy_age4      <= '0;
      sum_x_age4   <= '0;
      sum_y_age4   <= '0;
      twice_x_age4 <= '0;
      twice_y_age4 <= '0;
      my_age4      <= '0;
      m0_age4      <= '0;
      mxx_age4     <= '0;
      myy_age4     <= '0;
      mxy_age4     <= '0;
      count_age4   <= '0;
      revs_age4    <= '0;
      peak_age4    <= '0;
      flags_age4   <= '0;
      old_age4     <= '0;
      stage_anchor_x[4] <= '0;
      stage_anchor_y[4] <= '0;
    end else begin
      dx_age4      <= dx_age3;
      dy_age4      <= dy_age3;
      sum_x_age4   <= 44'(mx_age3) + 44'(m0_dx_age3);
      sum_y_age4   <= 44'(my_age3) + 44'(m0_dy_age3);
      twice_x_age4 <= (44'(mx_age3) <<< 1) + 44'(m0_dx_age3);
      twice_y_age4 <= (44'(my_age3) <<< 1) + 44'(m0_dy_age3);
      my_age4      <= my_age3;
      m0_age4      <= sum_m0_age3;
      mxx_age4     <= mxx_age3;
      myy_age4     <= myy_age3;
      mxy_age4     <= mxy_age3;
      count_age4   <= count_age3;
      revs_age4    <= revs_age3;
      peak_age4    <= peak_age3;
      flags_age4   <= {clamp_age3, flags_age3};
      old_age4     <= old_age3;
      stage_anchor_x[4] <= stage_anchor_x[3];
      stage_anchor_y[4] <= stage_anchor_y[3];
    end
  end

  // --------------------------------------------------------------------------
  // Age 4: products of the offset
  // --------------------------------------------------------------------------
  logic signed [59:0] dx_twice_age5;
  logic signed [59:0] dy_twice_age5;
  logic signed [53:0] dx_my_age5;
  logic signed [59:0] dy_sum_age5;
  logic signed [43:0] sum_x_age5;
  logic signed [43:0] sum_y_age5;
  logic [26:0]        m0_age5;
  logic [44:0]        mxx_age5;
  logic [44:0]        myy_age5;
  logic signed [45:0] mxy_age5;
  logic [9:0]         count_age5;
  logic [7:0]         revs_age5;
  logic [11:0]        peak_age5;
  logic [3:0]         flags_age5;
  logic [OLD-1:0]     old_age5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dx_twice_age5 <= '0;
      dy_twice_age5 <= '0;
      dx_my_age5    <= '0;
      dy_sum_age5   <= '0;
      sum_x_age5    <= '0;
      sum_y_age5    <= '0;
      m0_age5       <= '0;
      mxx_age5      <= '0;
      myy_age5      <= '0;
      mxy_age5      <= '0;
      count_age5    <= '0;
      revs_age5     <= '0;
      peak_age5     <= '0;
      flags_age5    <= '0;
      old_age5      <= '0;
      stage_anchor_x[5] <= '0;
      stage_anchor_y[5] <= '0;
    end else begin
      dx_twice_age5 <= dx_age4 * twice_x_age4;
      dy_twice_age5 <= dy_age4 * twice_y_age4;
      dx_my_age5    <= dx_age4 * my_age4;
      dy_sum_age5   <= dy_age4 * sum_x_age4;
      sum_x_age5    <= sum_x_age4;
      sum_y_age5    <= sum_y_age4;
      m0_age5       <= m0_age4;
      mxx_age5      <= mxx_age4;
      myy_age5      <= myy_age4;
      mxy_age5      <= mxy_age4;
      count_age5    <= count_age4;
      revs_age5     <= revs_age4;
      peak_age5     <= peak_age4;
      flags_age5    <= flags_age4;
      old_age5      <= old_age4;
      stage_anchor_x[5] <= stage_anchor_x[4];
      stage_anchor_y[5] <= stage_anchor_y[4];
    end
  end

  // --------------------------------------------------------------------------
  // Age 5: shifted moments, one bit wider than their fields
  // --------------------------------------------------------------------------
  logic signed [63:0] full_x_age5;
  logic signed [63:0] full_y_age5;
  logic signed [63:0] full_xx_age5;
  logic signed [63:0] full_yy_age5;
  logic signed [63:0] full_xy_age5;

  assign full_x_age5  = 64'(sum_x_age5);
  assign full_y_age5  = 64'(sum_y_age5);
  assign full_xx_age5 = $signed({19'd0, mxx_age5}) + 64'(dx_twice_age5);
  assign full_yy_age5 = $signed({19'd0, myy_age5}) + 64'(dy_twice_age5);
  assign full_xy_age5 = 64'(mxy_age5) + 64'(dx_my_age5) + 64'(dy_sum_age5);

  logic [26:0]        shift_m0_age6;
  logic signed [38:0] shift_mx_age6;
  logic signed [38:0] shift_my_age6;
  logic signed [44:0] shift_mxx_age6;
  logic signed [44:0] shift_myy_age6;
  logic signed [45:0] shift_mxy_age6;
  logic               shift_hit_age6;
  logic [9:0]         count_age6;
  logic [7:0]         revs_age6;
  logic [11:0]        peak_age6;
  logic [3:0]         flags_age6;
  logic [OLD-1:0]     old_age6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_m0_age6  <= '0;
      shift_mx_age6  <= '0;
      shift_my_age6  <= '0;
      shift_mxx_age6 <= '0;
      shift_myy_age6 <= '0;
      shift_mxy_age6 <= '0;
      shift_hit_age6 <= 1'b0;
      count_age6     <= '0;
      revs_age6      <= '0;
      peak_age6      <= '0;
      flags_age6     <= '0;
      old_age6       <= '0;
      stage_anchor_x[6] <= '0;
      stage_anchor_y[6] <= '0;
    end else begin
      shift_m0_age6  <= m0_age5;
      shift_mx_age6  <= 39'(clip(full_x_age5, 39, 1'b1));
      shift_my_age6  <= 39'(clip(full_y_age5, 39, 1'b1));
      shift_mxx_age6 <= 45'(clip(full_xx_age5, 45, 1'b1));
      shift_myy_age6 <= 45'(clip(full_yy_age5, 45, 1'b1));
      shift_mxy_age6 <= 46'(clip(full_xy_age5, 46, 1'b1));
      shift_hit_age6 <= clipped(full_x_age5, 39, 1'b1) || clipped(full_y_age5, 39, 1'b1)
                     || clipped(full_xx_age5, 45, 1'b1) || clipped(full_yy_age5, 45, 1'b1)
                     || clipped(full_xy_age5, 46, 1'b1);
      count_age6     <= count_age5;
      revs_age6      <= revs_age5;
      peak_age6      <= peak_age5;
      flags_age6     <= flags_age5;
      old_age6       <= old_age5;
      stage_anchor_x[6] <= stage_anchor_x[5];
      stage_anchor_y[6] <= stage_anchor_y[5];
    end
  end

  // --------------------------------------------------------------------------
  // Age 6: add with forwarding, saturation and result register
  // --------------------------------------------------------------------------
  logic [319:0]       old_words;
  logic [25:0]        old_m0;
  logic signed [37:0] old_mx;
  logic signed [37:0] old_my;
  logic [9:0]         old_count;
  logic [7:0]         old_revs;
  logic [43:0]        old_mxx;
  logic [43:0]        old_myy;
  logic signed [44:0] old_mxy;
  logic [11:0]        old_peak;
  logic               old_sat;
  logic               old_ovf;
  logic               old_merged;
  logic               old_cut;
  logic [2:0]         old_tag;

  // Folded fields read as zero unless the operation forwards
  logic [319:0] old_carried;

  always_comb begin
    old_carried          = '0;
    old_carried[63:26]   = old_age6[37:0];
    old_carried[101:64]  = old_age6[75:38];
    old_carried[119:102] = old_age6[93:76];
    old_carried[312:301] = old_age6[105:94];
    old_carried[319:313] = old_age6[112:106];
  end

  // One registered copy of the forwarding select and the result enable per
  // bank slice, kept through synthesis. A single select for all 320 bits was
  // buffered into a long chain.
  logic forward_slice     [5];
  logic result_load_slice [5];

  for (genvar b = 0; b < 5; b++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        forward_slice[b]     <= 1'b0;
        result_load_slice[b] <= 1'b0;
      end else begin
        forward_slice[b]     <= stage_forward[5];
        result_load_slice[b] <= stage_valid[5] && stage_kind[5] != KIND_CLOSE;
      end
    end

    assign old_words[64*b +: 64] = forward_slice[b] ? result_words[64*b +: 64] : old_carried[64*b +: 64];
  end
  assign old_m0     = old_words[25:0];
  assign old_mx     = old_words[63:26];
  assign old_my     = old_words[101:64];
  assign old_count  = old_words[111:102];
  assign old_revs   = old_words[119:112];
  assign old_mxx    = old_words[171:128];
  assign old_myy    = old_words[235:192];
  assign old_mxy    = old_words[300:256];
  assign old_peak   = old_words[312:301];
  assign old_sat    = old_words[313];
  assign old_ovf    = old_words[314];
  assign old_merged = old_words[315];
  assign old_cut    = old_words[316];
  assign old_tag    = old_words[319:317];

  // Sums at their exact widths, where the top bits tell an overflow
  logic [27:0]        total_m0;
  logic signed [39:0] total_mx;
  logic signed [39:0] total_my;
  logic signed [45:0] total_mxx;
  logic signed [45:0] total_myy;
  logic signed [46:0] total_mxy;
  logic               over_m0;
  logic               over_mx;
  logic               over_my;
  logic               over_mxx;
  logic               over_myy;
  logic               over_mxy;
  logic [10:0]        total_count;
  logic [8:0]         total_revs;
  logic               merge_age6;
  logic               alloc_age6;

  assign merge_age6 = stage_kind[6] == KIND_MERGE;
  assign alloc_age6 = stage_kind[6] == KIND_ALLOC;

  assign total_m0  = {2'b00, old_m0} + {1'b0, shift_m0_age6};
  assign total_mx  = 40'(old_mx) + 40'(shift_mx_age6);
  assign total_my  = 40'(old_my) + 40'(shift_my_age6);
  assign total_mxx = $signed({2'b00, old_mxx}) + 46'(shift_mxx_age6);
  assign total_myy = $signed({2'b00, old_myy}) + 46'(shift_myy_age6);
  assign total_mxy = 47'(old_mxy) + 47'(shift_mxy_age6);

  assign over_m0  = total_m0[27:26] != 2'b00;
  assign over_mx  = total_mx[39:37] != {3{total_mx[39]}};
  assign over_my  = total_my[39:37] != {3{total_my[39]}};
  assign over_mxx = total_mxx[45:44] != 2'b00;
  assign over_myy = total_myy[45:44] != 2'b00;
  assign over_mxy = total_mxy[46:44] != {3{total_mxy[46]}};
  assign total_count = {1'b0, old_count} + {1'b0, count_age6};

  always_comb begin
    if (merge_age6) begin
      total_revs = {1'b0, (old_revs > revs_age6) ? old_revs : revs_age6};
    end else if (alloc_age6 || old_tag != stage_tag[6]) begin
      total_revs = {1'b0, old_revs} + 9'd1;
    end else begin
      total_revs = {1'b0, old_revs};
    end
  end

  logic         add_hit;
  logic [319:0] next_words;

  assign add_hit = over_m0 || over_mx || over_my || over_mxx || over_myy || over_mxy
                || total_count[10] || total_revs[8];

  always_comb begin
    next_words          = '0;
    next_words[25:0]    = over_m0 ? {26{1'b1}} : total_m0[25:0];
    next_words[63:26]   = over_mx ? {total_mx[39], {37{!total_mx[39]}}} : total_mx[37:0];
    next_words[101:64]  = over_my ? {total_my[39], {37{!total_my[39]}}} : total_my[37:0];
    next_words[111:102] = total_count[10] ? 10'd1023 : total_count[9:0];
    next_words[119:112] = total_revs[8] ? 8'd255 : total_revs[7:0];
    next_words[171:128] = over_mxx ? {44{!total_mxx[45]}} : total_mxx[43:0];
    next_words[191:172] = stage_anchor_x[6];
    next_words[235:192] = over_myy ? {44{!total_myy[45]}} : total_myy[43:0];
    next_words[255:236] = stage_anchor_y[6];
    next_words[300:256] = over_mxy ? {total_mxy[46], {44{!total_mxy[46]}}} : total_mxy[44:0];
    next_words[312:301] = (old_peak > peak_age6) ? old_peak : peak_age6;
    next_words[313]     = old_sat | flags_age6[0];
    next_words[314]     = old_ovf | flags_age6[1] | flags_age6[3] | shift_hit_age6 | add_hit;
    next_words[315]     = old_merged | merge_age6;
    next_words[316]     = old_cut | flags_age6[2];
    next_words[319:317] = merge_age6 ? old_tag : stage_tag[6];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_words <= '0;
      stage_anchor_x[7] <= '0;
      stage_anchor_y[7] <= '0;
      stage_anchor_x[8] <= '0;
      stage_anchor_y[8] <= '0;
    end else begin
      for (int b = 0; b < 5; b++) begin
        if (result_load_slice[b]) begin
          result_words[64*b +: 64] <= next_words[64*b +: 64];
        end
      end
      stage_anchor_x[7] <= stage_anchor_x[6];
      stage_anchor_y[7] <= stage_anchor_y[6];
      stage_anchor_x[8] <= stage_anchor_x[7];
      stage_anchor_y[8] <= stage_anchor_y[7];
    end
  end

  // --------------------------------------------------------------------------
  // Close read
  // --------------------------------------------------------------------------
  assign close_valid = stage_valid[2] && stage_kind[2] == KIND_CLOSE;
  assign close_id    = stage_target[2];
  assign close_data  = read_words;

endmodule
