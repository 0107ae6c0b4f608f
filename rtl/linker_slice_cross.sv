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
  // Operation, ages 0 to 6
  // --------------------------------------------------------------------------
  logic       stage_valid   [0:6];
  logic [1:0] stage_kind    [0:6];
  logic       stage_forward [0:6];

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 0; age <= 6; age++) begin
        stage_valid[age]   <= 1'b0;
        stage_kind[age]    <= KIND_ALLOC;
        stage_forward[age] <= 1'b0;
      end
    end else begin
      stage_valid[0]   <= request_valid;
      stage_kind[0]    <= request_kind;
      stage_forward[0] <= request_forward;
      for (int age = 1; age <= 6; age++) begin
        stage_valid[age]   <= stage_valid[age-1];
        stage_kind[age]    <= stage_kind[age-1];
        stage_forward[age] <= stage_forward[age-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age 2: base and small fields
  // --------------------------------------------------------------------------
  logic               merge_2;
  logic               fold_2;
  logic signed [44:0] read_mxy;
  logic [11:0]        read_peak;
  logic signed [45:0] base_2;
  logic [11:0]        source_peak;
  logic [15:0]        fields_2;

  assign merge_2     = stage_kind[2] == KIND_MERGE;
  assign fold_2      = stage_kind[2] == KIND_UPDATE && !stage_forward[2];
  assign read_mxy    = read_word[44:0];
  assign read_peak   = read_word[56:45];
  assign base_2      = 46'(merge_2 ? read_mxy : segment_mxy) + 46'(fold_2 ? read_mxy : 45'sd0);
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

  // --------------------------------------------------------------------------
  // Ages 3 and 4: dx times my, by bytes
  // --------------------------------------------------------------------------
  logic signed [37:0] my_3;
  logic signed [15:0] dx_3;
  logic signed [15:0] dy_3;
  logic signed [45:0] base_3;
  logic signed [37:0] my_4;
  logic signed [7:0]  dx_high_4;
  logic signed [15:0] dy_4;
  logic signed [47:0] sum_4;
  logic signed [54:0] sum_5;
  logic signed [15:0] dy_5;
  logic signed [56:0] sum_6;
  logic signed [42:0] shifted_6;
  logic signed [7:0]  dy_high_6;
  logic [15:0]        fields [3:6];

  logic signed [46:0] low_product_3;
  logic signed [45:0] high_product_4;
  logic signed [51:0] low_product_5;
  logic signed [50:0] high_product_6;
  logic signed [44:0] old_5;

  assign low_product_3  = my_3 * $signed({1'b0, dx_3[7:0]});
  assign high_product_4 = my_4 * dx_high_4;
  assign low_product_5  = shifted_x * $signed({1'b0, dy_5[7:0]});
  assign high_product_6 = shifted_6 * dy_high_6;
  assign old_5          = stage_forward[5] ? $signed(result_word[44:0]) : 45'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      my_3      <= '0;
      dx_3      <= '0;
      dy_3      <= '0;
      base_3    <= '0;
      my_4      <= '0;
      dx_high_4 <= '0;
      dy_4      <= '0;
      sum_4     <= '0;
      sum_5     <= '0;
      dy_5      <= '0;
      sum_6     <= '0;
      shifted_6 <= '0;
      dy_high_6 <= '0;
      for (int age = 3; age <= 6; age++) begin
        fields[age] <= '0;
      end
    end else begin
      my_3      <= source_my;
      dx_3      <= offset_x;
      dy_3      <= offset_y;
      base_3    <= base_2;
      fields[3]  <= fields_2;
      my_4      <= my_3;
      dx_high_4 <= dx_3[15:8];
      dy_4      <= dy_3;
      sum_4     <= 48'(base_3) + 48'(low_product_3);
      fields[4]  <= fields[3];
      sum_5     <= 55'(sum_4) + 55'($signed({high_product_4, 8'd0}));
      dy_5      <= dy_4;
      fields[5]  <= fields[4];
      sum_6     <= 57'(sum_5) + 57'(old_5) + 57'(low_product_5);
      shifted_6 <= shifted_x;
      dy_high_6 <= dy_5[15:8];
      fields[6]  <= fields[5];
    end
  end

  // --------------------------------------------------------------------------
  // Age 6: saturation, flags with the old value and result register
  // --------------------------------------------------------------------------
  // The ovf bit collects the saturation hits of slices 2 and 4, registered at
  // age 5, and of the old value, whose slice 0 and 1 hits are still held
  logic signed [59:0] total_6;
  logic               over_6;
  logic               forward_6;
  logic [11:0]        peak_6;
  logic [3:0]         flags_6;

  assign total_6   = 60'(sum_6) + 60'($signed({high_product_6, 8'd0}));
  assign over_6    = total_6[59:44] != {16{total_6[59]}};
  assign forward_6 = stage_forward[6];

  always_comb begin
    peak_6     = fields[6][11:0];
    flags_6    = fields[6][15:12];
    flags_6[1] = flags_6[1] || over_6 || hit_early;
    flags_6[2] = flags_6[2] || stage_kind[6] == KIND_MERGE;
    if (forward_6) begin
      peak_6     = (result_word[56:45] > peak_6) ? result_word[56:45] : peak_6;
      flags_6[0] = flags_6[0] || result_word[57];
      flags_6[1] = flags_6[1] || result_word[58] || hit_late;
      flags_6[2] = flags_6[2] || result_word[59];
      flags_6[3] = flags_6[3] || result_word[60];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_word <= '0;
    end else if (stage_valid[6]) begin
      result_word[44:0]  <= over_6 ? {total_6[59], {44{!total_6[59]}}} : total_6[44:0];
      result_word[56:45] <= peak_6;
      result_word[60:57] <= flags_6;
      result_word[63:61] <= '0;
    end
  end

endmodule
