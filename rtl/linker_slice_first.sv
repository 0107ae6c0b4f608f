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

  output logic [63:0]        write_word,
  output logic [63:0]        result_word,
  output logic               hit
);

  localparam logic [1:0] KIND_ALLOC  = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_MERGE  = 2'd2;

  // --------------------------------------------------------------------------
  // Operation and its tag, ages 0 to 9
  // --------------------------------------------------------------------------
  // Each field goes only as far as its last use, since the copies are kept
  logic       stage_valid   [0:9];
  logic [1:0] stage_kind    [0:8];
  logic       stage_forward [0:8];
  logic [2:0] stage_tag     [0:8];

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 0; age <= 9; age++) begin
        stage_valid[age] <= 1'b0;
      end
      for (int age = 0; age <= 8; age++) begin
        stage_kind[age]    <= KIND_ALLOC;
        stage_forward[age] <= 1'b0;
        stage_tag[age]     <= '0;
      end
    end else begin
      stage_valid[0]   <= request_valid;
      stage_kind[0]    <= request_kind;
      stage_forward[0] <= request_forward;
      stage_tag[0]     <= request_tag;
      for (int age = 1; age <= 9; age++) begin
        stage_valid[age] <= stage_valid[age-1];
      end
      for (int age = 1; age <= 8; age++) begin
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
  logic [10:0]        base_count_2;
  logic [8:0]         base_revs_2;

  assign merge_2    = stage_kind[2] == KIND_MERGE;
  assign fold_2     = stage_kind[2] == KIND_UPDATE && !stage_forward[2];
  assign read_my    = read_word[37:0];
  assign read_count = read_word[47:38];
  assign read_revs  = read_word[55:48];
  assign read_tag   = read_word[58:56];

  assign base_count_2 = {1'b0, merge_2 ? read_count : segment_count} + {1'b0, fold_2 ? read_count : 10'd0};

  // revs spans the first to the last revolution with a segment, so an update
  // adds the age of the tag read, two through a seam entry. A merge extends the
  // absorbed span to the current revolution in the same way, which the
  // survivor's span already reaches, and keeps the longer of the two.
  always_comb begin
    if (merge_2 || fold_2) begin
      base_revs_2 = {1'b0, read_revs} + {6'd0, 3'(stage_tag[2] - read_tag)};
    end else if (stage_kind[2] == KIND_ALLOC) begin
      base_revs_2 = 9'd1;
    end else begin
      base_revs_2 = 9'd0;
    end
  end

  // The my base is added at age 3 from registered operands, since it is not
  // needed before age 8
  logic signed [37:0] source_my_3;
  logic signed [37:0] read_my_3;
  logic signed [38:0] base_my   [4:8];
  logic [10:0]        base_count [3:8];
  logic [8:0]         base_revs  [3:8];
  logic signed [42:0] m0_offset_7;
  logic signed [42:0] m0_offset_8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_my_3 <= '0;
      read_my_3   <= '0;
      for (int age = 4; age <= 8; age++) begin
        base_my[age] <= '0;
      end
      for (int age = 3; age <= 8; age++) begin
        base_count[age] <= '0;
        base_revs[age]  <= '0;
      end
      m0_offset_7 <= '0;
      m0_offset_8 <= '0;
    end else begin
      if (stage_valid[6]) begin
        m0_offset_7 <= m0_offset;
      end
      m0_offset_8   <= m0_offset_7;
      source_my_3   <= merge_2 ? read_my : 38'(segment_my);
      read_my_3     <= fold_2 ? read_my : 38'sd0;
      base_my[4]    <= 39'(source_my_3) + 39'(read_my_3);
      base_count[3] <= base_count_2;
      base_revs[3]  <= base_revs_2;
      for (int age = 5; age <= 8; age++) begin
        base_my[age] <= base_my[age-1];
      end
      for (int age = 4; age <= 8; age++) begin
        base_count[age] <= base_count[age-1];
        base_revs[age]  <= base_revs[age-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age 8: add of m0 dy and the old value, age 9: saturation
  // --------------------------------------------------------------------------
  logic               forward_8;
  logic               merge_8;
  logic signed [37:0] old_my;
  logic [9:0]         old_count;
  logic [7:0]         old_revs;
  logic [2:0]         old_tag;
  logic signed [44:0] total_my;
  logic [10:0]        total_count;
  logic [8:0]         total_revs;
  logic signed [44:0] exact_my_9;
  logic [10:0]        exact_count_9;
  logic [8:0]         exact_revs_9;
  logic [2:0]         tag_9;
  logic               over_my;

  assign forward_8 = stage_forward[8];
  assign merge_8   = stage_kind[8] == KIND_MERGE;
  assign old_my    = result_word[37:0];
  assign old_count = result_word[47:38];
  assign old_revs  = result_word[55:48];
  assign old_tag   = result_word[58:56];

  assign total_my    = 45'(base_my[8]) + 45'(m0_offset_8) + 45'(forward_8 ? old_my : 38'sd0);
  assign total_count = base_count[8] + (forward_8 ? {1'b0, old_count} : 11'd0);

  always_comb begin
    if (merge_8) begin
      total_revs = ({1'b0, old_revs} > base_revs[8]) ? {1'b0, old_revs} : base_revs[8];
    end else if (forward_8) begin
      total_revs = {1'b0, old_revs} + {6'd0, 3'(stage_tag[8] - old_tag)};
    end else begin
      total_revs = base_revs[8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exact_my_9    <= '0;
      exact_count_9 <= '0;
      exact_revs_9  <= '0;
      tag_9         <= '0;
    end else begin
      exact_my_9    <= total_my;
      exact_count_9 <= total_count;
      exact_revs_9  <= total_revs;
      tag_9         <= merge_8 ? old_tag : stage_tag[8];
    end
  end

  assign over_my    = exact_my_9[44:37] != {8{exact_my_9[44]}};
  assign hit        = over_my || exact_count_9[10] || exact_revs_9[8];
  assign write_word = {5'd0, tag_9, exact_revs_9[8] ? 8'd255 : exact_revs_9[7:0],
                       exact_count_9[10] ? 10'd1023 : exact_count_9[9:0],
                       over_my ? {exact_my_9[44], {37{!exact_my_9[44]}}} : exact_my_9[37:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_word <= '0;
    end else if (stage_valid[9]) begin
      result_word <= write_word;
    end
  end

endmodule
