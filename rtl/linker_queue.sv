// ----------------------------------------------------------------------------
// linker_queue.sv : four-entry token queue of the track linker
// ----------------------------------------------------------------------------
module linker_queue #(
  parameter int WIDTH = 339
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  logic [WIDTH-1:0] slot [4];
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0]       level;

  assign head  = slot[read_pointer];
  assign empty = (level == 3'd0);
  assign full  = (level == 3'd4);

  // The free slot at the write pointer takes the input in every cycle, so the
  // write enables depend on the queue's own registers and not on the push.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        slot[i] <= '0;
      end
    end else if (!full) begin
      slot[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      level         <= '0;
    end else begin
      if (push && !full) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop && !empty) begin
        read_pointer <= read_pointer + 2'd1;
      end
      level <= level + {2'b00, push && !full} - {2'b00, pop && !empty};
    end
  end

endmodule
