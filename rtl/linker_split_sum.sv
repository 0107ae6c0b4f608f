// ----------------------------------------------------------------------------
// linker_split_sum.sv : registered sum resolved by carry select
// ----------------------------------------------------------------------------
module linker_split_sum #(
  parameter int WIDTH = 44,
  parameter int LOW   = WIDTH / 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] total
);

  // The high part is added with either carry before the register and picked
  // by the low part's carry after it, so no cycle holds the whole chain
  localparam int HIGH = WIDTH - LOW;

  logic [LOW:0]    low;
  logic [HIGH-1:0] high;
  logic [HIGH-1:0] high_carry;
  logic [HIGH:0]   high_carry_next;

  assign high_carry_next = {a[WIDTH-1:LOW], 1'b1} + {b[WIDTH-1:LOW], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low        <= '0;
      high       <= '0;
      high_carry <= '0;
    end else if (enable) begin
      low        <= {1'b0, a[LOW-1:0]} + {1'b0, b[LOW-1:0]};
      high       <= a[WIDTH-1:LOW] + b[WIDTH-1:LOW];
      high_carry <= high_carry_next[HIGH:1];
    end
  end

  assign total = {low[LOW] ? high_carry : high, low[LOW-1:0]};

endmodule
