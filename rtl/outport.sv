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
  logic [127:0] buffer;
  logic         buffer_full;
  logic         loading;
  logic [1:0]   load_word;
  logic         capturing;
  logic [1:0]   capture_word;
  logic [1:0]   held;

  logic         transfer;
  logic         last_word;
  logic         send_free;
  logic         halted;
  logic         move;
  logic         start_load;
  logic         loaded;

  // --------------------------------------------------------------------------
  // Send register
  // --------------------------------------------------------------------------
  assign transfer  = out_valid & out_ready;
  assign last_word = transfer & (send_word == 3'd7);
  assign send_free = ~out_valid | last_word;
  assign halted    = out_reset_request | out_reset_accept;
  assign move      = buffer_full & send_free & ~halted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send      <= '0;
      send_word <= 3'd0;
      out_valid <= 1'b0;
    end else if (move) begin
      send      <= buffer;
      send_word <= 3'd0;
      out_valid <= 1'b1;
    end else if (transfer) begin
      send      <= {send[111:0], 16'd0};
      send_word <= send_word + 3'd1;
      out_valid <= ~last_word;
    end
  end

  assign out_data     = send[127:112];
  assign fifo_release = last_word;

  // --------------------------------------------------------------------------
  // Prefetch from the FIFO
  // --------------------------------------------------------------------------
  // The load address counts from the FIFO head, which moves only on release,
  // so a record dropped from the buffer by a reset is loaded again.
  assign start_load   = ~loading & ~capturing & ~buffer_full & ~halted & (fifo_count > {6'd0, held});
  assign fifo_read    = loading;
  assign fifo_address = {fifo_head + {5'd0, held}, load_word};
  assign loaded       = capturing & (capture_word == 2'd3);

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
      capture_word <= 2'd0;
    end else begin
      capturing    <= loading;
      capture_word <= load_word;
    end
  end

  // SRAM output straight into the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else if (capturing) begin
      case (capture_word)
        2'd0:    buffer[127:96] <= fifo_data;
        2'd1:    buffer[95:64]  <= fifo_data;
        2'd2:    buffer[63:32]  <= fifo_data;
        default: buffer[31:0]   <= fifo_data;
      endcase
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

  // Records held in the buffer or the send register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 2'd0;
    end else begin
      held <= held + {1'b0, loaded} - {1'b0, last_word};
    end
  end

  // --------------------------------------------------------------------------
  // Soft reset accept
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_reset_accept <= 1'b0;
    end else if (out_reset_request & ~out_valid & ~loading & ~capturing) begin
      out_reset_accept <= 1'b1;
    end
  end

endmodule
