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

  output logic signed [21:0] difference,
  output logic signed [42:0] term,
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
  logic       stage_forward [0:7];

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 0; age <= 9; age++) begin
        stage_valid[age] <= 1'b0;
      end
      for (int age = 0; age <= 2; age++) begin
        stage_kind[age] <= KIND_ALLOC;
      end
      for (int age = 0; age <= 7; age++) begin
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
      for (int age = 1; age <= 7; age++) begin
        stage_forward[age] <= stage_forward[age-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age 2: anchor, offset difference and operands
  // --------------------------------------------------------------------------
  logic               alloc_2;
  logic               merge_2;
  logic               fold_2;
  logic [19:0]        read_anchor;
  logic [43:0]        read_second;
  logic [19:0]        last_anchor;
  logic [19:0]        anchor_2;
  logic signed [20:0] reference_2;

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
  assign difference   = 22'(reference_2) - $signed({anchor_2[19], anchor_2, 1'b0});

  // --------------------------------------------------------------------------
  // Carried values: the base (source with the read value folded in) and the anchor
  // --------------------------------------------------------------------------
  logic [43:0] source_3;
  logic [43:0] read_3;
  logic [44:0] base_4;
  logic [44:0] base_carry   [5:6];
  logic [7:0]  base_low_7;
  logic [19:0] anchor_carry [3:9];

  linker_split_sum #(.WIDTH(45)) u_base (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .a      ({1'b0, source_3}),
    .b      ({1'b0, read_3}),
    .total  (base_4)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_3 <= '0;
      read_3   <= '0;
      for (int age = 5; age <= 6; age++) begin
        base_carry[age] <= '0;
      end
      base_low_7 <= '0;
      for (int age = 3; age <= 9; age++) begin
        anchor_carry[age] <= '0;
      end
      last_anchor <= '0;
    end else begin
      source_3        <= merge_2 ? read_second : segment_second;
      read_3          <= fold_2 ? read_second : 44'd0;
      anchor_carry[3] <= anchor_2;
      base_carry[5]   <= base_4;
      base_carry[6]   <= base_carry[5];
      base_low_7 <= base_carry[6][7:0];
      for (int age = 4; age <= 9; age++) begin
        anchor_carry[age] <= anchor_carry[age-1];
      end
      if (stage_valid[2]) begin
        last_anchor <= anchor_2;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ages 3 and 4: m0 times the offset, high byte first
  // --------------------------------------------------------------------------
  // The operands are held for both cycles, since operations come at most every
  // other cycle. The difference is clamped to the offset only here, which
  // takes the clamp out of the subtraction's cycle.
  logic [25:0]        m0_held;
  logic signed [21:0] difference_held;
  logic signed [15:0] offset_held;

  always_comb begin
    if (difference_held > 22'sd32767) begin
      offset_held = 16'sh7fff;
    end else if (difference_held < -22'sd32768) begin
      offset_held = -16'sh8000;
    end else begin
      offset_held = difference_held[15:0];
    end
  end
  logic signed [37:0] first_held;
  logic [43:0]        m0_offset_sum;
  logic [43:0]        m0_offset_carry;

  linker_digit_mac #(.WIDTH(44), .MULTIPLICAND_WIDTH(27)) u_first_product (
    .clk          (clk),
    .rst_n        (rst_n),
    .first        (stage_valid[3]),
    .second       (stage_valid[4]),
    .multiplicand ({18'd0, m0_held}),
    .offset       (offset_held),
    .early        (44'd0),
    .early_low    (8'd0),
    .late         (44'd0),
    .sum          (m0_offset_sum),
    .carry        (m0_offset_carry)
  );

  // --------------------------------------------------------------------------
  // Age 5: 2 first + m0 offset, and first + m0 offset or m0 offset alone
  // --------------------------------------------------------------------------
  logic [43:0]        first_extended;
  logic [43:0]        twice_sum_5;
  logic [43:0]        twice_carry_5;
  logic [43:0]        term_sum_5;
  logic [43:0]        term_carry_5;
  logic [43:0]        term_extra_5;
  logic signed [42:0] twice_held;
  logic signed [42:0] term_held;
  logic signed [15:0] offset_middle;
  logic signed [15:0] offset_second;
  logic signed [37:0] first_middle;

  assign first_extended = 44'(first_middle);
  assign twice_sum_5    = (first_extended << 1) ^ m0_offset_sum ^ m0_offset_carry;
  assign twice_carry_5  = (((first_extended << 1) & m0_offset_sum) | ((first_extended << 1) & m0_offset_carry)
                         | (m0_offset_sum & m0_offset_carry)) << 1;
  assign term_extra_5   = AXIS == 0 ? first_extended : 44'd0;
  assign term_sum_5     = term_extra_5 ^ m0_offset_sum ^ m0_offset_carry;
  assign term_carry_5   = ((term_extra_5 & m0_offset_sum) | (term_extra_5 & m0_offset_carry)
                         | (m0_offset_sum & m0_offset_carry)) << 1;
  assign term           = term_held;

  linker_split_sum #(.WIDTH(43)) u_twice (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (stage_valid[5]),
    .a      (twice_sum_5[42:0]),
    .b      (twice_carry_5[42:0]),
    .total  (twice_held)
  );

  linker_split_sum #(.WIDTH(43)) u_term (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (stage_valid[5]),
    .a      (term_sum_5[42:0]),
    .b      (term_carry_5[42:0]),
    .total  (term_held)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_held         <= '0;
      difference_held <= '0;
      first_held    <= '0;
      offset_middle <= '0;
      offset_second <= '0;
      first_middle  <= '0;
    end else begin
      if (stage_valid[2]) begin
        m0_held         <= source_m0;
        difference_held <= difference;
        first_held  <= source_first;
      end
      offset_middle <= offset_held;
      first_middle  <= first_held;
      if (stage_valid[5]) begin
        offset_second <= offset_middle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ages 6 and 7: the offset times 2 first + m0 offset, high byte first, with
  // the base added in the low byte's cycle
  // --------------------------------------------------------------------------
  logic [58:0] total_sum;
  logic [58:0] total_carry;
  logic [43:0] old_source;
  logic [58:0] old_7;

  // An operation that forwards follows the one before it by two cycles or more.
  // At two, that one is saturating at age 9 now, and its word is taken from
  // there, else from the result register.
  assign old_source = stage_valid[9] ? write_word[43:0] : result_word[43:0];
  assign old_7      = stage_forward[7] ? {15'd0, old_source} : 59'd0;

  linker_digit_mac #(.WIDTH(59), .MULTIPLICAND_WIDTH(43)) u_second_product (
    .clk          (clk),
    .rst_n        (rst_n),
    .first        (stage_valid[6]),
    .second       (stage_valid[7]),
    .multiplicand (59'(twice_held)),
    .offset       (offset_second),
    .early        ({14'd0, base_carry[6]}),
    .early_low    (base_low_7),
    .late         (old_7),
    .sum          (total_sum),
    .carry        (total_carry)
  );

  // --------------------------------------------------------------------------
  // Age 8: the exact sum, age 9: saturation
  // --------------------------------------------------------------------------
  logic signed [58:0] exact_9;

  linker_split_sum #(.WIDTH(59), .LOW(30)) u_exact (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .a      (total_sum),
    .b      (total_carry),
    .total  (exact_9)
  );

  // The bank takes the saturated word at age 9 straight from this logic, and
  // the result register keeps it for an operation that forwards
  assign hit          = exact_9[58] || (exact_9[57:44] != '0);
  assign write_word   = {anchor_carry[9], exact_9[58] ? 44'd0 : (hit ? {44{1'b1}} : exact_9[43:0])};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_word <= '0;
    end else if (stage_valid[9]) begin
      result_word <= write_word;
    end
  end

endmodule
