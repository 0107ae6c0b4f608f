// ----------------------------------------------------------------------------
// outpath_tb.sv : record FIFO and output port bench with resets
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module outpath_tb;

  localparam int RECORDS = 4096;

  // Record states
  localparam int OFFERED   = 1;
  localparam int DROPPED   = 2;
  localparam int ACCEPTED  = 3;
  localparam int PUBLISHED = 4;
  localparam int LOST      = 5;
  localparam int RECEIVED  = 6;

  logic clk_core = 1'b0;
  logic clk_out  = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n    = 1'b0;

  always #4.3475 clk_core = ~clk_core;
  initial begin
    #3.1;
    forever #10 clk_out = ~clk_out;
  end
  always #20 clk_ring = ~clk_ring;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic ctrl_core_reset = 1'b0;
  logic ctrl_out_reset  = 1'b0;
  logic out_reset_request;
  logic out_reset_accept;
  logic rst_ring_n;
  logic rst_core_cfg_n;
  logic rst_core_n;
  logic rst_out_ptr_n;
  logic rst_out_n;

  rstgen u_rstgen (
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .clk_core          (clk_core),
    .clk_out           (clk_out),
    .clk_ring          (clk_ring),
    .ctrl_core_reset   (ctrl_core_reset),
    .ctrl_out_reset    (ctrl_out_reset),
    .out_reset_request (out_reset_request),
    .out_reset_accept  (out_reset_accept),
    .rst_ring_n        (rst_ring_n),
    .rst_core_cfg_n    (rst_core_cfg_n),
    .rst_core_n        (rst_core_n),
    .rst_out_ptr_n     (rst_out_ptr_n),
    .rst_out_n         (rst_out_n)
  );

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------
  logic         rec_valid = 1'b0;
  logic [127:0] rec_data = '0;
  logic         rec_ready;
  logic         rec_full;
  logic         fifo_read;
  logic [8:0]   fifo_address;
  logic [31:0]  fifo_data;
  logic [6:0]   fifo_head;
  logic [7:0]   fifo_count;
  logic         fifo_release;
  logic [15:0]  out_data;
  logic         out_valid;
  logic         out_ready = 1'b0;

  recfifo u_recfifo (
    .wclk         (clk_core),
    .wrst_n       (rst_core_n),
    .wrst_ptr_n   (rst_core_cfg_n),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .rec_full     (rec_full),
    .rclk         (clk_out),
    .rrst_ptr_n   (rst_out_ptr_n),
    .fifo_read    (fifo_read),
    .fifo_address (fifo_address),
    .fifo_data    (fifo_data),
    .fifo_head    (fifo_head),
    .fifo_count   (fifo_count),
    .fifo_release (fifo_release)
  );

  outport u_outport (
    .clk               (clk_out),
    .rst_n             (rst_out_n),
    .out_data          (out_data),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_reset_request (out_reset_request),
    .out_reset_accept  (out_reset_accept),
    .fifo_read         (fifo_read),
    .fifo_address      (fifo_address),
    .fifo_data         (fifo_data),
    .fifo_head         (fifo_head),
    .fifo_count        (fifo_count),
    .fifo_release      (fifo_release)
  );

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------
  int state [0:RECORDS-1];
  int accept_cycle [0:RECORDS-1];
  int next_record;
  int core_cycle;
  int errors;
  int dropped;
  int received;
  int last_received;
  int writer_period;
  bit writer_on;
  int ready_percent;
  int words_seen;
  int target;
  time start_time;
  logic [127:0] assembled;

  function automatic logic [127:0] pattern(input int number);
    logic [31:0] n;
    n = 32'(number);
    return {n, n * 32'd7 + 32'd1, ~n, n ^ 32'h5A5A_0F0F};
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("%0t  error: %s", $time, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Writer, in place of the finisher
  // --------------------------------------------------------------------------
  int since_offer;
  int in_flight;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    since_offer <= since_offer + 1;

    // Accepted records are published four edges later unless the write side resets first
    if (in_flight >= 0) begin
      if (!rst_core_n) begin
        state[in_flight] = LOST;
        in_flight = -1;
      end else if (core_cycle >= accept_cycle[in_flight] + 4) begin
        state[in_flight] = PUBLISHED;
        in_flight = -1;
      end
    end

    if (!rst_core_n) begin
      if (rec_valid) begin
        state[next_record] = LOST;
        next_record = next_record + 1;
      end
      rec_valid <= 1'b0;
    end else if (rec_valid && rec_full) begin
      state[next_record] = DROPPED;
      dropped = dropped + 1;
      next_record = next_record + 1;
      rec_valid <= 1'b0;
    end else if (rec_valid && rec_ready) begin
      state[next_record] = ACCEPTED;
      accept_cycle[next_record] = core_cycle;
      in_flight = next_record;
      next_record = next_record + 1;
      rec_valid <= 1'b0;
    end else if (!rec_valid && writer_on && since_offer >= writer_period && next_record < RECORDS) begin
      rec_valid <= 1'b1;
      rec_data  <= pattern(next_record);
      state[next_record] = OFFERED;
      since_offer <= 0;
    end

    // Same-edge checks of the write port. The reset net starts low without an
    // edge, so the flops take their reset values only at the first clock edge.
    if (core_cycle > 0 && !rst_core_n && (rec_ready || !rec_full)) begin
      fail("write side takes records while in reset");
    end
  end

  // --------------------------------------------------------------------------
  // Board receiver
  // --------------------------------------------------------------------------
  logic [15:0] held_data;
  bit          held_valid;

  always @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      words_seen = 0;
      held_valid = 0;
    end else begin
      if (!rst_out_n && out_valid) begin
        fail("out_valid high while the output domain is in reset");
      end
      if (held_valid && (!out_valid || out_data != held_data)) begin
        fail("word changed before it was accepted");
      end
      held_valid = out_valid && !out_ready;
      held_data  = out_data;
      if (out_valid && out_ready) begin
        assembled = {assembled[111:0], out_data};
        words_seen = words_seen + 1;
        if (words_seen == 8) begin
          words_seen = 0;
          check_record(assembled);
        end
      end
      out_ready <= ($urandom_range(1, 100) <= ready_percent);
    end
  end

  task automatic check_record(input logic [127:0] record);
    int number;
    number = int'(record[127:96]);
    if (number < 0 || number >= RECORDS || record != pattern(number)) begin
      fail($sformatf("torn or unknown record %032h", record));
      return;
    end
    if (number <= last_received) begin
      fail($sformatf("record %0d after %0d", number, last_received));
    end
    if (state[number] != PUBLISHED) begin
      fail($sformatf("record %0d arrives in state %0d", number, state[number]));
    end
    for (int i = last_received + 1; i < number; i++) begin
      if (state[i] == PUBLISHED || state[i] == ACCEPTED) begin
        fail($sformatf("record %0d lost before %0d", i, number));
        state[i] = LOST;
      end
    end
    state[number] = RECEIVED;
    last_received = number;
    received = received + 1;
  endtask

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  task automatic out_cycles(input int count);
    repeat (count) @(posedge clk_out);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic drain;
    int guard;
    bit writer_was_on;
    writer_was_on = writer_on;
    writer_on = 0;
    ready_percent = 100;
    guard = 0;
    while ((rec_valid || fifo_count != 0 || out_valid || in_flight >= 0) && guard < 20000) begin
      @(posedge clk_out);
      guard = guard + 1;
    end
    out_cycles(10);
    writer_on = writer_was_on;
  endtask

  task automatic wait_word(input int word);
    while (!(out_valid && out_ready && words_seen == word)) begin
      @(posedge clk_out);
    end
  endtask

  task automatic out_reset_pulse(input int hold);
    ctrl_out_reset = 1'b1;
    while (!out_reset_accept) begin
      @(posedge clk_out);
    end
    out_cycles(hold);
    ctrl_out_reset = 1'b0;
  endtask

  task automatic expect_all_received(input string name);
    int missing;
    missing = 0;
    for (int i = 0; i < next_record; i++) begin
      if (state[i] == PUBLISHED || state[i] == ACCEPTED || state[i] == OFFERED) begin
        missing = missing + 1;
      end
    end
    if (missing != 0) begin
      fail($sformatf("%s: %0d published records never arrived", name, missing));
    end
    $display("%-28s records %4d  received %4d  dropped %3d  errors %0d",
             name, next_record, received, dropped, errors);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    for (int i = 0; i < RECORDS; i++) begin
      state[i] = 0;
      accept_cycle[i] = 0;
    end
    next_record = 0;
    in_flight = -1;
    core_cycle = 0;
    since_offer = 0;
    errors = 0;
    dropped = 0;
    received = 0;
    last_received = -1;
    writer_period = 16;
    writer_on = 0;
    ready_percent = 100;
    assembled = '0;

    #50;
    rst_n = 1'b1;
    out_cycles(5);

    // Stream with random ready
    writer_on = 1;
    ready_percent = 70;
    writer_period = 12;
    core_cycles(3000);
    drain();
    expect_all_received("stream");

    // out_reset after each word, ready high and low
    writer_period = 16;
    for (int low = 0; low < 2; low++) begin
      for (int word = 0; word < 8; word++) begin
        ready_percent = 100;
        out_cycles(20);
        wait_word(word);
        if (low) begin
          ready_percent = 0;
        end
        fork
          out_reset_pulse(6);
          begin
            out_cycles(4);
            ready_percent = 100;
          end
        join
        out_cycles(30);
      end
    end
    drain();
    expect_all_received("out_reset after each word");

    // Release of out_reset at each phase of the record cadence
    for (int phase = 0; phase < 16; phase++) begin
      ready_percent = 100;
      ctrl_out_reset = 1'b1;
      while (!(!rst_out_n && rec_valid)) begin
        @(posedge clk_core);
      end
      core_cycles(phase);
      ctrl_out_reset = 1'b0;
      out_cycles(25);
    end
    drain();
    expect_all_received("out_reset release phases");

    // Prefetched record kept through out_reset
    writer_on = 0;
    drain();
    ready_percent = 0;
    writer_on = 1;
    writer_period = 1;
    target = next_record + 3;
    while (next_record < target) begin
      @(posedge clk_core);
    end
    writer_on = 0;
    out_cycles(10);
    ready_percent = 100;
    wait_word(2);
    ctrl_out_reset = 1'b1;
    while (!out_reset_accept) begin
      @(posedge clk_out);
    end
    if (fifo_count != 2) begin
      fail($sformatf("FIFO holds %0d records after the first, expected 2", fifo_count));
    end
    out_cycles(5);
    ctrl_out_reset = 1'b0;
    drain();
    expect_all_received("prefetched record kept");

    // Write-side reset on each load cycle and in each write cycle
    writer_on = 1;
    writer_period = 10;
    ready_percent = 100;
    for (int word = 0; word < 4; word++) begin
      out_cycles(15);
      while (!(fifo_read && fifo_address[1:0] == 2'(word))) begin
        @(posedge clk_out);
      end
      ctrl_core_reset = 1'b1;
      core_cycles(20);
      ctrl_core_reset = 1'b0;
    end
    for (int delay = 0; delay < 6; delay++) begin
      core_cycles(30);
      while (!(rec_valid && rec_ready)) begin
        @(posedge clk_core);
      end
      core_cycles(delay);
      ctrl_core_reset = 1'b1;
      core_cycles(20);
      ctrl_core_reset = 1'b0;
    end
    drain();
    expect_all_received("core_reset on loads");

    // FIFO filled by back-pressure, then drained
    ready_percent = 0;
    writer_period = 2;
    writer_on = 1;
    while (dropped < 20) begin
      @(posedge clk_core);
    end
    writer_on = 0;
    if (fifo_count != 128) begin
      fail($sformatf("full FIFO reports %0d records", fifo_count));
    end

    // One record per eight board cycles while out_ready stays high
    ready_percent = 100;
    target = received + 64;
    while (received == target - 64) begin
      @(posedge clk_out);
    end
    start_time = $time;
    while (received < target) begin
      @(posedge clk_out);
    end
    $display("64 records in %0d board cycles", ($time - start_time) / 20);
    if ($time - start_time > 64 * 8 * 20) begin
      fail("record rate below one per eight board cycles");
    end
    drain();
    expect_all_received("back-pressure");

    // Pad reset in mid-record, then a write in the first cycle after it
    writer_on = 1;
    writer_period = 8;
    ready_percent = 100;
    out_cycles(40);
    wait_word(3);
    rst_n = 1'b0;
    for (int i = 0; i < next_record; i++) begin
      if (state[i] == ACCEPTED || state[i] == PUBLISHED || state[i] == OFFERED) begin
        state[i] = LOST;
      end
    end
    in_flight = -1;
    #30;
    rst_n = 1'b1;
    // The write side reports full for one more cycle, then takes records
    while (!rst_core_n) begin
      @(posedge clk_core);
    end
    if (rec_ready || !rec_full) begin
      fail("write side open in the first cycle after its reset");
    end
    @(posedge clk_core);
    if (!rec_ready || rec_full) begin
      fail("write side not open in the second cycle after its reset");
    end
    core_cycles(400);
    drain();
    expect_all_received("rst_n in mid-record");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #3ms;
    $display("watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
