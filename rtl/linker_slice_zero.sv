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
  // Operation, ages 0 to 5
  // --------------------------------------------------------------------------
  logic       stage_valid   [0:5];
  logic [1:0] stage_kind    [0:5];
  logic       stage_forward [0:5];

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 0; age <= 5; age++) begin
        stage_valid[age]   <= 1'b0;
        stage_kind[age]    <= KIND_ALLOC;
        stage_forward[age] <= 1'b0;
      end
    end else begin
      stage_valid[0]   <= request_valid;
      stage_kind[0]    <= request_kind;
      stage_forward[0] <= request_forward;
      for (int age = 1; age <= 5; age++) begin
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
  // Ages 3 and 4: m0 times dx, by bytes
  // --------------------------------------------------------------------------
  logic [25:0]        m0_3;
  logic signed [15:0] offset_3;
  logic [26:0]        base_m0_3;
  logic signed [38:0] base_mx_3;
  logic [33:0]        low_3;
  logic signed [40:0] sum_4;
  logic [25:0]        m0_4;
  logic signed [7:0]  high_4;
  logic [26:0]        base_m0_4;
  logic signed [34:0] high_product_4;
  logic signed [43:0] sum_5;
  logic [26:0]        base_m0_5;

  assign low_3          = m0_3 * offset_3[7:0];
  assign high_product_4 = $signed({1'b0, m0_4}) * high_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_3      <= '0;
      offset_3  <= '0;
      base_m0_3 <= '0;
      base_mx_3 <= '0;
      sum_4     <= '0;
      m0_4      <= '0;
      high_4    <= '0;
      base_m0_4 <= '0;
      sum_5     <= '0;
      base_m0_5 <= '0;
    end else begin
      m0_3      <= source_m0;
      offset_3  <= offset;
      base_m0_3 <= {1'b0, source_m0} + {1'b0, fold_2 ? read_m0 : 26'd0};
      base_mx_3 <= 39'(source_mx) + 39'(fold_2 ? read_mx : 38'sd0);
      sum_4     <= 41'(base_mx_3) + $signed({7'd0, low_3});
      m0_4      <= m0_3;
      high_4    <= offset_3[15:8];
      base_m0_4 <= base_m0_3;
      sum_5     <= 44'(sum_4) + 44'($signed({high_product_4, 8'd0}));
      base_m0_5 <= base_m0_4;
    end
  end

  // --------------------------------------------------------------------------
  // Age 5: old value, saturation and result register
  // --------------------------------------------------------------------------
  logic [27:0]        total_m0;
  logic signed [44:0] total_mx;
  logic               over_m0;
  logic               over_mx;

  assign total_m0 = {1'b0, base_m0_5} + {2'd0, stage_forward[5] ? result_word[25:0] : 26'd0};
  assign total_mx = 45'(sum_5) + 45'(stage_forward[5] ? $signed(result_word[63:26]) : 38'sd0);
  assign over_m0  = total_m0[27:26] != 2'b00;
  assign over_mx  = total_mx[44:37] != {8{total_mx[44]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_word <= '0;
      hit         <= 1'b0;
    end else if (stage_valid[5]) begin
      result_word[25:0]  <= over_m0 ? {26{1'b1}} : total_m0[25:0];
      result_word[63:26] <= over_mx ? {total_mx[44], {37{!total_mx[44]}}} : total_mx[37:0];
      hit                <= over_m0 || over_mx;
    end
  end

endmodule
