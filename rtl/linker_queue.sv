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
  output logic [WIDTH-1:0] second,
  output logic             empty,
  output logic             several,
  output logic             full
);

  logic [WIDTH-1:0] slot [4];
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0]       level;

  // Copies of the read pointer, one per 64 bits of the head and one for the
  // token behind it, kept through synthesis. One pointer for all the head and
  // second multiplexers was buffered into a long chain.
  localparam int COPIES = (WIDTH + 63) / 64;

  logic [1:0] head_pointer [COPIES];
  logic [1:0] second_pointer;

  for (genvar c = 0; c < COPIES; c++) begin : g_head
    localparam int LOW  = 64 * c;
    localparam int HIGH = (64 * c + 63 < WIDTH) ? 64 * c + 63 : WIDTH - 1;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_pointer[c] <= '0;
      end else if (pop && !empty) begin
        head_pointer[c] <= head_pointer[c] + 2'd1;
      end
    end

    assign head[HIGH:LOW] = slot[head_pointer[c]][HIGH:LOW];
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pointer <= 2'd1;
    end else if (pop && !empty) begin
      second_pointer <= second_pointer + 2'd1;
    end
  end

  assign second = slot[second_pointer];
  assign empty   = (level == 3'd0);
  assign full    = (level == 3'd4);
  assign several = (level > 3'd1);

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
