// ----------------------------------------------------------------------------
// beauly_chip_tb.sv : self-checking chip testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module beauly_chip_tb;

  // ==========================================================================
  // Files, limits and board timing
  // ==========================================================================
  localparam int MAX_LEVEL_LINES  = 16384;
  localparam int MAX_SCRIPT_LINES = 4096;
  localparam int MAX_RECORDS      = 4096;
  localparam int MAX_FAILURES     = 24;

  localparam real PERIOD_OUT_NS   = 20.0;
  localparam real PERIOD_RING_NS  = 40.0;
  localparam real PHASE_OUT_NS    = 3.1;
  localparam real PHASE_RING_NS   = 7.3;
  localparam real RING_DRIVE_NS   = 10.0;
  localparam real READY_DRIVE_NS  = 5.0;

  // Script operations
  localparam logic [7:0] OP_END            = 8'h00;
  localparam logic [7:0] OP_WAIT_CONV      = 8'h01;
  localparam logic [7:0] OP_WAIT_CORE      = 8'h02;
  localparam logic [7:0] OP_WAIT_RECORDS   = 8'h03;
  localparam logic [7:0] OP_WAIT_OUT       = 8'h04;
  localparam logic [7:0] OP_WAIT_STALL     = 8'h05;
  localparam logic [7:0] OP_WAIT_BOUNDARY  = 8'h06;
  localparam logic [7:0] OP_LIMIT          = 8'h0F;
  localparam logic [7:0] OP_FRAME          = 8'h10;
  localparam logic [7:0] OP_LOAD           = 8'h11;
  localparam logic [7:0] OP_EXPECT         = 8'h12;
  localparam logic [7:0] OP_MASK           = 8'h13;
  localparam logic [7:0] OP_EXPECT_FIELD   = 8'h14;
  localparam logic [7:0] OP_MARK           = 8'h15;
  localparam logic [7:0] OP_FIGURE_RATE    = 8'h16;
  localparam logic [7:0] OP_EXPECT_SAMPLES = 8'h17;
  localparam logic [7:0] OP_EXPECT_LOST    = 8'h18;
  localparam logic [7:0] OP_RING_IDLE      = 8'h19;
  localparam logic [7:0] OP_READY          = 8'h20;
  localparam logic [7:0] OP_RESET_ASSERT   = 8'h30;
  localparam logic [7:0] OP_RESET_RELEASE  = 8'h31;
  localparam logic [7:0] OP_EXPECT_FROZEN  = 8'h32;
  localparam logic [7:0] OP_EXPECT_RUNNING = 8'h33;
  localparam logic [7:0] OP_EXPECT_PINS    = 8'h34;
  localparam logic [7:0] OP_EXPECT_QUIET   = 8'h35;
  localparam logic [7:0] OP_CORE_CLOCK     = 8'h40;
  localparam logic [7:0] OP_TEST_MODE      = 8'h41;

  // Ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALL  = 3;

  // Expected record tags
  localparam logic [7:0] TAG_MUST    = 8'h00;
  localparam logic [7:0] TAG_MAY     = 8'h01;
  localparam logic [7:0] TAG_BARRIER = 8'h02;
  localparam logic [7:0] TAG_END     = 8'hFF;

  // ==========================================================================
  // Chip pins
  // ==========================================================================
  logic        clk_core    = 1'b0;
  logic        clk_out     = 1'b0;
  logic        clk_ring    = 1'b0;
  logic        rst_n       = 1'b1;
  logic        out_ready   = 1'b0;
  logic        ring_sdi    = 1'b0;
  logic        ring_load   = 1'b0;
  logic        stage_index = 1'b0;
  logic        stage_gate  = 1'b1;
  logic [3:0]  scan_in     = 4'd0;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  wire  [15:0] out_data;
  wire         out_valid;
  wire         ring_sdo;
  wire         status_active;
  wire         status_error;
  wire  [3:0]  scan_out;
  wire         adc_ina;
  wire         adc_inb;
  wire         adc_refp;
  wire         adc_refn;
  wire         adc_vcm;
  wire         adc_avdd0;
  wire         adc_avss0;
  wire         adc_avdd1;
  wire         adc_avss1;

  beauly_chip dut (
    .clk_core      (clk_core),
    .clk_out       (clk_out),
    .clk_ring      (clk_ring),
    .rst_n         (rst_n),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .ring_sdi      (ring_sdi),
    .ring_sdo      (ring_sdo),
    .ring_load     (ring_load),
    .stage_index   (stage_index),
    .stage_gate    (stage_gate),
    .status_active (status_active),
    .status_error  (status_error),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .adc_ina       (adc_ina),
    .adc_inb       (adc_inb),
    .adc_refp      (adc_refp),
    .adc_refn      (adc_refn),
    .adc_vcm       (adc_vcm),
    .adc_avdd0     (adc_avdd0),
    .adc_avss0     (adc_avss0),
    .adc_avdd1     (adc_avdd1),
    .adc_avss1     (adc_avss1)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string       test_name    = "workload";
  real         period_ns    = 8.695;
  int          failures     = 0;
  int          checks       = 0;
  longint      core_cycles  = 0;
  real         reset_assert_time = 0.0;
  logic        core_clock_held   = 1'b0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check(input logic condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Every process that starts at time zero reads the plusargs itself, so
  // that none of them sees the defaults
  function automatic void read_plusargs();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
  endfunction

  // Halves are whole picoseconds that add up to the period, so that the
  // throughput figure sees exactly the requested rate
  initial begin
    real high_ns;

    read_plusargs();
    high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    #(period_ns - high_ns);
    forever begin
      while (core_clock_held)
        #(period_ns);
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
      #(period_ns - high_ns);
    end
  end

  // In test mode the clk_core pad clocks every domain, so the other two
  // clock pads stop to show that nothing runs on them
  initial begin
    #(PHASE_OUT_NS);
    forever begin
      while (test_mode)
        #(PERIOD_OUT_NS);
      clk_out = 1'b1;
      #(PERIOD_OUT_NS / 2.0);
      clk_out = 1'b0;
      #(PERIOD_OUT_NS / 2.0);
    end
  end

  initial begin
    #(PHASE_RING_NS);
    forever begin
      while (test_mode)
        #(PERIOD_RING_NS);
      clk_ring = 1'b1;
      #(PERIOD_RING_NS / 2.0);
      clk_ring = 1'b0;
      #(PERIOD_RING_NS / 2.0);
    end
  end

  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  // Clocks of the board port and the ring as the chip selects them
  logic port_clock;
  logic ring_clock;
  assign port_clock = test_mode ? clk_core : clk_out;
  assign ring_clock = test_mode ? clk_core : clk_ring;

  function automatic real ready_drive_ns();
    return test_mode ? period_ns / 4.0 : READY_DRIVE_NS;
  endfunction

  function automatic real ring_drive_ns();
    return test_mode ? period_ns / 4.0 : RING_DRIVE_NS;
  endfunction

  function automatic real ring_period_ns();
    return test_mode ? period_ns : PERIOD_RING_NS;
  endfunction

  // ==========================================================================
  // Converter levels, index and gate
  // ==========================================================================
  logic [63:0] level_lines [0:MAX_LEVEL_LINES-1];
  int unsigned index_conversions [$];
  int unsigned gate_conversions  [$];
  logic        gate_values       [$];
  int unsigned level_count = 0;

  task automatic load_levels();
    int unsigned repeat_count;
    logic        gate_now;

    gate_now = 1'b1;
    for (int line = 0; line < MAX_LEVEL_LINES; line++) begin
      repeat_count = int'(level_lines[line][63:48]);
      if (repeat_count == 0)
        break;
      if (level_lines[line][32])
        index_conversions.push_back(level_count);
      if (level_lines[line][33] != gate_now) begin
        gate_now = level_lines[line][33];
        gate_conversions.push_back(level_count);
        gate_values.push_back(gate_now);
      end
      for (int unsigned k = 0; k < repeat_count; k++) begin
        beauly_adc_pkg::level_a.push_back(level_lines[line][15:0]);
        beauly_adc_pkg::level_b.push_back(level_lines[line][31:16]);
      end
      level_count += repeat_count;
    end
  endtask

  // The index marks sample n when it rises just after the edge that made
  // conversion n, so the first synchronizer stage sees it with the capture.
  initial begin
    int unsigned index_hold;

    index_hold = 0;
    forever begin
      @(posedge clk_core);
      #(period_ns / 4.0);
      if (index_hold > 0) begin
        index_hold--;
        if (index_hold == 0)
          stage_index = 1'b0;
      end
      while (index_conversions.size() > 0 && index_conversions[0] + 1 < beauly_adc_pkg::conversions)
        void'(index_conversions.pop_front());
      if (index_conversions.size() > 0 && index_conversions[0] + 1 == beauly_adc_pkg::conversions) begin
        void'(index_conversions.pop_front());
        stage_index = 1'b1;
        index_hold  = 4;
      end
      if (gate_conversions.size() > 0 && gate_conversions[0] + 1 == beauly_adc_pkg::conversions) begin
        void'(gate_conversions.pop_front());
        stage_gate = gate_values.pop_front();
      end
    end
  end

  // ==========================================================================
  // Converter monitor
  // ==========================================================================
  int unsigned conversions_seen   = 0;
  int unsigned conversions_resume = 0;
  logic        converting         = 1'b0;

  always @(posedge clk_core) begin
    #(period_ns / 8.0);
    if (beauly_adc_pkg::conversions != conversions_seen) begin
      if (!converting) begin
        conversions_resume = conversions_seen;
        $display("converter starts at conversion %0d, %0.1f ns", conversions_seen, $realtime);
      end
      converting = 1'b1;
    end else begin
      converting = 1'b0;
    end
    conversions_seen = beauly_adc_pkg::conversions;
  end

  // Converter enable is low in reset, so no conversion may happen
  always @(posedge clk_core) begin
    if (!rst_n && converting && $realtime > reset_assert_time + 2.0 * period_ns)
      fail("converter converts while rst_n is low");
  end

  // ==========================================================================
  // Board receiver
  // ==========================================================================
  logic [127:0] expected_records [0:MAX_RECORDS-1];
  logic [7:0]   expected_tags    [0:MAX_RECORDS-1];
  logic [135:0] record_lines     [0:MAX_RECORDS-1];
  int           expected_count  = 0;
  int           expected_next   = 0;
  int           records_seen    = 0;
  int           records_lost    = 0;
  int           words_seen      = 0;
  logic [127:0] record_words    = '0;
  logic [127:0] last_record     = '0;
  int           ready_mode      = READY_HIGH;
  int           ready_stall_at  = 0;
  int           ready_density   = 128;
  logic [15:0]  ready_lfsr      = 16'hACE1;
  logic         held_valid      = 1'b0;
  logic [15:0]  held_data       = '0;
  logic         port_stalled    = 1'b0;

  task automatic load_records();
    for (int i = 0; i < MAX_RECORDS; i++) begin
      expected_tags[i]    = record_lines[i][135:128];
      expected_records[i] = record_lines[i][127:0];
      if (expected_tags[i] == TAG_END)
        break;
      expected_count++;
    end
  endtask

  function automatic int find_record(input logic [127:0] record);
    for (int i = 0; i < expected_count; i++)
      if (expected_records[i] == record && expected_tags[i] != TAG_BARRIER)
        return i;
    return -1;
  endfunction

  function automatic void take_record(input logic [127:0] record);
    records_seen++;
    last_record = record;
    while (expected_next < expected_count && expected_tags[expected_next] == TAG_MAY
           && expected_records[expected_next] != record) begin
      records_lost++;
      expected_next++;
    end
    checks++;
    if (expected_next < expected_count && expected_tags[expected_next] != TAG_BARRIER
        && expected_records[expected_next] == record) begin
      expected_next++;
    end else if (expected_next < expected_count) begin
      fail($sformatf("record %0d is %h, expected %h (expected entry %0d, found at %0d)",
                     records_seen, record, expected_records[expected_next], expected_next,
                     find_record(record)));
    end else begin
      fail($sformatf("record %0d is %h, none expected", records_seen, record));
    end
  endfunction

  // Records not delivered before rst_n are lost with the chip's queue
  function automatic void pass_barrier();
    while (expected_next < expected_count && expected_tags[expected_next] != TAG_BARRIER) begin
      if (expected_tags[expected_next] == TAG_MUST)
        fail($sformatf("record %h due before rst_n was not received",
                       expected_records[expected_next]));
      else
        records_lost++;
      expected_next++;
    end
    if (expected_next < expected_count)
      expected_next++;
    else
      fail("rst_n asserted with no barrier in the expected records");
  endfunction

  // Every record still expected at the end is missing or counted lost
  function automatic void settle_expected();
    while (expected_next < expected_count) begin
      if (expected_tags[expected_next] == TAG_MUST)
        fail($sformatf("record %h was never received", expected_records[expected_next]));
      else if (expected_tags[expected_next] == TAG_MAY)
        records_lost++;
      expected_next++;
    end
  endfunction

  always @(posedge port_clock) begin
    // A reset net that starts low in simulation acts only at the first edge,
    // so the port is judged from the second edge of a reset
    if (!rst_n) begin
      if ($realtime > reset_assert_time + PERIOD_OUT_NS)
        check(!out_valid, "out_valid high while rst_n is low");
      words_seen   = 0;
      held_valid   = 1'b0;
      port_stalled = 1'b0;
    end else begin
      // Handshake rules
      if (held_valid) begin
        check(out_valid, "out_valid dropped before the word was taken");
        check(out_data == held_data, "out_data changed before the word was taken");
      end

      // Word capture
      if (out_valid && out_ready) begin
        record_words = {record_words[111:0], out_data};
        words_seen++;
        if (words_seen % 8 == 0)
          take_record(record_words);
      end
      held_valid   = out_valid && !out_ready;
      held_data    = out_data;
      port_stalled = out_valid && !out_ready;
    end

    // Ready pattern for the next edge
    #(ready_drive_ns());
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      READY_HIGH:   out_ready = 1'b1;
      READY_LOW:    out_ready = 1'b0;
      READY_RANDOM: out_ready = int'(ready_lfsr[7:0]) < ready_density;
      READY_STALL:  out_ready = (words_seen % 8) != ready_stall_at;
      default:      out_ready = 1'b1;
    endcase
  end

  // ==========================================================================
  // Output timing
  // ==========================================================================
  // Every output but the scan outputs comes from a flop, so it may change
  // only at a rising edge of its own clock, while that clock is high. An
  // output that moves on a falling edge shows an inverted clock.
  logic powered_up = 1'b0;

  always @(out_data or out_valid)
    if (powered_up && rst_n)
      check(port_clock, "out_data or out_valid changed while the port clock is low");

  always @(ring_sdo)
    if (powered_up && rst_n)
      check(ring_clock, "ring_sdo changed while the ring clock is low");

  always @(status_active or status_error)
    if (powered_up && rst_n)
      check(clk_core, "a status pin changed while clk_core is low");

  // ==========================================================================
  // Ring driver
  // ==========================================================================
  logic [39:0] ring_captured  = '0;
  logic [31:0] expect_mask    = 32'hFFFF_FFFF;
  logic [39:0] ring_shifted   = '0;
  real         snapshot_ns    = 0.0;
  int unsigned snapshot_conversions = 0;
  real         mark_ns          [0:3];
  logic [31:0] mark_value       [0:3];
  int unsigned mark_conversions [0:3];

  // One ring cycle: read ring_sdo and drive the next bit after the edge
  task automatic ring_step(input logic data, input logic load, output logic data_out);
    @(posedge ring_clock);
    #(ring_drive_ns());
    data_out  = ring_sdo;
    ring_sdi  = data;
    ring_load = load;
  endtask

  task automatic ring_frame(input logic [39:0] frame);
    logic bit_out;

    for (int i = 39; i >= 0; i--) begin
      ring_step(frame[i], 1'b0, bit_out);
      ring_captured[i] = bit_out;
    end
    ring_shifted = frame;
  endtask

  // Counters are copied at a SNAPSHOT write, so that load is timed
  task automatic ring_load_frame();
    logic bit_out;

    ring_step(1'b0, 1'b1, bit_out);
    if (ring_shifted[39] && ring_shifted[38:32] == 7'h0B) begin
      snapshot_ns          = $realtime - ring_drive_ns() + ring_period_ns();
      snapshot_conversions = beauly_adc_pkg::conversions;
    end
  endtask

  task automatic ring_idle(input int unsigned cycles);
    logic bit_out;

    for (int unsigned i = 0; i < cycles; i++)
      ring_step(1'b0, 1'b0, bit_out);
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================
  logic [63:0] script [0:MAX_SCRIPT_LINES-1];
  real         limit_us = 2000.0;

  task automatic wait_core(input longint cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic run_script();
    logic [7:0]  op;
    logic [7:0]  sub;
    logic [47:0] value;
    real         rate;
    longint      samples_delta;
    longint      conversions_delta;
    longint      expected_samples;
    int unsigned frozen_at;
    int          boundary_records;
    logic [127:0] field;

    for (int line = 0; line < MAX_SCRIPT_LINES; line++) begin
      op    = script[line][63:56];
      sub   = script[line][55:48];
      value = script[line][47:0];
      case (op)
        OP_END: begin
          settle_expected();
          if (sub[0])
            check(records_lost == int'(value),
                  $sformatf("%0d records lost, exactly %0d expected", records_lost, value));
          else
            check(records_lost <= int'(value),
                  $sformatf("%0d records lost, at most %0d allowed", records_lost, value));
          return;
        end

        OP_LIMIT:
          limit_us = real'(value);

        OP_WAIT_CONV: begin
          if (sub[0] && beauly_adc_pkg::conversions > value[31:0])
            fail($sformatf("script late at line %0d: conversion %0d passed, now %0d",
                           line, value, beauly_adc_pkg::conversions));
          while (beauly_adc_pkg::conversions < value[31:0])
            @(posedge clk_core);
        end

        OP_WAIT_CORE:
          wait_core(longint'(value));

        OP_WAIT_RECORDS:
          while (records_seen < int'(value))
            @(posedge port_clock);

        OP_WAIT_OUT:
          repeat (value) @(posedge port_clock);

        OP_WAIT_STALL: begin
          while (!(port_stalled && words_seen % 8 == ready_stall_at))
            @(posedge port_clock);
        end

        // The record on the bus completes, and no further record may start
        OP_WAIT_BOUNDARY: begin
          boundary_records = records_seen;
          @(posedge port_clock);
          while (words_seen % 8 != 0 || out_valid)
            @(posedge port_clock);
          check(records_seen - boundary_records <= 1,
                $sformatf("%0d records sent after out_reset was taken",
                          records_seen - boundary_records));
        end

        OP_FRAME:
          ring_frame(value[39:0]);

        OP_LOAD:
          ring_load_frame();

        OP_RING_IDLE:
          ring_idle(int'(value));

        OP_MASK:
          expect_mask = value[31:0];

        OP_EXPECT: begin
          check(ring_captured[39:32] == value[39:32]
                && (ring_captured[31:0] & expect_mask) == (value[31:0] & expect_mask),
                $sformatf("ring read %h, expected %h mask %h", ring_captured, value[39:0], expect_mask));
          expect_mask = 32'hFFFF_FFFF;
        end

        // A field of the last record received, at bit sub, width in value[39:32]
        OP_EXPECT_FIELD: begin
          field = (last_record >> sub) & ((128'd1 << value[39:32]) - 128'd1);
          check(records_seen > 0 && field == 128'(value[31:0]),
                $sformatf("record %0d bits %0d up, width %0d, read %0d, expected %0d",
                          records_seen, sub, value[39:32], field, value[31:0]));
        end

        OP_MARK: begin
          mark_ns[sub[1:0]]          = snapshot_ns;
          mark_value[sub[1:0]]       = ring_captured[31:0];
          mark_conversions[sub[1:0]] = snapshot_conversions;
        end

        // Throughput over the window between two snapshot loads
        OP_FIGURE_RATE: begin
          samples_delta     = longint'(mark_value[1] - mark_value[0]);
          conversions_delta = longint'(mark_conversions[1]) - longint'(mark_conversions[0]);
          rate = real'(samples_delta) / ((mark_ns[1] - mark_ns[0]) / 1000.0);
          $display("FIGURE msamples_per_s %0.3f", rate);
          $display("window %0.1f ns, %0d samples, %0d conversions",
                   mark_ns[1] - mark_ns[0], samples_delta, conversions_delta);
          check(samples_delta >= conversions_delta - 8 && samples_delta <= conversions_delta + 8,
                "SAMPLES does not follow the conversions over the window");
        end

        // SAMPLES counts every used capture since the last converter start
        OP_EXPECT_SAMPLES: begin
          expected_samples = longint'(snapshot_conversions) - longint'(conversions_resume) - 2;
          check(longint'(ring_captured[31:0]) >= expected_samples - longint'(sub)
                && longint'(ring_captured[31:0]) <= expected_samples + longint'(sub),
                $sformatf("SAMPLES is %0d, expected %0d within %0d",
                          ring_captured[31:0], expected_samples, sub));
        end

        OP_EXPECT_LOST:
          check(int'(ring_captured[15:0]) == records_lost,
                $sformatf("counter reads %0d, %0d records are missing", ring_captured[15:0],
                          records_lost));

        OP_READY: begin
          ready_mode     = int'(value[7:0]);
          ready_stall_at = int'(sub[2:0]);
          ready_density  = int'(value[23:8]);
        end

        OP_RESET_ASSERT: begin
          #(real'(value) / 1000.0);
          rst_n             = 1'b0;
          reset_assert_time = $realtime;
          pass_barrier();
        end

        OP_RESET_RELEASE: begin
          #(real'(value) / 1000.0);
          rst_n = 1'b1;
        end

        OP_EXPECT_FROZEN: begin
          frozen_at = beauly_adc_pkg::conversions;
          wait_core(longint'(value));
          check(beauly_adc_pkg::conversions == frozen_at,
                "converter enabled while the core is in reset");
        end

        OP_EXPECT_RUNNING: begin
          frozen_at = beauly_adc_pkg::conversions;
          wait_core(longint'(value));
          check(beauly_adc_pkg::conversions - frozen_at >= value[31:0] - 1,
                "converter not enabled every cycle");
        end

        OP_EXPECT_PINS:
          check(((({status_error, status_active} ^ sub[1:0]) & sub[3:2]) == 2'b00),
                $sformatf("status pins %b%b, expected %b mask %b", status_error, status_active,
                          sub[1:0], sub[3:2]));

        OP_CORE_CLOCK:
          core_clock_held = value[0];

        // The mode is static in use, so it changes only while rst_n holds
        // every domain in reset
        OP_TEST_MODE: begin
          check(!rst_n, "test_mode changed while rst_n is high");
          test_mode = value[0];
        end

        OP_EXPECT_QUIET: begin
          for (longint i = 0; i < longint'(value); i++) begin
            @(posedge port_clock);
            check(!out_valid, "out_valid high while the output domain is in reset");
          end
        end

        default:
          fail($sformatf("unknown script operation %h at line %0d", op, line));
      endcase
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string base;

    read_plusargs();
    base = {"tests/cases/", test_name};
    for (int i = 0; i < MAX_LEVEL_LINES; i++)
      level_lines[i] = '0;
    for (int i = 0; i < MAX_SCRIPT_LINES; i++)
      script[i] = '0;
    for (int i = 0; i < MAX_RECORDS; i++)
      record_lines[i] = {TAG_END, 128'd0};
    $readmemh({base, "_levels.hex"}, level_lines);
    $readmemh({base, "_script.hex"}, script);
    $readmemh({base, "_records.hex"}, record_lines);
    load_levels();
    load_records();
    $display("test %s: %0d conversions, %0d expected records, core period %0.3f ns",
             test_name, level_count, expected_count, period_ns);

    // Power-up reset, falling before the first clock edge so that the
    // asynchronous resets act before any flop is clocked
    out_ready = 1'b1;
    #1.0;
    rst_n             = 1'b0;
    reset_assert_time = $realtime;
    powered_up        = 1'b1;
    #(10.0 * period_ns + 0.3);
    rst_n = 1'b1;

    run_script();

    // Summary
    settle_expected();
    $display("summary: %0d records received, %0d expected, %0d lost, %0d checks, %0d failures",
             records_seen, expected_count, records_lost, checks, failures);
    $display("FIGURE cycles %0d", core_cycles);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #1000.0;
    while ($realtime < limit_us * 1000.0)
      #1000.0;
    $display("BENCH FAIL watchdog at %0.1f us, test %s", $realtime / 1000.0, test_name);
    $finish;
  end

endmodule
