// ----------------------------------------------------------------------------
// linker_slice_square.sv : bank slice of a second moment and anchor half
// ----------------------------------------------------------------------------
module linker_slice_square #(
  parameter int AXIS = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               request_valid,
  input  logic [1:0]         request_kind,
  input  logic               request_forward,

  input  logic [63:0]        read_word,
  input  logic signed [20:0] segment_reference,
  input  logic [43:0]        segment_second,
  input  logic [25:0]        source_m0,
  input  logic signed [37:0] source_first,

  output logic signed [15:0] offset,
  output logic               offset_clamped,
  output logic signed [42:0] term,
  output logic [63:0]        result_word,
  output logic               hit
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
  // Age 2: anchor, offset and base
  // --------------------------------------------------------------------------
  logic               alloc_2;
  logic               merge_2;
  logic               fold_2;
  logic [19:0]        read_anchor;
  logic [43:0]        read_second;
  logic [19:0]        last_anchor;
  logic [19:0]        anchor_2;
  logic signed [20:0] reference_2;
  logic signed [21:0] difference_2;
  logic [44:0]        base_2;

  assign alloc_2     = stage_kind[2] == KIND_ALLOC;
  assign merge_2     = stage_kind[2] == KIND_MERGE;
  assign fold_2      = stage_kind[2] == KIND_UPDATE && !stage_forward[2];
  assign read_second = read_word[43:0];
  assign read_anchor = read_word[63:44];

  // An operation that forwards takes the anchor of the one before it, whose
  // write may not have reached the bank yet
  always_comb begin
    if (alloc_2) begin
      anchor_2 = segment_reference[20:1];
    end else if (stage_forward[2]) begin
      anchor_2 = last_anchor;
    end else begin
      anchor_2 = read_anchor;
    end
  end

  assign reference_2  = merge_2 ? $signed({read_anchor, 1'b0}) : segment_reference;
  assign difference_2 = 22'(reference_2) - $signed({anchor_2[19], anchor_2, 1'b0});

  always_comb begin
    offset_clamped = 1'b1;
    if (difference_2 > 22'sd32767) begin
      offset = 16'sh7fff;
    end else if (difference_2 < -22'sd32768) begin
      offset = -16'sh8000;
    end else begin
      offset         = difference_2[15:0];
      offset_clamped = 1'b0;
    end
  end

  assign base_2 = {1'b0, merge_2 ? read_second : segment_second} + {1'b0, fold_2 ? read_second : 44'd0};

  // --------------------------------------------------------------------------
  // Ages 3 and 4: m0 times the offset, by bytes
  // --------------------------------------------------------------------------
  logic signed [15:0] offset_3;
  logic [25:0]        m0_3;
  logic signed [37:0] first_3;
  logic [44:0]        base_3;
  logic [19:0]        anchor_3;
  logic [33:0]        low_3;
  logic [33:0]        low_4;
  logic [25:0]        m0_4;
  logic signed [37:0] first_4;
  logic signed [15:0] offset_4;
  logic [44:0]        base_4;
  logic [19:0]        anchor_4;
  logic signed [7:0]  high_4;
  logic signed [34:0] high_product_4;
  logic signed [41:0] m0_offset_4;

  assign low_3 = m0_3 * offset_3[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_anchor <= '0;
      offset_3    <= '0;
      m0_3        <= '0;
      first_3     <= '0;
      base_3      <= '0;
      anchor_3    <= '0;
      low_4       <= '0;
      m0_4        <= '0;
      first_4     <= '0;
      offset_4    <= '0;
      base_4      <= '0;
      anchor_4    <= '0;
    end else begin
      if (stage_valid[2]) begin
        last_anchor <= anchor_2;
      end
      offset_3 <= offset;
      m0_3     <= source_m0;
      first_3  <= source_first;
      base_3   <= base_2;
      anchor_3 <= anchor_2;
      low_4    <= low_3;
      m0_4     <= m0_3;
      first_4  <= first_3;
      offset_4 <= offset_3;
      base_4   <= base_3;
      anchor_4 <= anchor_3;
    end
  end

  assign high_4         = offset_4[15:8];
  assign high_product_4 = $signed({1'b0, m0_4}) * high_4;
  assign m0_offset_4    = 42'($signed({8'd0, low_4})) + 42'($signed({high_product_4, 8'd0}));

  // --------------------------------------------------------------------------
  // Ages 5 and 6: the offset times 2 first + m0 offset, by bytes
  // --------------------------------------------------------------------------
  logic signed [42:0] twice_5;
  logic signed [42:0] term_5;
  logic signed [15:0] offset_5;
  logic [44:0]        base_5;
  logic [19:0]        anchor_5;
  logic [43:0]        old_5;
  logic signed [52:0] sum_5;
  logic signed [52:0] sum_6;
  logic signed [42:0] twice_6;
  logic signed [7:0]  high_6;
  logic [19:0]        anchor_6;
  logic signed [8:0]  low_5;
  logic signed [51:0] low_product_5;
  logic signed [50:0] high_product_6;
  logic signed [59:0] total_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twice_5  <= '0;
      term_5   <= '0;
      offset_5 <= '0;
      base_5   <= '0;
      anchor_5 <= '0;
      sum_6    <= '0;
      twice_6  <= '0;
      high_6   <= '0;
      anchor_6 <= '0;
    end else begin
      twice_5  <= 43'(first_4) * 43'sd2 + 43'(m0_offset_4);
      term_5   <= AXIS == 0 ? 43'(first_4) + 43'(m0_offset_4) : 43'(m0_offset_4);
      offset_5 <= offset_4;
      base_5   <= base_4;
      anchor_5 <= anchor_4;
      sum_6    <= sum_5;
      twice_6  <= twice_5;
      high_6   <= offset_5[15:8];
      anchor_6 <= anchor_5;
    end
  end

  assign term    = term_5;
  assign old_5   = stage_forward[5] ? result_word[43:0] : 44'd0;
  assign low_5          = $signed({1'b0, offset_5[7:0]});
  assign low_product_5  = twice_5 * low_5;
  assign sum_5          = $signed({8'd0, base_5}) + $signed({9'd0, old_5}) + 53'(low_product_5);
  assign high_product_6 = twice_6 * high_6;
  assign total_6        = 60'(sum_6) + 60'($signed({high_product_6, 8'd0}));

  // --------------------------------------------------------------------------
  // Result register, saturated to the unsigned field
  // --------------------------------------------------------------------------
  logic over_6;

  assign over_6 = total_6[59] || (total_6[58:44] != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_word <= '0;
      hit         <= 1'b0;
    end else if (stage_valid[6]) begin
      result_word[63:44] <= anchor_6;
      result_word[43:0]  <= total_6[59] ? 44'd0 : (over_6 ? {44{1'b1}} : total_6[43:0]);
      hit                <= over_6;
    end
  end

endmodule
