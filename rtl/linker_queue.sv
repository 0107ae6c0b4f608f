// ----------------------------------------------------------------------------
// linker_queue.sv : token queue of the track linker
// ----------------------------------------------------------------------------
module linker_queue #(
  parameter int CONTROL = 50,
  parameter int PAYLOAD = 290
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               push,
  input  logic [CONTROL-1:0] push_control,
  input  logic [PAYLOAD-1:0] push_payload,
  input  logic               pop,
  input  logic               claim,
  input  logic               release_valid,
  input  logic [1:0]         release_slot,

  output logic [CONTROL-1:0] head,
  output logic [1:0]         head_slot,
  output logic [CONTROL-1:0] second,
  output logic               empty,
  output logic               several,
  output logic               full,
  output logic [PAYLOAD-1:0] slot_payload [4]
);

  // --------------------------------------------------------------------------
  // Angles and flags, a shift register with the head in entry 0
  // --------------------------------------------------------------------------
  logic [CONTROL-1:0] entry_control [4];
  logic [1:0]         entry_slot    [4];
  logic [2:0]         level;
  logic [1:0]         write_slot;
  logic               push_taken;
  logic               pop_taken;
  logic [1:0]         push_position;

  assign push_taken    = push && !full;
  assign pop_taken     = pop && !empty;
  assign push_position = 2'(level - {2'd0, pop_taken});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      for (int k = 0; k < 4; k++) begin
        entry_control[k] <= '0;
        entry_slot[k]    <= '0;
      end
    end else begin
      if (pop_taken) begin
        for (int k = 0; k < 3; k++) begin
          entry_control[k] <= entry_control[k+1];
          entry_slot[k]    <= entry_slot[k+1];
        end
      end
      if (push_taken) begin
        entry_control[push_position] <= push_control;
        entry_slot[push_position]    <= write_slot;
      end
      level <= level + {2'd0, push_taken} - {2'd0, pop_taken};
    end
  end

  assign head      = entry_control[0];
  assign head_slot = entry_slot[0];
  assign second    = entry_control[1];
  assign empty     = (level == 3'd0);
  assign several   = (level > 3'd1);

  // --------------------------------------------------------------------------
  // Payload slots
  // --------------------------------------------------------------------------
  // A slot is taken from its push until its token has left the queue and,
  // for a segment with a bank operation, until that operation has read it.
  logic [3:0] queued;
  logic [3:0] claimed;

  assign full = queued[write_slot] || claimed[write_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued     <= '0;
      claimed    <= '0;
      write_slot <= '0;
    end else begin
      if (push_taken) begin
        queued[write_slot] <= 1'b1;
        write_slot         <= write_slot + 2'd1;
      end
      if (pop_taken) begin
        queued[entry_slot[0]] <= 1'b0;
      end
      if (claim) begin
        claimed[entry_slot[0]] <= 1'b1;
      end
      if (release_valid) begin
        claimed[release_slot] <= 1'b0;
      end
    end
  end

  // The free slot at the write pointer takes the input in every cycle, so the
  // write enables depend on the queue's own registers and not on the push.
  logic [PAYLOAD-1:0] payload [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        payload[k] <= '0;
      end
    end else if (!full) begin
      payload[write_slot] <= push_payload;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_slot
    assign slot_payload[k] = payload[k];
  end

endmodule
