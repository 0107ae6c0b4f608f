// ----------------------------------------------------------------------------
// linker_digit_mac.sv : offset product by bytes, in carry-save form
// ----------------------------------------------------------------------------
module linker_digit_mac #(
  parameter int WIDTH = 44
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             first,
  input  logic             second,
  input  logic [WIDTH-1:0] multiplicand,
  input  logic [15:0]      offset,
  input  logic [WIDTH-1:0] init_a,
  input  logic [WIDTH-1:0] init_b,

  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // The high byte goes first, so its sign row is the only negative one, and
  // the low byte's cycle shifts the partial sum by eight and adds the two
  // initial values. Sum and carry are never resolved here, which keeps every
  // cycle to a short chain of 3:2 counters.
  localparam int ROWS = 13;

  logic [7:0]       digit;
  logic [WIDTH-1:0] row [ROWS];
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  assign digit = first ? offset[15:8] : offset[7:0];

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      row[j] = digit[j] ? (multiplicand << j) : '0;
    end
    row[7]  = digit[7] ? ((multiplicand << 7) ^ {WIDTH{first}}) : '0;
    row[8]  = WIDTH'(first && digit[7]);
    row[9]  = first ? '0 : (sum << 8);
    row[10] = first ? '0 : (carry << 8);
    row[11] = first ? '0 : init_a;
    row[12] = first ? '0 : init_b;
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
