// ----------------------------------------------------------------------------
// finisher_tb.sv : finisher unit bench against the model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module finisher_tb;

  localparam int CAPACITY = 2048;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cls_valid = 1'b0;
  logic         cls_ready;
  logic [8:0]   cls_id = '0;
  logic [319:0] cls_obj = '0;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         rec_ready = 1'b0;
  logic         rec_full = 1'b0;
  logic [31:0]  count_records;
  logic [15:0]  count_drop_fifo;

  logic [331:0] objects [0:CAPACITY-1];
  logic [127:0] expected [0:CAPACITY-1];

  int total;
  int sent;
  int received;
  int written;
  int dropped;
  int errors;
  int mode;
  int last_record_cycle;
  int longest_interval;
  int cycle;
  int gap;

  always #4.3475 clk = ~clk;

  finisher dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cls_valid       (cls_valid),
    .cls_ready       (cls_ready),
    .cls_id          (cls_id),
    .cls_obj         (cls_obj),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready),
    .rec_full        (rec_full),
    .count_records   (count_records),
    .count_drop_fifo (count_drop_fifo)
  );

  // --------------------------------------------------------------------------
  // Linker side, back to back in mode 0, random gaps afterwards
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (cls_valid & cls_ready) begin
        sent = sent + 1;
        cls_valid <= 1'b0;
        gap = (mode == 0) ? 0 : $urandom_range(0, 20);
      end
      if ((!cls_valid || (cls_valid & cls_ready)) && sent < total) begin
        if (gap == 0) begin
          cls_valid <= 1'b1;
          cls_id    <= objects[sent][328:320];
          cls_obj   <= objects[sent][319:0];
        end else begin
          gap = gap - 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // FIFO side: always ready in mode 0, busy and full windows in mode 1
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (mode == 0) begin
      rec_ready <= 1'b1;
      rec_full  <= 1'b0;
    end else begin
      rec_full  <= ((cycle / 97) % 4 == 3);
      rec_ready <= ((cycle / 97) % 4 != 3) && ($urandom_range(0, 3) != 0);
    end
  end

  always @(posedge clk) begin
    if (rst_n && rec_valid && (rec_ready || rec_full)) begin
      if (rec_full) begin
        dropped = dropped + 1;
      end else begin
        written = written + 1;
        if (rec_data !== expected[received]) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("record %0d: got %032h expected %032h", received, rec_data, expected[received]);
          end
        end
        if (mode == 0 && received > 0 && cycle - last_record_cycle > longest_interval) begin
          longest_interval = cycle - last_record_cycle;
        end
        last_record_cycle = cycle;
      end
      received = received + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    for (int i = 0; i < CAPACITY; i++) begin
      objects[i] = '1;
    end
    $readmemh("tests/cases/finisher/objects.hex", objects);
    $readmemh("tests/cases/finisher/records.hex", expected);
    total = 0;
    while (total < CAPACITY && objects[total] != '1) begin
      total = total + 1;
    end
    sent = 0;
    received = 0;
    written = 0;
    dropped = 0;
    errors = 0;
    longest_interval = 0;
    cycle = 0;
    gap = 0;
    mode = 0;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Sustained stream, then gaps, busy FIFO and drops
    wait (received >= total / 2);
    mode = 1;
    wait (received >= total);
    repeat (20) @(posedge clk);

    $display("objects %0d  written %0d  dropped %0d  errors %0d  longest interval %0d cycles",
             total, written, dropped, errors, longest_interval);
    if (count_records != 32'(written) || count_drop_fifo != 16'(dropped)) begin
      $display("counters RECORDS %0d DROP_FIFO %0d do not match", count_records, count_drop_fifo);
      errors = errors + 1;
    end
    if (longest_interval > 16) begin
      $display("record interval above 16 cycles");
      errors = errors + 1;
    end
    if (dropped == 0) begin
      $display("no record met a full FIFO");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("watchdog: received %0d of %0d", received, total);
    $display("FAIL");
    $finish;
  end

endmodule
