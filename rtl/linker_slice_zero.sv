// ----------------------------------------------------------------------------
// linker_slice_zero.sv : bank slice of m0 and mx
// ----------------------------------------------------------------------------
module linker_slice_zero (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               request_valid,
  input  logic [1:0]         request_kind,
  input  logic               request_forward,

  input  logic [63:0]        read_word,
  input  logic [21:0]        segment_m0,
  input  logic signed [42:0] source_term,

  output logic [63:0]        write_word,
  output logic [63:0]        result_word,
  output logic               hit
);

  localparam logic [1:0] KIND_ALLOC  = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_MERGE  = 2'd2;

  // --------------------------------------------------------------------------
  // Operation, ages 0 to 9
  // --------------------------------------------------------------------------
  // Each field goes only as far as its last use, since the copies are kept
  logic       stage_valid   [0:9];
  logic [1:0] stage_kind    [0:2];
  logic       stage_forward [0:8];

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 0; age <= 9; age++) begin
        stage_valid[age] <= 1'b0;
      end
      for (int age = 0; age <= 2; age++) begin
        stage_kind[age] <= KIND_ALLOC;
      end
      for (int age = 0; age <= 8; age++) begin
        stage_forward[age] <= 1'b0;
      end
    end else begin
      stage_valid[0]   <= request_valid;
      stage_kind[0]    <= request_kind;
      stage_forward[0] <= request_forward;
      for (int age = 1; age <= 9; age++) begin
        stage_valid[age] <= stage_valid[age-1];
      end
      for (int age = 1; age <= 2; age++) begin
        stage_kind[age] <= stage_kind[age-1];
      end
      for (int age = 1; age <= 8; age++) begin
        stage_forward[age] <= stage_forward[age-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age 2: source and old value
  // --------------------------------------------------------------------------
  logic               merge_2;
  logic               fold_2;
  logic [25:0]        read_m0;
  logic signed [37:0] read_mx;
  logic [25:0]        source_m0;

  assign merge_2   = stage_kind[2] == KIND_MERGE;
  assign fold_2    = stage_kind[2] == KIND_UPDATE && !stage_forward[2];
  assign read_m0   = read_word[25:0];
  assign read_mx   = read_word[63:26];
  assign source_m0 = merge_2 ? read_m0 : {4'd0, segment_m0};

  // --------------------------------------------------------------------------
  // Ages 3 to 7: m0 carried, the read mx carried to the sum with mx + m0 dx
  // --------------------------------------------------------------------------
  // Slice 0 forms mx + m0 dx of the source for slice 3, and this slice takes
  // the same value at age 7 instead of forming it again
  logic [26:0]        base_m0    [3:8];
  logic signed [37:0] old_mx     [3:7];
  logic signed [42:0] term_7;
  logic [43:0]        mx_8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 3; age <= 8; age++) begin
        base_m0[age] <= '0;
      end
      for (int age = 3; age <= 7; age++) begin
        old_mx[age] <= '0;
      end
      term_7        <= '0;
    end else begin
      base_m0[3] <= {1'b0, source_m0} + {1'b0, fold_2 ? read_m0 : 26'd0};
      for (int age = 4; age <= 8; age++) begin
        base_m0[age] <= base_m0[age-1];
      end
      old_mx[3] <= fold_2 ? read_mx : 38'sd0;
      for (int age = 4; age <= 7; age++) begin
        old_mx[age] <= old_mx[age-1];
      end
      term_7        <= source_term;
    end
  end

  linker_split_sum #(.WIDTH(44)) u_mx (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .a      (44'(term_7)),
    .b      (44'(old_mx[7])),
    .total  (mx_8)
  );

  // --------------------------------------------------------------------------
  // Age 8: the forwarded old value, age 9: saturation
  // --------------------------------------------------------------------------
  logic [27:0]        total_m0;
  logic [27:0]        exact_m0_9;
  logic signed [44:0] exact_mx_9;
  logic               over_m0;
  logic               over_mx;

  assign total_m0 = {1'b0, base_m0[8]} + {2'd0, stage_forward[8] ? result_word[25:0] : 26'd0};

  linker_split_sum #(.WIDTH(45)) u_exact_mx (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .a      (45'($signed(mx_8))),
    .b      (45'(stage_forward[8] ? $signed(result_word[63:26]) : 38'sd0)),
    .total  (exact_mx_9)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exact_m0_9 <= '0;
    end else begin
      exact_m0_9 <= total_m0;
    end
  end

  assign over_m0    = exact_m0_9[27:26] != 2'b00;
  assign over_mx    = exact_mx_9[44:37] != {8{exact_mx_9[44]}};
  assign hit        = over_m0 || over_mx;
  assign write_word = {over_mx ? {exact_mx_9[44], {37{!exact_mx_9[44]}}} : exact_mx_9[37:0],
                       over_m0 ? {26{1'b1}} : exact_m0_9[25:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_word <= '0;
    end else if (stage_valid[9]) begin
      result_word <= write_word;
    end
  end

endmodule
