// ----------------------------------------------------------------------------
// ringif_tb.sv : ring interface and reset generator bench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module ringif_tb;

  localparam int FRAME_COUNT = 704;
  localparam int CONFIG_BITS = 154;

  // --------------------------------------------------------------------------
  // Clocks and stimulus
  // --------------------------------------------------------------------------
  logic clk_core_free = 1'b0;
  logic clk_out       = 1'b0;
  logic clk_ring      = 1'b0;
  logic core_running  = 1'b1;
  logic clk_core;

  always #4.3475 clk_core_free = ~clk_core_free;
  always #10.013 clk_out       = ~clk_out;
  always #20.007 clk_ring      = ~clk_ring;

  // The core clock can be held to keep a handshake in flight
  assign clk_core = clk_core_free & core_running;

  logic        rst_n            = 1'b0;
  logic        test_mode        = 1'b0;
  logic        ring_sdi         = 1'b0;
  logic        ring_load        = 1'b0;
  logic        out_reset_accept = 1'b0;
  logic        status_active    = 1'b0;
  logic        status_error     = 1'b0;
  logic [31:0] count_samples    = '0;
  logic [31:0] count_segments   = '0;
  logic [31:0] count_records    = '0;
  logic [15:0] count_revolutions = '0;
  logic [15:0] drop_queue       = '0;
  logic [15:0] drop_nofree      = '0;
  logic [15:0] drop_table       = '0;
  logic [15:0] drop_close       = '0;
  logic [15:0] drop_fifo        = '0;
  logic [31:0] count_saturated  = '0;
  logic [15:0] drop_seam        = '0;

  logic        ring_sdo;
  logic        ctrl_core_reset;
  logic        ctrl_out_reset;
  logic        out_reset_request;
  logic        rst_ring_n;
  logic        rst_core_cfg_n;
  logic        rst_core_n;
  logic        rst_out_ptr_n;
  logic        rst_out_n;

  logic [13:0] cfg_baseline_a;
  logic [13:0] cfg_baseline_b;
  logic [7:0]  cfg_weight_a;
  logic [7:0]  cfg_weight_b;
  logic [15:0] cfg_threshold;
  logic [7:0]  cfg_min_run;
  logic [7:0]  cfg_min_gap;
  logic [9:0]  cfg_max_run;
  logic [23:0] cfg_tolerance;
  logic [19:0] cfg_r0;
  logic [23:0] cfg_pitch;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  rstgen u_rstgen (
    .rst_n             (rst_n),
    .test_mode         (test_mode),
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

  ringif u_ringif (
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .ring_sdi          (ring_sdi),
    .ring_load         (ring_load),
    .ring_sdo          (ring_sdo),
    .ctrl_core_reset   (ctrl_core_reset),
    .ctrl_out_reset    (ctrl_out_reset),
    .clk_core          (clk_core),
    .rst_core_cfg_n    (rst_core_cfg_n),
    .scan_en           (1'b0),
    .status_active     (status_active),
    .status_error      (status_error),
    .count_samples     (count_samples),
    .count_segments    (count_segments),
    .count_records     (count_records),
    .count_revolutions (count_revolutions),
    .drop_queue        (drop_queue),
    .drop_nofree       (drop_nofree),
    .drop_table        (drop_table),
    .drop_close        (drop_close),
    .drop_fifo         (drop_fifo),
    .count_saturated   (count_saturated),
    .drop_seam         (drop_seam),
    .cfg_baseline_a    (cfg_baseline_a),
    .cfg_baseline_b    (cfg_baseline_b),
    .cfg_weight_a      (cfg_weight_a),
    .cfg_weight_b      (cfg_weight_b),
    .cfg_threshold     (cfg_threshold),
    .cfg_min_run       (cfg_min_run),
    .cfg_min_gap       (cfg_min_gap),
    .cfg_max_run       (cfg_max_run),
    .cfg_tolerance     (cfg_tolerance),
    .cfg_r0            (cfg_r0),
    .cfg_pitch         (cfg_pitch)
  );

  logic [CONFIG_BITS-1:0] config_now;

  assign config_now = {cfg_baseline_a, cfg_baseline_b, cfg_weight_a, cfg_weight_b, cfg_threshold,
                       cfg_min_run, cfg_min_gap, cfg_max_run, cfg_tolerance, cfg_r0, cfg_pitch};

  // --------------------------------------------------------------------------
  // Checking
  // --------------------------------------------------------------------------
  logic out_reset_seen_low = 1'b0;

  always @(negedge rst_out_n) begin
    out_reset_seen_low = 1'b1;
  end

  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("MISMATCH %s: seen %h expected %h at %0t", what, seen, expected, $time);
    end
  endtask

  // Configuration changes arrive whole, in the order the transfers were started
  logic [CONFIG_BITS-1:0] config_expected [$];
  logic [CONFIG_BITS-1:0] config_last;
  int                     config_changes = 0;
  logic                   config_watch = 1'b0;

  always @(posedge clk_core_free) begin
    #0.5;
    if (config_watch && config_now !== config_last) begin
      config_changes++;
      if (config_expected.size() == 0) begin
        errors++;
        $display("MISMATCH unexpected configuration change at %0t", $time);
      end else begin
        check("configuration set", 64'(config_now ^ config_expected[0]), 64'd0);
        check("configuration set high", 64'((config_now ^ config_expected[0]) >> 64), 64'd0);
        check("configuration set top", 64'((config_now ^ config_expected[0]) >> 128), 64'd0);
        void'(config_expected.pop_front());
      end
    end
    config_last = config_now;
  end

  // --------------------------------------------------------------------------
  // Ring host
  // --------------------------------------------------------------------------
  // Every host task starts and ends just after a falling edge, so the ring samples half a cycle later
  task automatic shift_frame(input logic [39:0] value, output logic [39:0] previous);
    for (int i = 39; i >= 0; i--) begin
      previous[i] = ring_sdo;
      ring_sdi = value[i];
      ring_load = 1'b0;
      @(negedge clk_ring);
    end
  endtask

  task automatic load_frame();
    ring_load = 1'b1;
    @(negedge clk_ring);
    ring_load = 1'b0;
  endtask

  // Shifts a frame in, loads it and shifts out what the load left, with a read of ID behind it
  task automatic ring_access(input logic [39:0] value, output logic [39:0] result);
    logic [39:0] unused;
    @(negedge clk_ring);
    shift_frame(value, unused);
    load_frame();
    shift_frame({1'b0, 7'h00, 32'd0}, result);
    load_frame();
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    logic [39:0] result;
    ring_access({1'b1, address, data}, result);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] data);
    logic [39:0] result;
    ring_access({1'b0, address, 32'd0}, result);
    data = result[31:0];
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core_free);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  logic [79:0]            frames [FRAME_COUNT];
  logic [CONFIG_BITS-1:0] config_final [1];
  logic [CONFIG_BITS-1:0] config_reset;
  logic [CONFIG_BITS-1:0] config_a;
  logic [CONFIG_BITS-1:0] config_b;
  logic [39:0]            result;
  logic [39:0]            unused;
  logic [31:0]            data;

  // Streams generated frames back to back: each shift returns the previous load's result
  task automatic case_frames();
    for (int n = 0; n < FRAME_COUNT; n++) begin
      shift_frame(frames[n][79:40], result);
      if (n > 0) begin
        check($sformatf("frame %0d result", n - 1), 64'(result), 64'(frames[n - 1][39:0]));
      end
      load_frame();
    end
    shift_frame({1'b0, 7'h00, 32'd0}, result);
    load_frame();
    check("last frame result", 64'(result), 64'(frames[FRAME_COUNT - 1][39:0]));
  endtask

  task automatic case_transfer_during_copy();
    logic [CONFIG_BITS-1:0] config_before;

    // Hold the core clock so that the first transfer is still in flight at the second write
    config_before = config_now;
    config_a = config_before;
    config_a[CONFIG_BITS-1 -: 28] = {14'h1234, 14'h0abc};
    config_b = config_a;
    config_b[CONFIG_BITS-29 -: 16] = {8'h11, 8'h22};
    config_expected.push_back(config_a);
    config_expected.push_back(config_b);

    core_running = 1'b0;
    ring_write(7'h04, 32'h0abc_1234);
    ring_read(7'h02, data);
    check("status config busy", 64'(data[3:2]), 64'b01);
    ring_write(7'h05, 32'h0000_2211);
    ring_read(7'h02, data);
    check("status busy with second write", 64'(data[3:2]), 64'b01);
    check("copy unchanged while held", 64'(config_now == config_before), 64'd1);
    core_running = 1'b1;
    wait_ring(12);
    ring_read(7'h02, data);
    check("status idle after both transfers", 64'(data[3:2]), 64'd0);
    check("configuration after both transfers", 64'(config_now == config_b), 64'd1);
  endtask

  task automatic case_snapshot();
    count_samples     = 32'h1111_2222;
    count_segments    = 32'h3333_4444;
    count_records     = 32'h5555_6666;
    count_revolutions = 16'h7777;
    drop_queue        = 16'h0001;
    drop_nofree       = 16'h0002;
    drop_table        = 16'h0003;
    drop_close        = 16'h0004;
    drop_fifo         = 16'h0005;
    count_saturated   = 32'h8888_9999;
    drop_seam         = 16'h0006;

    ring_write(7'h0B, 32'hffff_ffff);

    // Counters move on, reads still return the copy
    count_samples  = 32'hdead_beef;
    drop_queue     = 16'hffff;
    ring_read(7'h10, data);
    check("SAMPLES", 64'(data), 64'h1111_2222);
    ring_read(7'h11, data);
    check("SEGMENTS", 64'(data), 64'h3333_4444);
    ring_read(7'h12, data);
    check("RECORDS", 64'(data), 64'h5555_6666);
    ring_read(7'h13, data);
    check("REVOLUTIONS", 64'(data), 64'h7777);
    ring_read(7'h14, data);
    check("DROP_QUEUE", 64'(data), 64'h0001);
    ring_read(7'h15, data);
    check("DROP_NOFREE", 64'(data), 64'h0002);
    ring_read(7'h16, data);
    check("DROP_TABLE", 64'(data), 64'h0003);
    ring_read(7'h17, data);
    check("DROP_CLOSE", 64'(data), 64'h0004);
    ring_read(7'h18, data);
    check("DROP_FIFO", 64'(data), 64'h0005);
    ring_read(7'h19, data);
    check("SATURATED", 64'(data), 64'h8888_9999);
    ring_read(7'h1A, data);
    check("DROP_SEAM", 64'(data), 64'h0006);
    ring_read(7'h0B, data);
    check("SNAPSHOT reads 0", 64'(data), 64'd0);

    // A read while the snapshot is held in flight returns 0, then the new copy
    core_running = 1'b0;
    ring_write(7'h0B, 32'd1);
    count_samples = 32'hcafe_f00d;
    ring_read(7'h02, data);
    check("status snapshot busy", 64'(data[3:2]), 64'b10);
    ring_read(7'h10, data);
    check("SAMPLES while busy", 64'(data), 64'd0);
    core_running = 1'b1;
    wait_ring(12);
    ring_read(7'h10, data);
    check("SAMPLES new copy", 64'(data), 64'hcafe_f00d);
    ring_read(7'h14, data);
    check("DROP_QUEUE new copy", 64'(data), 64'hffff);
  endtask

  task automatic case_status();
    status_active = 1'b1;
    wait_ring(3);
    ring_read(7'h02, data);
    check("status active", 64'(data), 64'b01);
    status_error = 1'b1;
    status_active = 1'b0;
    wait_ring(3);
    ring_read(7'h02, data);
    check("status error", 64'(data), 64'b10);
    status_error = 1'b0;
  endtask

  task automatic case_core_reset();
    logic [CONFIG_BITS-1:0] programmed;

    // The configuration survives a core reset, and a load during it is applied at once
    programmed = config_now;
    ring_write(7'h01, 32'h1);
    wait_core(8);
    check("core reset asserted", 64'(rst_core_n), 64'd0);
    check("cfg reset released", 64'(rst_core_cfg_n), 64'd1);
    check("out reset released", 64'(rst_out_n), 64'd1);
    check("copy kept in core reset", 64'(config_now == programmed), 64'd1);
    programmed[CONFIG_BITS-45 -: 16] = 16'h0777;
    config_expected.push_back(programmed);
    ring_write(7'h06, 32'h0777);
    wait_ring(8);
    check("core reset held", 64'(rst_core_n), 64'd0);
    check("load applied in core reset", 64'(config_now == programmed), 64'd1);
    ring_write(7'h01, 32'h0);
    wait_core(6);
    check("core reset released", 64'(rst_core_n), 64'd1);
  endtask

  task automatic case_out_reset();
    // The output domain waits for the port to be between records
    ring_write(7'h01, 32'h2);
    wait_ring(4);
    check("out request", 64'(out_reset_request), 64'd1);
    check("out reset waits for the port", 64'(rst_out_n), 64'd1);
    check("pointer reset untouched", 64'(rst_out_ptr_n), 64'd1);
    out_reset_accept = 1'b1;
    @(negedge clk_out);
    out_reset_accept = 1'b0;
    repeat (3) @(negedge clk_out);
    check("out reset asserted", 64'(rst_out_n), 64'd0);
    check("core untouched by out reset", 64'(rst_core_n), 64'd1);
    wait_ring(4);
    check("out reset held", 64'(rst_out_n), 64'd0);
    ring_write(7'h01, 32'h0);
    wait_ring(4);
    check("out reset released", 64'(rst_out_n), 64'd1);
    check("out request released", 64'(out_reset_request), 64'd0);

    // A request withdrawn before the port accepts has no effect
    out_reset_seen_low = 1'b0;
    ring_write(7'h01, 32'h2);
    wait_ring(2);
    ring_write(7'h01, 32'h0);
    wait_ring(4);
    check("withdrawn request", 64'(out_reset_seen_low), 64'd0);

    // An accept in the cycle the request falls is still taken, then released
    ring_write(7'h01, 32'h2);
    fork
      ring_write(7'h01, 32'h0);
      begin
        @(negedge out_reset_request);
        out_reset_accept = 1'b1;
        @(posedge clk_out);
        @(negedge clk_out);
        out_reset_accept = 1'b0;
      end
    join
    repeat (3) @(negedge clk_out);
    check("late accept taken", 64'(out_reset_seen_low), 64'd1);
    repeat (4) @(negedge clk_out);
    check("late accept released", 64'(rst_out_n), 64'd1);
  endtask

  task automatic case_pad_reset();
    // Pad reset with a frame shifted in, then a load while the ring domain is in reset
    shift_frame({1'b1, 7'h06, 32'h0000_5555}, unused);
    rst_n = 1'b0;
    #1;
    check("ring reset at once", 64'(rst_ring_n), 64'd0);
    check("core reset at once", 64'(rst_core_n), 64'd0);
    check("cfg reset at once", 64'(rst_core_cfg_n), 64'd0);
    check("out reset at once", 64'(rst_out_n), 64'd0);
    check("pointer reset at once", 64'(rst_out_ptr_n), 64'd0);
    check("shift register cleared", 64'(ring_sdo), 64'd0);
    check("copy back to reset values", 64'(config_now == config_reset), 64'd1);
    load_frame();
    wait_ring(2);
    check("shift register held in reset", 64'(ring_sdo), 64'd0);
    rst_n = 1'b1;

    // The first frame bit is sampled at the first ring edge out of reset
    @(posedge rst_ring_n);
    @(negedge clk_ring);
    shift_frame({1'b1, 7'h06, 32'h0000_0123}, unused);
    load_frame();
    ring_read(7'h06, data);
    check("first access after pad reset", 64'(data), 64'h0123);
    ring_read(7'h09, data);
    check("RADIUS0 back to reset", 64'(data), 64'h1000);
    wait_ring(4);
    config_a = config_reset;
    config_a[CONFIG_BITS-45 -: 16] = 16'h0123;
    check("copy after pad reset", 64'(config_now == config_a), 64'd1);
  endtask

  task automatic case_test_mode();
    test_mode = 1'b1;
    #1;
    check("test ring", 64'(rst_ring_n), 64'd1);
    rst_n = 1'b0;
    #1;
    check("test bypass ring", 64'(rst_ring_n), 64'd0);
    check("test bypass core", 64'(rst_core_n), 64'd0);
    check("test bypass cfg", 64'(rst_core_cfg_n), 64'd0);
    check("test bypass out", 64'(rst_out_n), 64'd0);
    check("test bypass pointer", 64'(rst_out_ptr_n), 64'd0);
    rst_n = 1'b1;
    #1;
    check("test release ring", 64'(rst_ring_n), 64'd1);
    check("test release core", 64'(rst_core_n), 64'd1);
    check("test release cfg", 64'(rst_core_cfg_n), 64'd1);
    check("test release out", 64'(rst_out_n), 64'd1);
    check("test release pointer", 64'(rst_out_ptr_n), 64'd1);
    test_mode = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    $readmemh("tests/cases/ringif/frames.hex", frames);
    $readmemh("tests/cases/ringif/config.hex", config_final);

    wait_ring(3);
    rst_n = 1'b1;
    wait_ring(4);
    config_reset = config_now;
    config_last  = config_now;
    config_watch = 1'b1;

    ring_read(7'h00, data);
    check("ID", 64'(data), 64'h4245_0001);

    // Generated traffic; the copy must end on the model's configuration
    config_watch = 1'b0;
    case_frames();
    wait_ring(8);
    check("copy after generated frames", 64'(config_now == config_final[0]), 64'd1);
    config_last  = config_now;
    config_watch = 1'b1;

    case_transfer_during_copy();
    case_snapshot();
    case_status();
    case_core_reset();
    case_out_reset();
    check("every transfer seen", 64'(config_expected.size()), 64'd0);

    config_watch = 1'b0;
    case_pad_reset();
    case_test_mode();

    $display("ringif: %0d checks, %0d errors, %0d configuration changes", checks, errors, config_changes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
