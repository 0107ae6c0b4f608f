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
  input  logic signed [33:0] segment_mx,
  input  logic signed [15:0] offset,

  output logic [63:0]        result_word,
  output logic               hit
);

  localparam logic [1:0] KIND_ALLOC  = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_MERGE  = 2'd2;

  // --------------------------------------------------------------------------
  // Operation, ages 0 to 7
  // --------------------------------------------------------------------------
  logic       stage_valid   [0:7];
  logic [1:0] stage_kind    [0:7];
  logic       stage_forward [0:7];

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 0; age <= 7; age++) begin
        stage_valid[age]   <= 1'b0;
        stage_kind[age]    <= KIND_ALLOC;
        stage_forward[age] <= 1'b0;
      end
    end else begin
      stage_valid[0]   <= request_valid;
      stage_kind[0]    <= request_kind;
      stage_forward[0] <= request_forward;
      for (int age = 1; age <= 7; age++) begin
        stage_valid[age]   <= stage_valid[age-1];
        stage_kind[age]    <= stage_kind[age-1];
        stage_forward[age] <= stage_forward[age-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age 2: source and base
  // --------------------------------------------------------------------------
  logic               merge_2;
  logic               fold_2;
  logic [25:0]        read_m0;
  logic signed [37:0] read_mx;
  logic [25:0]        source_m0;
  logic signed [37:0] source_mx;

  assign merge_2   = stage_kind[2] == KIND_MERGE;
  assign fold_2    = stage_kind[2] == KIND_UPDATE && !stage_forward[2];
  assign read_m0   = read_word[25:0];
  assign read_mx   = read_word[63:26];
  assign source_m0 = merge_2 ? read_m0 : {4'd0, segment_m0};
  assign source_mx = merge_2 ? read_mx : 38'(segment_mx);

  // --------------------------------------------------------------------------
  // Ages 3 and 4: m0 times dx, one byte a cycle on one multiplier
  // --------------------------------------------------------------------------
  logic [25:0]        m0_held;
  logic signed [15:0] offset_held;
  logic signed [8:0]  digit;
  logic signed [35:0] product;
  logic signed [43:0] shifted;
  logic signed [43:0] sum_acc;
  logic signed [43:0] sum_next;
  logic [26:0]        base_m0 [3:7];
  logic signed [43:0] sum_carry [5:7];

  assign digit    = stage_valid[4] ? 9'($signed(offset_held[15:8])) : $signed({1'b0, offset_held[7:0]});
  assign product  = $signed({1'b0, m0_held}) * digit;
  assign shifted  = stage_valid[4] ? $signed({product, 8'd0}) : 44'(product);
  logic signed [37:0] source_mx_held;
  logic signed [37:0] old_mx_held;

  assign sum_next = (stage_valid[4] ? sum_acc : 44'(source_mx_held) + 44'(old_mx_held)) + shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_held        <= '0;
      offset_held    <= '0;
      source_mx_held <= '0;
      old_mx_held    <= '0;
      sum_acc        <= '0;
      for (int age = 3; age <= 7; age++) begin
        base_m0[age] <= '0;
      end
      for (int age = 5; age <= 7; age++) begin
        sum_carry[age] <= '0;
      end
    end else begin
      if (stage_valid[2]) begin
        m0_held        <= source_m0;
        offset_held    <= offset;
        source_mx_held <= source_mx;
        old_mx_held    <= fold_2 ? read_mx : 38'sd0;
      end
      if (stage_valid[3] || stage_valid[4]) begin
        sum_acc <= sum_next;
      end
      base_m0[3] <= {1'b0, source_m0} + {1'b0, fold_2 ? read_m0 : 26'd0};
      for (int age = 4; age <= 7; age++) begin
        base_m0[age] <= base_m0[age-1];
      end
      sum_carry[5] <= sum_next;
      sum_carry[6] <= sum_carry[5];
      sum_carry[7] <= sum_carry[6];
    end
  end

  // --------------------------------------------------------------------------
  // Age 7: old value, saturation and result register
  // --------------------------------------------------------------------------
  logic [27:0]        total_m0;
  logic signed [44:0] total_mx;
  logic               over_m0;
  logic               over_mx;

  assign total_m0 = {1'b0, base_m0[7]} + {2'd0, stage_forward[7] ? result_word[25:0] : 26'd0};
  assign total_mx = 45'(sum_carry[7]) + 45'(stage_forward[7] ? $signed(result_word[63:26]) : 38'sd0);
  assign over_m0  = total_m0[27:26] != 2'b00;
  assign over_mx  = total_mx[44:37] != {8{total_mx[44]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_word <= '0;
      hit         <= 1'b0;
    end else if (stage_valid[7]) begin
      result_word[25:0]  <= over_m0 ? {26{1'b1}} : total_m0[25:0];
      result_word[63:26] <= over_mx ? {total_mx[44], {37{!total_mx[44]}}} : total_mx[37:0];
      hit                <= over_m0 || over_mx;
    end
  end

endmodule
