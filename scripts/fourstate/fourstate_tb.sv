// ----------------------------------------------------------------------------
// fourstate_tb.sv : four-state reset bench for the chip
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fourstate_tb;

  import beauly_adc_pkg::*;

  // ==========================================================================
  // Clocks, stage and limits
  // ==========================================================================
  localparam real PERIOD_CORE_NS = 8.695;
  localparam real CORE_HIGH_NS   = 4.347;
  localparam real PERIOD_OUT_NS  = 20.0;
  localparam real PERIOD_RING_NS = 40.0;
  localparam real PHASE_OUT_NS   = 3.1;
  localparam real PHASE_RING_NS  = 7.3;
  localparam real RING_DRIVE_NS  = 10.0;
  localparam real RESET_NS       = 400.0;
  localparam real ARM_NS         = 200.0;
  localparam real WATCHDOG_NS    = 400000.0;

  localparam int  REVOLUTION     = 1024;
  localparam int  INDEX_HOLD     = 4;
  localparam int  DRAIN_CYCLES   = 32;
  localparam int  SETTLE_INDEXES = 5;

  // Core cycles from the start of a CTRL frame to the release of the core
  localparam int  RELEASE_LEAD   = 198;

  localparam logic [6:0]  ADDR_ID        = 7'h00;
  localparam logic [6:0]  ADDR_CTRL      = 7'h01;
  localparam logic [6:0]  ADDR_STATUS    = 7'h02;
  localparam logic [6:0]  ADDR_SNAPSHOT  = 7'h0B;
  localparam logic [6:0]  ADDR_SAMPLES   = 7'h10;
  localparam logic [6:0]  ADDR_RECORDS   = 7'h12;
  localparam logic [6:0]  ADDR_DROP_FIFO = 7'h18;
  localparam logic [6:0]  ADDR_SATURATED = 7'h19;
  localparam logic [31:0] CHIP_ID        = 32'h4245_0001;

  // ==========================================================================
  // Chip
  // ==========================================================================
  logic        clk_core    = 1'b0;
  logic        clk_out     = 1'b0;
  logic        clk_ring    = 1'b0;
  logic        rst_n       = 1'b0;
  logic        out_ready   = 1'b1;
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

  beauly_chip u_chip (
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
    .adc_ina       (),
    .adc_inb       (),
    .adc_refp      (),
    .adc_refn      (),
    .adc_vcm       (),
    .adc_avdd0     (),
    .adc_avss0     (),
    .adc_avdd1     (),
    .adc_avss1     ()
  );

  // Halves in whole picoseconds, so that the period is exactly 8.695 ns
  initial begin
    forever begin
      #(PERIOD_CORE_NS - CORE_HIGH_NS);
      clk_core = 1'b1;
      #(CORE_HIGH_NS);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(PHASE_OUT_NS);
    forever #(PERIOD_OUT_NS / 2.0) clk_out = ~clk_out;
  end

  initial begin
    #(PHASE_RING_NS);
    forever #(PERIOD_RING_NS / 2.0) clk_ring = ~clk_ring;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL  watchdog: run stopped at %0.1f ns", $realtime);
    $display("FOURSTATE FAIL");
    $finish;
  end

  // ==========================================================================
  // Stage and converter levels
  // ==========================================================================
  // The spindle turns whatever the chip does, so positions count core edges
  // from time zero and the index rises just after the edge at position 0.
  int unsigned edge_count  = 0;
  int unsigned index_count = 0;
  realtime     index_time  = 0.0;

  function automatic logic [31:0] stage_levels(input int unsigned position, input int unsigned revolution);
    logic [15:0] level_a_now;
    logic [15:0] level_b_now;

    level_a_now = 16'd0;
    level_b_now = 16'd0;

    // One short particle per revolution, each at a new angle
    if (position >= 256 + 16 * (revolution % 8) && position < 262 + 16 * (revolution % 8)) begin
      level_a_now = 16'd1200;
      level_b_now = 16'd1200;
    end

    // Bright particle on every other revolution, which moves the range pins
    if (revolution % 2 == 0 && position >= 640 && position < 644) begin
      level_a_now = 16'd6000;
      level_b_now = 16'd300;
    end

    // Particle spanning three revolutions
    if (revolution % 4 != 3 && position >= 820 && position < 828) begin
      level_a_now = 16'd800;
      level_b_now = 16'd800;
    end

    return {level_b_now, level_a_now};
  endfunction

  // Level of the conversion that the next rising edge makes
  always @(negedge clk_core) begin
    logic [31:0] levels;

    levels = stage_levels(edge_count % REVOLUTION, edge_count / REVOLUTION);
    while (level_a.size() <= conversions) begin
      level_a.push_back(16'd0);
      level_b.push_back(16'd0);
    end
    level_a[conversions] = levels[15:0];
    level_b[conversions] = levels[31:16];
  end

  always @(posedge clk_core) begin
    if (edge_count % REVOLUTION == 0) begin
      #(PERIOD_CORE_NS / 4.0);
      stage_index = 1'b1;
      index_count = index_count + 1;
      index_time  = $realtime;
    end else if (edge_count % REVOLUTION == INDEX_HOLD) begin
      #(PERIOD_CORE_NS / 4.0);
      stage_index = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
  end

  // ==========================================================================
  // Unknown-value monitors
  // ==========================================================================
  // Each monitor samples at mid-cycle of its own clock, once the pad reset has
  // reached every domain, and keeps the first failure and a count.
  localparam int CHECKS = 11;

  localparam int CHECK_OUT_VALID   = 0;
  localparam int CHECK_OUT_DATA    = 1;
  localparam int CHECK_RING_SDO    = 2;
  localparam int CHECK_ACTIVE      = 3;
  localparam int CHECK_ERROR       = 4;
  localparam int CHECK_EN          = 5;
  localparam int CHECK_RANGE_A     = 6;
  localparam int CHECK_RANGE_B     = 7;
  localparam int CHECK_HANDSHAKES  = 8;
  localparam int CHECK_STATE       = 9;
  localparam int CHECK_OUT_CONTROL = 10;

  logic        armed = 1'b0;
  int unsigned unknown_count [CHECKS];
  realtime     unknown_first [CHECKS];
  int unsigned dout_unknown_while_off = 0;

  function automatic string check_name(input int check);
    case (check)
      CHECK_OUT_VALID:   return "out_valid";
      CHECK_OUT_DATA:    return "out_data while out_valid";
      CHECK_RING_SDO:    return "ring_sdo";
      CHECK_ACTIVE:      return "status_active";
      CHECK_ERROR:       return "status_error";
      CHECK_EN:          return "converter en";
      CHECK_RANGE_A:     return "converter range_a";
      CHECK_RANGE_B:     return "converter range_b";
      CHECK_HANDSHAKES:  return "core handshakes";
      CHECK_STATE:       return "counters and configuration";
      CHECK_OUT_CONTROL: return "output domain control";
      default:           return "unnamed";
    endcase
  endfunction

  // Icarus 13 reports some known concatenations as unknown through
  // $isunknown, so a reduction is used instead.
  function automatic logic unknown(input logic [1023:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic note_unknown(input int check, input logic seen);
    if (seen) begin
      if (unknown_count[check] == 0) begin
        unknown_first[check] = $realtime;
      end
      unknown_count[check] = unknown_count[check] + 1;
    end
  endtask

  initial begin
    for (int check = 0; check < CHECKS; check++) begin
      unknown_count[check] = 0;
      unknown_first[check] = 0.0;
    end
    #(ARM_NS);
    armed = 1'b1;
  end

  // Core domain pins and state
  always @(negedge clk_core) begin
    if (armed) begin
      note_unknown(CHECK_ACTIVE,  unknown(status_active));
      note_unknown(CHECK_ERROR,   unknown(status_error));
      note_unknown(CHECK_EN,      unknown(u_chip.adc_en));
      note_unknown(CHECK_RANGE_A, unknown(u_chip.adc_range_a));
      note_unknown(CHECK_RANGE_B, unknown(u_chip.adc_range_b));

      note_unknown(CHECK_HANDSHAKES, unknown({
        u_chip.u_core.sample_valid,
        u_chip.u_core.point_valid,
        u_chip.u_core.point_index,
        u_chip.u_core.point_angle_valid,
        u_chip.u_core.angle_valid,
        u_chip.u_core.rotated_valid,
        u_chip.u_core.rotated_index,
        u_chip.u_core.rotated_angle_valid,
        u_chip.u_core.seg_valid,
        u_chip.u_core.rev_valid,
        u_chip.u_core.hz_valid,
        u_chip.u_core.cls_valid,
        u_chip.u_core.cls_ready,
        u_chip.u_core.rec_valid,
        u_chip.u_core.rec_ready,
        u_chip.u_core.rec_full,
        u_chip.u_core.linker_ready
      }));
      note_unknown(CHECK_HANDSHAKES, u_chip.u_core.sample_valid === 1'b1 && unknown(u_chip.u_core.sample_w));
      note_unknown(CHECK_HANDSHAKES, u_chip.u_core.hz_valid === 1'b1 && unknown(u_chip.u_core.hz_angle));

      note_unknown(CHECK_STATE, unknown({
        u_chip.u_core.count_samples,
        u_chip.u_core.count_saturated,
        u_chip.u_core.count_revolutions,
        u_chip.u_core.count_segments,
        u_chip.u_core.count_records,
        u_chip.u_core.drop_queue,
        u_chip.u_core.drop_nofree,
        u_chip.u_core.drop_table,
        u_chip.u_core.drop_close,
        u_chip.u_core.drop_fifo,
        u_chip.u_core.drop_seam,
        u_chip.u_core.cfg_baseline_a,
        u_chip.u_core.cfg_baseline_b,
        u_chip.u_core.cfg_weight_a,
        u_chip.u_core.cfg_weight_b,
        u_chip.u_core.cfg_threshold,
        u_chip.u_core.cfg_min_run,
        u_chip.u_core.cfg_min_gap,
        u_chip.u_core.cfg_max_run,
        u_chip.u_core.cfg_tolerance,
        u_chip.u_core.cfg_r0,
        u_chip.u_core.cfg_pitch
      }));
    end
  end

  // Stimulus checks, so that a pass means the unknown codes and the range
  // switching were really there
  int unsigned range_switches = 0;
  logic        range_a_before = 1'b0;

  always @(negedge clk_core) begin
    if (armed && u_chip.adc_en === 1'b0 && unknown({u_chip.adc_dout_a, u_chip.adc_dout_b})) begin
      dout_unknown_while_off = dout_unknown_while_off + 1;
    end
    if (armed && range_a_before === 1'b0 && u_chip.adc_range_a === 1'b1) begin
      range_switches = range_switches + 1;
    end
    range_a_before = u_chip.adc_range_a;
  end

  // Output domain
  always @(negedge clk_out) begin
    if (armed) begin
      note_unknown(CHECK_OUT_VALID, unknown(out_valid));
      note_unknown(CHECK_OUT_DATA,  out_valid !== 1'b0 && unknown(out_data));
      note_unknown(CHECK_OUT_CONTROL, unknown({
        u_chip.u_core.fifo_read,
        u_chip.u_core.fifo_count,
        u_chip.u_core.fifo_release,
        u_chip.u_core.out_reset_request,
        u_chip.u_core.out_reset_accept
      }));
    end
  end

  // Ring domain
  always @(negedge clk_ring) begin
    if (armed) begin
      note_unknown(CHECK_RING_SDO, unknown(ring_sdo));
    end
  end

  // ==========================================================================
  // Record watch
  // ==========================================================================
  // A record leaves the chip when its first word is presented. The first
  // segment is kept too, because a run that starts one revolution early
  // still sends its record after the second index.
  logic    watching      = 1'b0;
  realtime first_record  = -1.0;
  realtime first_segment = -1.0;

  always @(posedge clk_out) begin
    if (watching && first_record < 0.0 && out_valid === 1'b1 && out_ready) begin
      first_record = $realtime;
    end
  end

  always @(negedge clk_core) begin
    if (watching && first_segment < 0.0 && u_chip.u_core.seg_valid === 1'b1) begin
      first_segment = $realtime;
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================
  logic [39:0] ring_captured;

  task automatic ring_step(input logic data, input logic load, output logic data_out);
    @(posedge clk_ring);
    #(RING_DRIVE_NS);
    data_out  = ring_sdo;
    ring_sdi  = data;
    ring_load = load;
  endtask

  // Shifts one frame in and loads it, keeping what the previous load left in
  // the register. The load line stays high until the next step, so a group
  // of accesses ends with one idle cycle.
  task automatic ring_access(input logic write, input logic [6:0] address, input logic [31:0] data);
    logic [39:0] frame;
    logic        bit_out;

    frame = {write, address, data};
    for (int i = 39; i >= 0; i--) begin
      ring_step(frame[i], 1'b0, bit_out);
      ring_captured[i] = bit_out;
    end
    ring_step(1'b0, 1'b1, bit_out);
  endtask

  task automatic ring_idle(input int unsigned cycles);
    logic bit_out;

    for (int unsigned i = 0; i < cycles; i++) begin
      ring_step(1'b0, 1'b0, bit_out);
    end
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================
  int unsigned failures = 0;

  task automatic result(input logic pass, input string text);
    if (pass) begin
      $display("PASS  %s", text);
    end else begin
      $display("FAIL  %s", text);
      failures = failures + 1;
    end
  endtask

  // ==========================================================================
  // Release cases
  // ==========================================================================
  int unsigned release_position;
  logic [31:0] id_readback;

  task automatic wait_core_release();
    @(posedge u_chip.u_core.rst_core_n);
    release_position = edge_count % REVOLUTION;
  endtask

  // Queued records survive a core reset, so the port must be empty before the release
  task automatic wait_drained();
    int unsigned quiet;

    quiet = 0;
    while (quiet < DRAIN_CYCLES) begin
      @(posedge clk_out);
      if (out_valid === 1'b0 && u_chip.u_core.fifo_count === 8'd0) begin
        quiet = quiet + 1;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic wait_position(input int unsigned position);
    while ((edge_count + REVOLUTION - position) % REVOLUTION > 8) begin
      ring_idle(1);
    end
  endtask

  function automatic real revolutions_since(input realtime later, input realtime earlier);
    return (later - earlier) / (REVOLUTION * PERIOD_CORE_NS);
  endfunction

  task automatic watch_release(input string name);
    int unsigned index_release;
    realtime     second_index;
    string       text;

    index_release = index_count;
    first_record  = -1.0;
    first_segment = -1.0;
    watching      = 1'b1;

    wait (index_count == index_release + 2);
    second_index = index_time;

    // Counters on the ring while the next records form
    ring_access(1'b1, ADDR_SNAPSHOT, 32'd0);
    ring_idle(8);
    ring_access(1'b0, ADDR_STATUS,    32'd0);
    ring_access(1'b0, ADDR_SAMPLES,   32'd0);
    ring_access(1'b0, ADDR_SATURATED, 32'd0);
    ring_access(1'b0, ADDR_RECORDS,   32'd0);
    ring_access(1'b0, ADDR_DROP_FIFO, 32'd0);
    ring_access(1'b0, ADDR_ID,        32'd0);
    ring_access(1'b0, ADDR_STATUS,    32'd0);
    ring_idle(1);
    id_readback = ring_captured[31:0];

    wait (index_count == index_release + SETTLE_INDEXES);
    watching = 1'b0;

    if (first_segment >= 0.0 && first_segment < second_index) begin
      $sformat(text, "%s released at sample %0d: segment at %0.1f ns, second index at %0.1f ns",
               name, release_position, first_segment, second_index);
      result(1'b0, text);
    end else if (first_record >= 0.0 && first_record < second_index) begin
      $sformat(text, "%s released at sample %0d: record at %0.1f ns, second index at %0.1f ns",
               name, release_position, first_record, second_index);
      result(1'b0, text);
    end else if (first_record < 0.0) begin
      $sformat(text, "%s released at sample %0d: no record within %0d revolutions after the second index",
               name, release_position, SETTLE_INDEXES - 2);
      result(1'b0, text);
    end else begin
      $sformat(text, "%s released at sample %0d: first segment %0.2f, first record %0.2f revolutions after the second index",
               name, release_position, revolutions_since(first_segment, second_index),
               revolutions_since(first_record, second_index));
      result(1'b1, text);
    end
  endtask

  task automatic core_reset_case(input int unsigned target);
    string name;

    ring_access(1'b1, ADDR_CTRL, 32'd1);
    ring_idle(1);
    wait (u_chip.u_core.rst_core_n === 1'b0);
    wait_drained();

    wait_position((target + 2 * REVOLUTION - RELEASE_LEAD) % REVOLUTION);
    fork
      begin
        ring_access(1'b1, ADDR_CTRL, 32'd0);
        ring_idle(1);
      end
      wait_core_release();
    join

    $sformat(name, "core_reset at %0d", target);
    watch_release(name);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  string text;

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    wait_core_release();
    watch_release("rst_n");

    $sformat(text, "ring reads ID as %08h", id_readback);
    result(id_readback === CHIP_ID, text);

    // Reset 410 samples before the index, just before and after it, and mid-revolution
    core_reset_case(614);
    core_reset_case(1020);
    core_reset_case(3);
    core_reset_case(300);

    for (int check = 0; check < CHECKS; check++) begin
      if (unknown_count[check] == 0) begin
        $sformat(text, "known after reset: %s", check_name(check));
      end else begin
        $sformat(text, "known after reset: %s, unknown at %0.1f ns and %0d samples in all",
                 check_name(check), unknown_first[check], unknown_count[check]);
      end
      result(unknown_count[check] == 0, text);
    end

    $sformat(text, "converter drove unknown codes while disabled (%0d core cycles)", dout_unknown_while_off);
    result(dout_unknown_while_off > 0, text);

    $sformat(text, "converter range_a switched to low gain (%0d times)", range_switches);
    result(range_switches > 0, text);

    $display("FOURSTATE %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
