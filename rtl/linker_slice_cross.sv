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
  input  logic signed [15:0] offset_x,
  input  logic               clamped_x,
  input  logic signed [15:0] offset_y,
  input  logic               clamped_y,
  input  logic signed [42:0] shifted_x,
  input  logic               hit_early,
  input  logic               hit_late,

  output logic [63:0]        result_word
);

  localparam logic [1:0] KIND_ALLOC  = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_MERGE  = 2'd2;

  // --------------------------------------------------------------------------
  // Operation, ages 0 to 8
  // --------------------------------------------------------------------------
  logic       stage_valid   [0:8];
  logic [1:0] stage_kind    [0:8];
  logic       stage_forward [0:8];

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 0; age <= 8; age++) begin
        stage_valid[age]   <= 1'b0;
        stage_kind[age]    <= KIND_ALLOC;
        stage_forward[age] <= 1'b0;
      end
    end else begin
      stage_valid[0]   <= request_valid;
      stage_kind[0]    <= request_kind;
      stage_forward[0] <= request_forward;
      for (int age = 1; age <= 8; age++) begin
        stage_valid[age]   <= stage_valid[age-1];
        stage_kind[age]    <= stage_kind[age-1];
        stage_forward[age] <= stage_forward[age-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age 2: source, old value and small fields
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
    fields_2[13]   = (merge_2 ? read_word[58] : segment_ovf) || (fold_2 && read_word[58])
                  || clamped_x || clamped_y;
    fields_2[14]   = fold_2 && read_word[59];
    fields_2[15]   = (merge_2 ? read_word[60] : segment_join) || (fold_2 && read_word[60]);
  end

  logic signed [44:0] source_carry [3:7];
  logic signed [44:0] old_carry    [3:7];
  logic [15:0]        fields       [3:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 3; age <= 7; age++) begin
        source_carry[age] <= '0;
        old_carry[age]    <= '0;
      end
      for (int age = 3; age <= 8; age++) begin
        fields[age] <= '0;
      end
    end else begin
      source_carry[3] <= merge_2 ? read_mxy : segment_mxy;
      old_carry[3]    <= fold_2 ? read_mxy : 45'sd0;
      fields[3]       <= fields_2;
      for (int age = 4; age <= 7; age++) begin
        source_carry[age] <= source_carry[age-1];
        old_carry[age]    <= old_carry[age-1];
      end
      for (int age = 4; age <= 8; age++) begin
        fields[age] <= fields[age-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ages 3 and 4: dx times my, ages 5 and 6: dy times mx + m0 dx, a byte a cycle
  // --------------------------------------------------------------------------
  logic signed [37:0] my_held;
  logic signed [15:0] dx_held;
  logic signed [15:0] dy_held;
  logic signed [15:0] dy_second;
  logic signed [8:0]  digit_1;
  logic signed [46:0] product_1;
  logic signed [54:0] shifted_1;
  logic signed [54:0] cross_acc;
  logic signed [54:0] cross_next;
  logic signed [54:0] cross_carry [5:7];
  logic signed [8:0]  digit_2;
  logic signed [51:0] product_2;
  logic signed [51:0] low_2;
  logic signed [51:0] high_2;

  assign digit_1    = stage_valid[4] ? 9'($signed(dx_held[15:8])) : $signed({1'b0, dx_held[7:0]});
  assign product_1  = my_held * digit_1;
  assign shifted_1  = stage_valid[4] ? 55'($signed({product_1, 8'd0})) : 55'(product_1);
  assign cross_next = (stage_valid[4] ? cross_acc : 55'sd0) + shifted_1;
  assign digit_2    = stage_valid[6] ? 9'($signed(dy_second[15:8])) : $signed({1'b0, dy_second[7:0]});
  assign product_2  = shifted_x * digit_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      my_held   <= '0;
      dx_held   <= '0;
      dy_held   <= '0;
      dy_second <= '0;
      cross_acc <= '0;
      low_2     <= '0;
      high_2    <= '0;
      for (int age = 5; age <= 7; age++) begin
        cross_carry[age] <= '0;
      end
    end else begin
      if (stage_valid[2]) begin
        my_held <= source_my;
        dx_held <= offset_x;
        dy_held <= offset_y;
      end
      if (stage_valid[3] || stage_valid[4]) begin
        cross_acc <= cross_next;
      end
      if (stage_valid[4]) begin
        dy_second <= dy_held;
      end
      if (stage_valid[5]) begin
        low_2 <= product_2;
      end
      if (stage_valid[6]) begin
        high_2 <= product_2;
      end
      cross_carry[5] <= cross_next;
      cross_carry[6] <= cross_carry[5];
      cross_carry[7] <= cross_carry[6];
    end
  end

  // --------------------------------------------------------------------------
  // Age 7: exact sum, age 8: saturation, flags and result register
  // --------------------------------------------------------------------------
  // The ovf bit collects the saturation hits of slices 2 and 4, registered at
  // age 7, and of the old value, whose slice 0 and 1 hits are still held
  logic signed [44:0] old_7;
  logic signed [60:0] total_7;
  logic signed [60:0] total_8;
  logic               over_8;
  logic               forward_8;
  logic [11:0]        peak_8;
  logic [3:0]         flags_8;

  assign old_7     = stage_forward[7] ? $signed(result_word[44:0]) : old_carry[7];
  assign total_7   = 61'(source_carry[7]) + 61'(old_7) + 61'(cross_carry[7]) + 61'(low_2)
                   + 61'($signed({high_2, 8'd0}));
  assign over_8    = total_8[60:44] != {17{total_8[60]}};
  assign forward_8 = stage_forward[8];

  always_comb begin
    peak_8     = fields[8][11:0];
    flags_8    = fields[8][15:12];
    flags_8[1] = flags_8[1] || over_8 || hit_early;
    flags_8[2] = flags_8[2] || stage_kind[8] == KIND_MERGE;
    if (forward_8) begin
      peak_8     = (result_word[56:45] > peak_8) ? result_word[56:45] : peak_8;
      flags_8[0] = flags_8[0] || result_word[57];
      flags_8[1] = flags_8[1] || result_word[58] || hit_late;
      flags_8[2] = flags_8[2] || result_word[59];
      flags_8[3] = flags_8[3] || result_word[60];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_8     <= '0;
      result_word <= '0;
    end else begin
      total_8 <= total_7;
      if (stage_valid[8]) begin
        result_word[44:0]  <= over_8 ? {total_8[60], {44{!total_8[60]}}} : total_8[44:0];
        result_word[56:45] <= peak_8;
        result_word[60:57] <= flags_8;
        result_word[63:61] <= '0;
      end
    end
  end

endmodule
