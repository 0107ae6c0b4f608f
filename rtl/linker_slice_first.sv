// ----------------------------------------------------------------------------
// linker_slice_first.sv : bank slice of my, count, revs and tag
// ----------------------------------------------------------------------------
module linker_slice_first (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               request_valid,
  input  logic [1:0]         request_kind,
  input  logic               request_forward,
  input  logic [2:0]         request_tag,

  input  logic [63:0]        read_word,
  input  logic signed [33:0] segment_my,
  input  logic [9:0]         segment_count,
  input  logic signed [42:0] m0_offset,

  output logic [63:0]        result_word,
  output logic               hit
);

  localparam logic [1:0] KIND_ALLOC  = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_MERGE  = 2'd2;

  // --------------------------------------------------------------------------
  // Operation and its tag, ages 0 to 7
  // --------------------------------------------------------------------------
  logic       stage_valid   [0:7];
  logic [1:0] stage_kind    [0:7];
  logic       stage_forward [0:7];
  logic [2:0] stage_tag     [0:7];

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 0; age <= 7; age++) begin
        stage_valid[age]   <= 1'b0;
        stage_kind[age]    <= KIND_ALLOC;
        stage_forward[age] <= 1'b0;
        stage_tag[age]     <= '0;
      end
    end else begin
      stage_valid[0]   <= request_valid;
      stage_kind[0]    <= request_kind;
      stage_forward[0] <= request_forward;
      stage_tag[0]     <= request_tag;
      for (int age = 1; age <= 7; age++) begin
        stage_valid[age]   <= stage_valid[age-1];
        stage_kind[age]    <= stage_kind[age-1];
        stage_forward[age] <= stage_forward[age-1];
        stage_tag[age]     <= stage_tag[age-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age 2: base, with the read fields folded in for an update that does not forward
  // --------------------------------------------------------------------------
  logic               merge_2;
  logic               fold_2;
  logic signed [37:0] read_my;
  logic [9:0]         read_count;
  logic [7:0]         read_revs;
  logic [2:0]         read_tag;
  logic signed [38:0] base_my_2;
  logic [10:0]        base_count_2;
  logic [8:0]         base_revs_2;

  assign merge_2    = stage_kind[2] == KIND_MERGE;
  assign fold_2     = stage_kind[2] == KIND_UPDATE && !stage_forward[2];
  assign read_my    = read_word[37:0];
  assign read_count = read_word[47:38];
  assign read_revs  = read_word[55:48];
  assign read_tag   = read_word[58:56];

  assign base_my_2    = 39'(merge_2 ? read_my : 38'(segment_my)) + 39'(fold_2 ? read_my : 38'sd0);
  assign base_count_2 = {1'b0, merge_2 ? read_count : segment_count} + {1'b0, fold_2 ? read_count : 10'd0};

  // An allocation counts its first revolution, an update that forwards counts
  // its own at age 7 against the forwarded tag
  always_comb begin
    if (merge_2) begin
      base_revs_2 = {1'b0, read_revs};
    end else if (fold_2) begin
      base_revs_2 = {1'b0, read_revs} + {8'd0, read_tag != stage_tag[2]};
    end else if (stage_kind[2] == KIND_ALLOC) begin
      base_revs_2 = 9'd1;
    end else begin
      base_revs_2 = 9'd0;
    end
  end

  logic signed [38:0] base_my   [3:7];
  logic [10:0]        base_count [3:7];
  logic [8:0]         base_revs  [3:7];
  logic signed [42:0] m0_offset_7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 3; age <= 7; age++) begin
        base_my[age]    <= '0;
        base_count[age] <= '0;
        base_revs[age]  <= '0;
      end
      m0_offset_7 <= '0;
    end else begin
      if (stage_valid[6]) begin
        m0_offset_7 <= m0_offset;
      end
      base_my[3]    <= base_my_2;
      base_count[3] <= base_count_2;
      base_revs[3]  <= base_revs_2;
      for (int age = 4; age <= 7; age++) begin
        base_my[age]    <= base_my[age-1];
        base_count[age] <= base_count[age-1];
        base_revs[age]  <= base_revs[age-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age 7: add of m0 dy and the old value, saturation and result register
  // --------------------------------------------------------------------------
  logic               forward_7;
  logic               merge_7;
  logic signed [37:0] old_my;
  logic [9:0]         old_count;
  logic [7:0]         old_revs;
  logic [2:0]         old_tag;
  logic signed [44:0] total_my;
  logic [10:0]        total_count;
  logic [8:0]         total_revs;
  logic               over_my;

  assign forward_7 = stage_forward[7];
  assign merge_7   = stage_kind[7] == KIND_MERGE;
  assign old_my    = result_word[37:0];
  assign old_count = result_word[47:38];
  assign old_revs  = result_word[55:48];
  assign old_tag   = result_word[58:56];

  assign total_my    = 45'(base_my[7]) + 45'(m0_offset_7) + 45'(forward_7 ? old_my : 38'sd0);
  assign total_count = base_count[7] + (forward_7 ? {1'b0, old_count} : 11'd0);
  assign over_my     = total_my[44:37] != {8{total_my[44]}};

  always_comb begin
    if (merge_7) begin
      total_revs = {1'b0, (old_revs > base_revs[7][7:0]) ? old_revs : base_revs[7][7:0]};
    end else if (forward_7) begin
      total_revs = {1'b0, old_revs} + {8'd0, old_tag != stage_tag[7]};
    end else begin
      total_revs = base_revs[7];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_word <= '0;
      hit         <= 1'b0;
    end else if (stage_valid[7]) begin
      result_word[37:0]  <= over_my ? {total_my[44], {37{!total_my[44]}}} : total_my[37:0];
      result_word[47:38] <= total_count[10] ? 10'd1023 : total_count[9:0];
      result_word[55:48] <= total_revs[8] ? 8'd255 : total_revs[7:0];
      result_word[58:56] <= merge_7 ? old_tag : stage_tag[7];
      result_word[63:59] <= '0;
      hit                <= over_my || total_count[10] || total_revs[8];
    end
  end

endmodule
