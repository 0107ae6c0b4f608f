// ----------------------------------------------------------------------------
// outport.sv : board output port with record prefetch
// ----------------------------------------------------------------------------
module outport (
  input  logic        clk,
  input  logic        rst_n,

  // Board
  output logic [15:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,

  // Soft reset handshake with rstgen
  input  logic        out_reset_request,
  output logic        out_reset_accept,

  // Record FIFO read side
  output logic        fifo_read,
  output logic [8:0]  fifo_address,
  input  logic [31:0] fifo_data,
  input  logic [6:0]  fifo_head,
  input  logic [7:0]  fifo_count,
  output logic        fifo_release
);

  logic [127:0] send;
  logic [2:0]   send_word;
  logic         send_valid;
  logic         out_last;
  logic [15:0]  skid_data;
  logic         skid_valid;
  logic         skid_first;
  logic         skid_last;
  logic         bus_open;
  logic [127:0] buffer;
  logic         buffer_full;
  logic         loading;
  logic [1:0]   load_word;
  logic         capturing;
  logic         capture_last;
  logic [1:0]   held;

  logic         fresh;
  logic         push;
  logic         push_last;
  logic         advance;
  logic         blocked;
  logic         send_free;
  logic         halted;
  logic         move;
  logic         start_load;
  logic         loaded;

  // --------------------------------------------------------------------------
  // Send register
  // --------------------------------------------------------------------------
  // The send register feeds the output stage whenever the skid register is
  // empty, so it never waits on out_ready. A record whose first word has not
  // left yet waits while the port is halted, and is loaded again after the
  // soft reset.
  assign fresh     = send_valid & (send_word == 3'd0);
  assign push      = send_valid & ~skid_valid & ~(fresh & halted);
  assign push_last = push & (send_word == 3'd7);
  assign send_free = ~send_valid | push_last;
  assign halted    = out_reset_request | out_reset_accept;
  assign move      = buffer_full & send_free & ~halted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send       <= '0;
      send_word  <= 3'd0;
      send_valid <= 1'b0;
    end else if (move) begin
      send       <= buffer;
      send_word  <= 3'd0;
      send_valid <= 1'b1;
    end else if (push) begin
      send       <= {send[111:0], 16'd0};
      send_word  <= send_word + 3'd1;
      send_valid <= ~push_last;
    end
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------
  // out_ready only chooses between holding and advancing the output and skid
  // flags, because it arrives 13 ns into the 20 ns cycle. A word that the
  // board refuses waits in the skid register, and the send register stops one
  // cycle later. The first word of a record stays in the skid register while
  // the port is halted, so that record has not reached the bus.
  assign advance = ~out_valid | out_ready;
  assign blocked = skid_valid & skid_first & halted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      bus_open  <= 1'b0;
    end else if (advance) begin
      out_data  <= skid_valid ? skid_data : send[127:112];
      out_valid <= (skid_valid | push) & ~blocked;
      out_last  <= skid_valid ? skid_last : (send_word == 3'd7);
      if ((skid_valid | push) & ~blocked) begin
        bus_open <= skid_valid ? ~skid_last : (send_word != 3'd7);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (advance & ~blocked) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data  <= '0;
      skid_first <= 1'b0;
      skid_last  <= 1'b0;
    end else if (push) begin
      skid_data  <= send[127:112];
      skid_first <= fresh;
      skid_last  <= (send_word == 3'd7);
    end
  end

  // Release one cycle after the eighth word is accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_release <= 1'b0;
    end else begin
      fifo_release <= out_valid & out_ready & out_last;
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch from the FIFO
  // --------------------------------------------------------------------------
  // The load address counts from the FIFO head, which moves only on release,
  // so a record dropped from the buffer by a reset is loaded again.
  assign start_load   = ~loading & ~capturing & ~buffer_full & ~halted & (fifo_count > {6'd0, held});
  assign fifo_read    = loading;
  assign fifo_address = {fifo_head + {5'd0, held}, load_word};
  assign loaded       = capturing & capture_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading   <= 1'b0;
      load_word <= 2'd0;
    end else if (start_load) begin
      loading   <= 1'b1;
      load_word <= 2'd0;
    end else if (loading) begin
      loading   <= (load_word != 2'd3);
      load_word <= load_word + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing    <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      capturing    <= loading;
      capture_last <= (load_word == 2'd3);
    end
  end

  // Every SRAM output bit has the one buffer flop as its load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else if (capturing) begin
      buffer <= {buffer[95:0], fifo_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
    end else if (loaded) begin
      buffer_full <= 1'b1;
    end else if (move) begin
      buffer_full <= 1'b0;
    end
  end

  // Records held in the buffer, the send register or the output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 2'd0;
    end else begin
      held <= held + {1'b0, loaded} - {1'b0, fifo_release};
    end
  end

  // --------------------------------------------------------------------------
  // Soft reset accept
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_reset_accept <= 1'b0;
    end else if (out_reset_request & ~bus_open & ~out_valid & ~fifo_release & ~loading & ~capturing) begin
      out_reset_accept <= 1'b1;
    end
  end

endmodule
