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
  // Age 2: anchor, offset and operands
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

  // --------------------------------------------------------------------------
  // Carried to the add: source and read second moment, and the anchor
  // --------------------------------------------------------------------------
  logic [43:0] source_carry [3:7];
  logic [43:0] old_carry    [3:7];
  logic [19:0] anchor_carry [3:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 3; age <= 7; age++) begin
        source_carry[age] <= '0;
        old_carry[age]    <= '0;
      end
      for (int age = 3; age <= 8; age++) begin
        anchor_carry[age] <= '0;
      end
      last_anchor <= '0;
    end else begin
      source_carry[3] <= merge_2 ? read_second : segment_second;
      old_carry[3]    <= fold_2 ? read_second : 44'd0;
      anchor_carry[3] <= anchor_2;
      for (int age = 4; age <= 7; age++) begin
        source_carry[age] <= source_carry[age-1];
        old_carry[age]    <= old_carry[age-1];
      end
      for (int age = 4; age <= 8; age++) begin
        anchor_carry[age] <= anchor_carry[age-1];
      end
      if (stage_valid[2]) begin
        last_anchor <= anchor_2;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ages 3 and 4: m0 times the offset, one byte a cycle on one multiplier
  // --------------------------------------------------------------------------
  // The operands are held for both cycles, since operations come at most
  // every other cycle. The accumulators start from 2 first (and first) in the
  // low byte's cycle, so they hold 2 first + m0 offset and first + m0 offset.
  logic [25:0]        m0_held;
  logic signed [15:0] offset_held;
  logic signed [37:0] first_held;
  logic signed [8:0]  digit_1;
  logic signed [35:0] product_1;
  logic signed [43:0] shifted_1;
  logic signed [42:0] twice_acc;
  logic signed [42:0] term_acc;
  logic signed [42:0] twice_next;
  logic signed [42:0] term_next;

  assign digit_1   = stage_valid[4] ? 9'($signed(offset_held[15:8])) : $signed({1'b0, offset_held[7:0]});
  assign product_1 = $signed({1'b0, m0_held}) * digit_1;
  assign shifted_1 = stage_valid[4] ? $signed({product_1, 8'd0}) : 44'(product_1);

  always_comb begin
    if (stage_valid[4]) begin
      twice_next = twice_acc + 43'(shifted_1);
      term_next  = term_acc + 43'(shifted_1);
    end else begin
      twice_next = 43'(first_held) * 43'sd2 + 43'(shifted_1);
      term_next  = (AXIS == 0 ? 43'(first_held) : 43'sd0) + 43'(shifted_1);
    end
  end

  // --------------------------------------------------------------------------
  // Ages 5 and 6: the offset times 2 first + m0 offset, one byte a cycle
  // --------------------------------------------------------------------------
  logic signed [42:0] twice_held;
  logic signed [42:0] term_held;
  logic signed [15:0] offset_second;
  logic signed [8:0]  digit_2;
  logic signed [51:0] product_2;
  logic signed [51:0] low_2;
  logic signed [51:0] high_2;

  assign digit_2   = stage_valid[6] ? 9'($signed(offset_second[15:8])) : $signed({1'b0, offset_second[7:0]});
  assign product_2 = twice_held * digit_2;
  assign term      = term_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_held       <= '0;
      offset_held   <= '0;
      first_held    <= '0;
      twice_acc     <= '0;
      term_acc      <= '0;
      twice_held    <= '0;
      term_held     <= '0;
      offset_second <= '0;
      low_2         <= '0;
      high_2        <= '0;
    end else begin
      if (stage_valid[2]) begin
        m0_held     <= source_m0;
        offset_held <= offset;
        first_held  <= source_first;
      end
      if (stage_valid[3] || stage_valid[4]) begin
        twice_acc <= twice_next;
        term_acc  <= term_next;
      end
      if (stage_valid[4]) begin
        twice_held    <= twice_next;
        term_held     <= term_next;
        offset_second <= offset_held;
      end
      if (stage_valid[5]) begin
        low_2 <= product_2;
      end
      if (stage_valid[6]) begin
        high_2 <= product_2;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age 7: exact sum, age 8: saturation to the unsigned field
  // --------------------------------------------------------------------------
  logic signed [60:0] total_7;
  logic signed [60:0] total_8;
  logic [43:0]        old_7;
  logic               over_8;

  assign old_7   = stage_forward[7] ? result_word[43:0] : old_carry[7];
  assign total_7 = $signed({17'd0, source_carry[7]}) + $signed({17'd0, old_7}) + 61'(low_2)
                 + 61'($signed({high_2, 8'd0}));
  assign over_8  = total_8[60] || (total_8[59:44] != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_8     <= '0;
      result_word <= '0;
      hit         <= 1'b0;
    end else begin
      total_8 <= total_7;
      if (stage_valid[8]) begin
        result_word[63:44] <= anchor_carry[8];
        result_word[43:0]  <= total_8[60] ? 44'd0 : (over_8 ? {44{1'b1}} : total_8[43:0]);
        hit                <= over_8;
      end
    end
  end

endmodule
