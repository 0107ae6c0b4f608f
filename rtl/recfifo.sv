// ----------------------------------------------------------------------------
// recfifo.sv : record FIFO from clk_core to clk_out
// ----------------------------------------------------------------------------
module recfifo (
  // Write side, clk_core
  input  logic         wclk,
  input  logic         wrst_n,
  input  logic         wrst_ptr_n,
  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic         rec_ready,
  output logic         rec_full,

  // Read side, clk_out
  input  logic         rclk,
  input  logic         rrst_ptr_n,
  input  logic         fifo_read,
  input  logic [8:0]   fifo_address,
  output logic [31:0]  fifo_data,
  output logic [6:0]   fifo_head,
  output logic [7:0]   fifo_count,
  input  logic         fifo_release
);

  logic [127:0] hold;
  logic         writing;
  logic [1:0]   write_word;
  logic         take;
  logic         last_write;
  logic         writing_next;
  logic [7:0]   written;
  logic [7:0]   queued_next;
  logic         full;

  logic [7:0]   write_pointer;
  logic [7:0]   write_gray;
  logic [7:0]   read_gray_sync;
  logic [7:0]   read_pointer_sync;

  logic [7:0]   read_pointer;
  logic [7:0]   read_gray;
  logic [7:0]   write_gray_sync;
  logic [7:0]   write_pointer_sync;
  logic [7:0]   read_pointer_next;

  // --------------------------------------------------------------------------
  // Write control
  // --------------------------------------------------------------------------
  assign take         = rec_valid & rec_ready;
  assign last_write   = writing & (write_word == 2'd3);
  assign writing_next = take | (writing & ~last_write);
  assign written      = write_pointer + {7'd0, last_write};
  assign queued_next  = written - read_pointer_sync;
  assign rec_full     = full;

  // Both flags are registered, so no path runs from the reset net into the
  // finisher. They hold their reset values for the first cycle after the
  // reset, and full counts against a read pointer one cycle old.
  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      full      <= 1'b1;
      rec_ready <= 1'b0;
    end else begin
      full      <= queued_next[7];
      rec_ready <= ~writing_next & ~queued_next[7];
    end
  end

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      writing    <= 1'b0;
      write_word <= 2'd0;
      hold       <= '0;
    end else if (take) begin
      writing    <= 1'b1;
      write_word <= 2'd0;
      hold       <= rec_data;
    end else if (writing) begin
      writing    <= ~last_write;
      write_word <= write_word + 2'd1;
      hold       <= {hold[95:0], 32'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Write pointer, published with the fourth word
  // --------------------------------------------------------------------------
  always_ff @(posedge wclk or negedge wrst_ptr_n) begin
    if (!wrst_ptr_n) begin
      write_pointer <= 8'd0;
      write_gray    <= 8'd0;
    end else if (last_write) begin
      write_pointer <= write_pointer + 8'd1;
      write_gray    <= (write_pointer + 8'd1) ^ ((write_pointer + 8'd1) >> 1);
    end
  end

  sync2 #(
    .WIDTH (8)
  ) u_read_sync (
    .clk   (wclk),
    .rst_n (wrst_ptr_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_pointer_sync[i] = ^(read_gray_sync >> i);
    end
  end

  // --------------------------------------------------------------------------
  // Record memory
  // --------------------------------------------------------------------------
  sram_tp_512x32 u_rec (
    .wclk  (wclk),
    .wen   (writing),
    .waddr ({write_pointer[6:0], write_word}),
    .wdata (hold[127:96]),
    .rclk  (rclk),
    .ren   (fifo_read),
    .raddr (fifo_address),
    .rdata (fifo_data)
  );

  // --------------------------------------------------------------------------
  // Read pointer
  // --------------------------------------------------------------------------
  assign read_pointer_next = read_pointer + 8'd1;

  always_ff @(posedge rclk or negedge rrst_ptr_n) begin
    if (!rrst_ptr_n) begin
      read_pointer <= 8'd0;
      read_gray    <= 8'd0;
    end else if (fifo_release) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  sync2 #(
    .WIDTH (8)
  ) u_write_sync (
    .clk   (rclk),
    .rst_n (rrst_ptr_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_pointer_sync[i] = ^(write_gray_sync >> i);
    end
  end

  assign fifo_head  = read_pointer[6:0];
  assign fifo_count = write_pointer_sync - read_pointer;

endmodule
