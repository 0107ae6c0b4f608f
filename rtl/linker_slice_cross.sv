// ----------------------------------------------------------------------------
// linker_slice_cross.sv : bank slice of mxy, peak and flags
// ----------------------------------------------------------------------------
module linker_slice_cross (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               request_valid,
  input  logic [1:0]         request_kind,
  input  logic               request_forward,

  input  logic [63:0]        read_word,
  input  logic signed [44:0] segment_mxy,
  input  logic [11:0]        segment_peak,
  input  logic               segment_sat,
  input  logic               segment_ovf,
  input  logic               segment_join,
  input  logic signed [37:0] source_my,
  input  logic signed [21:0] difference_x,
  input  logic signed [21:0] difference_y,
  input  logic signed [42:0] shifted_x,
  input  logic               hit_others,

  output logic [63:0]        write_word,
  output logic [63:0]        result_word
);

  localparam logic [1:0] KIND_ALLOC  = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_MERGE  = 2'd2;

  // --------------------------------------------------------------------------
  // Operation, ages 0 to 9
  // --------------------------------------------------------------------------
  // Each field goes only as far as its last use, since the copies are kept
  logic       stage_valid   [0:9];
  logic [1:0] stage_kind    [0:8];
  logic       stage_forward [0:8];

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 0; age <= 9; age++) begin
        stage_valid[age] <= 1'b0;
      end
      for (int age = 0; age <= 8; age++) begin
        stage_kind[age]    <= KIND_ALLOC;
        stage_forward[age] <= 1'b0;
      end
    end else begin
      stage_valid[0]   <= request_valid;
      stage_kind[0]    <= request_kind;
      stage_forward[0] <= request_forward;
      for (int age = 1; age <= 9; age++) begin
        stage_valid[age] <= stage_valid[age-1];
      end
      for (int age = 1; age <= 8; age++) begin
        stage_kind[age]    <= stage_kind[age-1];
        stage_forward[age] <= stage_forward[age-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age 2: base (source with the read value folded in) and small fields
  // --------------------------------------------------------------------------
  logic               merge_2;
  logic               fold_2;
  logic signed [44:0] read_mxy;
  logic [11:0]        read_peak;
  logic [11:0]        source_peak;
  logic [15:0]        fields_2;

  assign merge_2     = stage_kind[2] == KIND_MERGE;
  assign fold_2      = stage_kind[2] == KIND_UPDATE && !stage_forward[2];
  assign read_mxy    = read_word[44:0];
  assign read_peak   = read_word[56:45];
  assign source_peak = merge_2 ? read_peak : segment_peak;

  // Flags in bank order: cut, merged, ovf, sat
  always_comb begin
    fields_2[11:0] = (fold_2 && read_peak > source_peak) ? read_peak : source_peak;
    fields_2[12]   = (merge_2 ? read_word[57] : segment_sat) || (fold_2 && read_word[57]);
    fields_2[13]   = (merge_2 ? read_word[58] : segment_ovf) || (fold_2 && read_word[58]);
    fields_2[14]   = fold_2 && read_word[59];
    fields_2[15]   = (merge_2 ? read_word[60] : segment_join) || (fold_2 && read_word[60]);
  end

  // Offsets clamped at age 3 from the differences of slices 0 and 1, a cycle
  // after their subtraction
  function automatic logic [16:0] clamp(logic signed [21:0] difference);
    if (difference > 22'sd32767) begin
      return {1'b1, 16'sh7fff};
    end else if (difference < -22'sd32768) begin
      return {1'b1, 16'sh8000};
    end
    return {1'b0, difference[15:0]};
  endfunction

  logic signed [21:0] dx_difference;
  logic signed [21:0] dy_difference;
  logic               clamped_x;
  logic               clamped_y;
  logic signed [15:0] dx_held;
  logic signed [15:0] dy_held;

  assign {clamped_x, dx_held} = clamp(dx_difference);
  assign {clamped_y, dy_held} = clamp(dy_difference);

  logic [15:0] fields [3:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 3; age <= 8; age++) begin
        fields[age] <= '0;
      end
    end else begin
      fields[3] <= fields_2;
      fields[4] <= {fields[3][15:14], fields[3][13] || clamped_x || clamped_y, fields[3][12:0]};
      for (int age = 5; age <= 8; age++) begin
        fields[age] <= fields[age-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ages 3 and 4: base + dx my, high byte first; age 5: resolved
  // --------------------------------------------------------------------------
  logic signed [37:0] my_held;
  logic signed [44:0] source_held;
  logic signed [44:0] read_held;
  logic signed [15:0] dy_middle;
  logic signed [15:0] dy_second;
  logic [55:0]        cross_sum;
  logic [55:0]        cross_carry;
  logic signed [55:0] cross_6;
  logic [7:0]         cross_low_7;

  linker_digit_mac #(.WIDTH(56), .MULTIPLICAND_WIDTH(38)) u_first_product (
    .clk          (clk),
    .rst_n        (rst_n),
    .first        (stage_valid[3]),
    .second       (stage_valid[4]),
    .multiplicand (56'(my_held)),
    .offset       (dx_held),
    .early        (56'(source_held)),
    .early_low    (source_held[7:0]),
    .late         (56'(read_held)),
    .sum          (cross_sum),
    .carry        (cross_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      my_held   <= '0;
      dx_difference <= '0;
      dy_difference <= '0;
      source_held <= '0;
      read_held   <= '0;
      dy_middle <= '0;
      dy_second <= '0;
      cross_low_7 <= '0;
    end else begin
      if (stage_valid[2]) begin
        my_held   <= source_my;
        dx_difference <= difference_x;
        dy_difference <= difference_y;
        source_held <= merge_2 ? read_mxy : segment_mxy;
        read_held   <= fold_2 ? read_mxy : 45'sd0;
      end
      dy_middle <= dy_held;
      if (stage_valid[5]) begin
        dy_second <= dy_middle;
      end
      cross_low_7 <= cross_6[7:0];
    end
  end

  linker_split_sum #(.WIDTH(56)) u_cross (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .a      (cross_sum),
    .b      (cross_carry),
    .total  (cross_6)
  );

  // --------------------------------------------------------------------------
  // Ages 6 and 7: dy times mx + m0 dx, high byte first, with the rest added
  // in the low byte's cycle
  // --------------------------------------------------------------------------
  logic [58:0] total_sum;
  logic [58:0] total_carry;
  logic [44:0] old_source;
  logic [58:0] old_7;

  // At two cycles the operation before is saturating at age 9 now
  assign old_source = stage_valid[9] ? write_word[44:0] : result_word[44:0];
  assign old_7      = stage_forward[7] ? 59'($signed(old_source)) : 59'd0;

  linker_digit_mac #(.WIDTH(59), .MULTIPLICAND_WIDTH(43)) u_second_product (
    .clk          (clk),
    .rst_n        (rst_n),
    .first        (stage_valid[6]),
    .second       (stage_valid[7]),
    .multiplicand (59'(shifted_x)),
    .offset       (dy_second),
    .early        (59'(cross_6)),
    .early_low    (cross_low_7),
    .late         (old_7),
    .sum          (total_sum),
    .carry        (total_carry)
  );

  // --------------------------------------------------------------------------
  // Age 8: the exact sum and the small fields
  // --------------------------------------------------------------------------
  logic signed [58:0] exact_9;
  logic               forward_8;
  logic [11:0]        peak_8;
  logic [3:0]         flags_8;
  logic [11:0]        peak_9;
  logic [3:0]         flags_9;

  assign forward_8     = stage_forward[8];

  linker_split_sum #(.WIDTH(59), .LOW(30)) u_exact (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .a      (total_sum),
    .b      (total_carry),
    .total  (exact_9)
  );

  always_comb begin
    peak_8     = fields[8][11:0];
    flags_8    = fields[8][15:12];
    flags_8[2] = flags_8[2] || stage_kind[8] == KIND_MERGE;
    if (forward_8) begin
      peak_8     = (result_word[56:45] > peak_8) ? result_word[56:45] : peak_8;
      flags_8[0] = flags_8[0] || result_word[57];
      flags_8[1] = flags_8[1] || result_word[58];
      flags_8[2] = flags_8[2] || result_word[59];
      flags_8[3] = flags_8[3] || result_word[60];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_9  <= '0;
      flags_9 <= '0;
    end else begin
      peak_9  <= peak_8;
      flags_9 <= flags_8;
    end
  end

  // --------------------------------------------------------------------------
  // Age 9: saturation; the ovf bit takes the hits of every slice of the operation
  // --------------------------------------------------------------------------
  logic over_9;

  assign over_9     = exact_9[58:44] != {15{exact_9[58]}};
  assign write_word = {3'd0, flags_9[3], flags_9[2], flags_9[1] || over_9 || hit_others, flags_9[0], peak_9,
                       over_9 ? {exact_9[58], {44{!exact_9[58]}}} : exact_9[44:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_word <= '0;
    end else if (stage_valid[9]) begin
      result_word <= write_word;
    end
  end

endmodule
