// ----------------------------------------------------------------------------
// linker_digit_mac.sv : offset product by bytes, in carry-save form
// ----------------------------------------------------------------------------
module linker_digit_mac #(
  parameter int WIDTH              = 44,
  parameter int MULTIPLICAND_WIDTH = WIDTH - 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             first,
  input  logic             second,
  input  logic [WIDTH-1:0] multiplicand,
  input  logic [15:0]      offset,
  input  logic [WIDTH-1:0] early,
  input  logic [7:0]       early_low,
  input  logic [WIDTH-1:0] late,

  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // The offset is recoded into eight radix-4 digits, the high four in the first
  // cycle and the low four in the second, which shifts the partial sum by eight.
  // Sum and carry are never resolved here, so every cycle is a short chain of
  // 3:2 counters. The ones that the inverted rows need sit in bits 0 to 6,
  // where the shifted sum has zeros, so they share its row.
  //
  // The early value goes in without its low byte in the first cycle, and its
  // low byte (early_low, the same bits) fills the zero low byte of the shifted
  // carry in the second, so it takes no row of its own. The late value is
  // added in the second cycle.
  localparam int ROWS = 7;

  // The multiplicand is the sign extension of its low MULTIPLICAND_WIDTH bits.
  // Each row is cut to the width of twice that value with its sign bit
  // inverted, which adds 2^(SELECT-1) for each row. The first cycle starts
  // from the negated excess of both cycles, in the high bits of the sum row.
  localparam int          SELECT = MULTIPLICAND_WIDTH + 1;
  localparam logic [63:0] EXCESS = (64'd85 << MULTIPLICAND_WIDTH) + (64'd85 << (MULTIPLICAND_WIDTH - 8));
  localparam logic [WIDTH-1:0] START = WIDTH'(-EXCESS);

  logic [8:0]       window;
  logic [WIDTH-1:0] row [ROWS];
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  assign window = first ? offset[15:7] : {offset[7:0], 1'b0};

  always_comb begin
    logic [WIDTH-1:0] correction;
    correction = '0;
    for (int m = 0; m < 4; m++) begin
      logic [2:0]       bits;
      logic             one;
      logic             two;
      logic             negative;
      logic [SELECT-1:0] selected;
      logic [SELECT-1:0] signed_row;
      bits       = window[2*m +: 3];
      one        = bits[1] ^ bits[0];
      two        = (bits == 3'b011) || (bits == 3'b100);
      negative   = bits[2] && (bits != 3'b111);
      selected   = one ? multiplicand[SELECT-1:0] : (two ? {multiplicand[SELECT-2:0], 1'b0} : '0);
      signed_row = negative ? ~selected : selected;
      row[m]     = WIDTH'({~signed_row[SELECT-1], signed_row[SELECT-2:0]}) << (2 * m);
      correction[2 * m] = negative;
    end
    row[4] = (first ? START : (sum << 8)) | correction;
    row[5] = first ? (early >> 8) : ((carry << 8) | WIDTH'(early_low));
    row[6] = first ? '0 : late;
  end

  // Rows reduced one at a time by 3:2 counters
  always_comb begin
    logic [WIDTH-1:0] partial_sum;
    logic [WIDTH-1:0] partial_carry;
    partial_sum   = row[0];
    partial_carry = row[1];
    for (int k = 2; k < ROWS; k++) begin
      logic [WIDTH-1:0] next_sum;
      next_sum      = partial_sum ^ partial_carry ^ row[k];
      partial_carry = ((partial_sum & partial_carry) | (partial_sum & row[k]) | (partial_carry & row[k])) << 1;
      partial_sum   = next_sum;
    end
    tree_sum   = partial_sum;
    tree_carry = partial_carry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum   <= '0;
      carry <= '0;
    end else if (first || second) begin
      sum   <= tree_sum;
      carry <= tree_carry;
    end
  end

endmodule
