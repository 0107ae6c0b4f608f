// ----------------------------------------------------------------------------
// ringif.sv : serial register ring, configuration and snapshot
// ----------------------------------------------------------------------------
module ringif (
  // Ring domain
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_sdi,
  input  logic        ring_load,
  output logic        ring_sdo,
  output logic        ctrl_core_reset,
  output logic        ctrl_out_reset,

  // Core domain
  input  logic        clk_core,
  input  logic        rst_core_cfg_n,
  input  logic        scan_en,
  input  logic        status_active,
  input  logic        status_error,

  // Counters from the units
  input  logic [31:0] count_samples,
  input  logic [31:0] count_segments,
  input  logic [31:0] count_records,
  input  logic [15:0] count_revolutions,
  input  logic [15:0] drop_queue,
  input  logic [15:0] drop_nofree,
  input  logic [15:0] drop_table,
  input  logic [15:0] drop_close,
  input  logic [15:0] drop_fifo,
  input  logic [31:0] count_saturated,
  input  logic [15:0] drop_seam,

  // Configuration copy
  output logic [13:0] cfg_baseline_a,
  output logic [13:0] cfg_baseline_b,
  output logic [7:0]  cfg_weight_a,
  output logic [7:0]  cfg_weight_b,
  output logic [15:0] cfg_threshold,
  output logic [7:0]  cfg_min_run,
  output logic [7:0]  cfg_min_gap,
  output logic [9:0]  cfg_max_run,
  output logic [23:0] cfg_tolerance,
  output logic [19:0] cfg_r0,
  output logic [23:0] cfg_pitch
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [6:0]  ADDR_ID          = 7'h00;
  localparam logic [6:0]  ADDR_CTRL        = 7'h01;
  localparam logic [6:0]  ADDR_STATUS      = 7'h02;
  localparam logic [6:0]  ADDR_BASELINE    = 7'h04;
  localparam logic [6:0]  ADDR_WEIGHT      = 7'h05;
  localparam logic [6:0]  ADDR_THRESHOLD   = 7'h06;
  localparam logic [6:0]  ADDR_RUN         = 7'h07;
  localparam logic [6:0]  ADDR_TOLERANCE   = 7'h08;
  localparam logic [6:0]  ADDR_RADIUS0     = 7'h09;
  localparam logic [6:0]  ADDR_PITCH       = 7'h0A;
  localparam logic [6:0]  ADDR_SNAPSHOT    = 7'h0B;
  localparam logic [6:0]  ADDR_SAMPLES     = 7'h10;
  localparam logic [6:0]  ADDR_SEGMENTS    = 7'h11;
  localparam logic [6:0]  ADDR_RECORDS     = 7'h12;
  localparam logic [6:0]  ADDR_REVOLUTIONS = 7'h13;
  localparam logic [6:0]  ADDR_DROP_QUEUE  = 7'h14;
  localparam logic [6:0]  ADDR_DROP_NOFREE = 7'h15;
  localparam logic [6:0]  ADDR_DROP_TABLE  = 7'h16;
  localparam logic [6:0]  ADDR_DROP_CLOSE  = 7'h17;
  localparam logic [6:0]  ADDR_DROP_FIFO   = 7'h18;
  localparam logic [6:0]  ADDR_SATURATED   = 7'h19;
  localparam logic [6:0]  ADDR_DROP_SEAM   = 7'h1A;

  localparam logic [31:0] CHIP_ID          = 32'h4245_0001;

  // Reset values, shared by the ring registers and the core copy
  localparam logic [13:0] RESET_BASELINE   = 14'd0;
  localparam logic [7:0]  RESET_WEIGHT     = 8'd128;
  localparam logic [15:0] RESET_THRESHOLD  = 16'd256;
  localparam logic [7:0]  RESET_MIN_RUN    = 8'd2;
  localparam logic [7:0]  RESET_MIN_GAP    = 8'd2;
  localparam logic [9:0]  RESET_MAX_RUN    = 10'd255;
  localparam logic [23:0] RESET_TOLERANCE  = 24'h000400;
  localparam logic [19:0] RESET_R0         = 20'h01000;
  localparam logic [23:0] RESET_PITCH      = 24'h004000;

  // --------------------------------------------------------------------------
  // Ring domain
  // --------------------------------------------------------------------------
  logic [39:0] shift_reg;
  logic        frame_write;
  logic [6:0]  frame_address;
  logic [31:0] frame_data;

  logic [13:0] baseline_a;
  logic [13:0] baseline_b;
  logic [7:0]  weight_a;
  logic [7:0]  weight_b;
  logic [15:0] threshold;
  logic [7:0]  min_run;
  logic [7:0]  min_gap;
  logic [9:0]  max_run;
  logic [23:0] tolerance;
  logic [19:0] r0;
  logic [23:0] pitch;

  logic [7:0]  run_min_run;
  logic [7:0]  run_min_gap;
  logic [9:0]  run_max_run;
  logic [8:0]  run_sum;

  logic        write_strobe;
  logic        ctrl_write;
  logic        config_write;
  logic        snapshot_write;
  logic [31:0] write_value;
  logic [31:0] register_value;
  logic [31:0] counter_value;
  logic [31:0] read_value;

  logic        status_active_ring;
  logic        status_error_ring;
  logic        config_ack_ring;
  logic        snapshot_ack_ring;

  logic        config_request;
  logic        config_dirty;
  logic        config_in_flight;
  logic        config_start;
  logic        config_busy;

  logic        snapshot_request;
  logic        snapshot_pending;
  logic        snapshot_in_flight;
  logic        snapshot_start;
  logic        snapshot_busy;

  logic [13:0] hold_baseline_a;
  logic [13:0] hold_baseline_b;
  logic [7:0]  hold_weight_a;
  logic [7:0]  hold_weight_b;
  logic [15:0] hold_threshold;
  logic [7:0]  hold_min_run;
  logic [7:0]  hold_min_gap;
  logic [9:0]  hold_max_run;
  logic [23:0] hold_tolerance;
  logic [19:0] hold_r0;
  logic [23:0] hold_pitch;

  // Core domain snapshot copies, read by the ring only while no snapshot is busy
  logic [31:0] snap_samples;
  logic [31:0] snap_segments;
  logic [31:0] snap_records;
  logic [15:0] snap_revolutions;
  logic [15:0] snap_drop_queue;
  logic [15:0] snap_drop_nofree;
  logic [15:0] snap_drop_table;
  logic [15:0] snap_drop_close;
  logic [15:0] snap_drop_fifo;
  logic [31:0] snap_saturated;
  logic [15:0] snap_drop_seam;

  assign frame_write   = shift_reg[39];
  assign frame_address = shift_reg[38:32];
  assign frame_data    = shift_reg[31:0];

  // RUN normalization
  always_comb begin
    run_min_run = (frame_data[7:0] == 8'd0) ? 8'd1 : frame_data[7:0];
    run_min_gap = (frame_data[15:8] == 8'd0) ? 8'd1 : frame_data[15:8];
    run_sum     = {1'b0, run_min_run} + {1'b0, run_min_gap};
    if (run_sum < 9'd4) begin
      run_min_gap = 8'd4 - run_min_run;
    end
    run_max_run = (frame_data[25:16] < {2'b00, run_min_run}) ? {2'b00, run_min_run} : frame_data[25:16];
    // Cut parts below six samples would reach the linker faster than one every four cycles
    if (run_max_run < 10'd6) begin
      run_max_run = 10'd6;
    end
  end

  // Value a register holds after a write of frame_data
  always_comb begin
    case (frame_address)
      ADDR_CTRL:      write_value = {30'd0, frame_data[1:0]};
      ADDR_BASELINE:  write_value = {2'd0, frame_data[29:16], 2'd0, frame_data[13:0]};
      ADDR_WEIGHT:    write_value = {16'd0, frame_data[15:0]};
      ADDR_THRESHOLD: write_value = {16'd0, frame_data[15:0]};
      ADDR_RUN:       write_value = {6'd0, run_max_run, run_min_gap, run_min_run};
      ADDR_TOLERANCE: write_value = {8'd0, frame_data[23:0]};
      ADDR_RADIUS0:   write_value = {12'd0, frame_data[19:0]};
      ADDR_PITCH:     write_value = {8'd0, frame_data[23:0]};
      default:        write_value = 32'd0;
    endcase
  end

  // Read multiplexer
  always_comb begin
    case (frame_address)
      ADDR_ID:          register_value = CHIP_ID;
      ADDR_CTRL:        register_value = {30'd0, ctrl_out_reset, ctrl_core_reset};
      ADDR_STATUS:      register_value = {28'd0, snapshot_busy, config_busy, status_error_ring, status_active_ring};
      ADDR_BASELINE:    register_value = {2'd0, baseline_b, 2'd0, baseline_a};
      ADDR_WEIGHT:      register_value = {16'd0, weight_b, weight_a};
      ADDR_THRESHOLD:   register_value = {16'd0, threshold};
      ADDR_RUN:         register_value = {6'd0, max_run, min_gap, min_run};
      ADDR_TOLERANCE:   register_value = {8'd0, tolerance};
      ADDR_RADIUS0:     register_value = {12'd0, r0};
      ADDR_PITCH:       register_value = {8'd0, pitch};
      default:          register_value = 32'd0;
    endcase

    case (frame_address)
      ADDR_SAMPLES:     counter_value = snap_samples;
      ADDR_SEGMENTS:    counter_value = snap_segments;
      ADDR_RECORDS:     counter_value = snap_records;
      ADDR_REVOLUTIONS: counter_value = {16'd0, snap_revolutions};
      ADDR_DROP_QUEUE:  counter_value = {16'd0, snap_drop_queue};
      ADDR_DROP_NOFREE: counter_value = {16'd0, snap_drop_nofree};
      ADDR_DROP_TABLE:  counter_value = {16'd0, snap_drop_table};
      ADDR_DROP_CLOSE:  counter_value = {16'd0, snap_drop_close};
      ADDR_DROP_FIFO:   counter_value = {16'd0, snap_drop_fifo};
      ADDR_SATURATED:   counter_value = snap_saturated;
      ADDR_DROP_SEAM:   counter_value = {16'd0, snap_drop_seam};
      default:          counter_value = 32'd0;
    endcase
  end

  // The copy may be changing while a snapshot is busy, so it is masked and never sampled then
  assign read_value = register_value | (counter_value & {32{~snapshot_busy}});

  // Write decode
  always_comb begin
    write_strobe   = ring_load & frame_write;
    ctrl_write     = write_strobe & (frame_address == ADDR_CTRL);
    snapshot_write = write_strobe & (frame_address == ADDR_SNAPSHOT);
    case (frame_address)
      ADDR_BASELINE,
      ADDR_WEIGHT,
      ADDR_THRESHOLD,
      ADDR_RUN,
      ADDR_TOLERANCE,
      ADDR_RADIUS0,
      ADDR_PITCH:     config_write = write_strobe;
      default:        config_write = 1'b0;
    endcase
  end

  // Shift register and frame load
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      shift_reg <= '0;
    end else if (ring_load) begin
      if (config_write || ctrl_write) begin
        shift_reg[31:0] <= write_value;
      end else begin
        shift_reg[31:0] <= read_value;
      end
    end else begin
      shift_reg <= {shift_reg[38:0], ring_sdi};
    end
  end

  assign ring_sdo = shift_reg[39];

  // Register file
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ctrl_core_reset <= 1'b0;
      ctrl_out_reset  <= 1'b0;
      baseline_a      <= RESET_BASELINE;
      baseline_b      <= RESET_BASELINE;
      weight_a        <= RESET_WEIGHT;
      weight_b        <= RESET_WEIGHT;
      threshold       <= RESET_THRESHOLD;
      min_run         <= RESET_MIN_RUN;
      min_gap         <= RESET_MIN_GAP;
      max_run         <= RESET_MAX_RUN;
      tolerance       <= RESET_TOLERANCE;
      r0              <= RESET_R0;
      pitch           <= RESET_PITCH;
    end else if (write_strobe) begin
      case (frame_address)
        ADDR_CTRL: begin
          ctrl_core_reset <= frame_data[0];
          ctrl_out_reset  <= frame_data[1];
        end
        ADDR_BASELINE: begin
          baseline_a <= frame_data[13:0];
          baseline_b <= frame_data[29:16];
        end
        ADDR_WEIGHT: begin
          weight_a <= frame_data[7:0];
          weight_b <= frame_data[15:8];
        end
        ADDR_THRESHOLD: begin
          threshold <= frame_data[15:0];
        end
        ADDR_RUN: begin
          min_run <= run_min_run;
          min_gap <= run_min_gap;
          max_run <= run_max_run;
        end
        ADDR_TOLERANCE: begin
          tolerance <= frame_data[23:0];
        end
        ADDR_RADIUS0: begin
          r0 <= frame_data[19:0];
        end
        ADDR_PITCH: begin
          pitch <= frame_data[23:0];
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Ring side of the handshakes
  // --------------------------------------------------------------------------
  logic config_ack;
  logic snapshot_ack;

  sync2 #(.WIDTH(4)) u_ring_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     ({status_active, status_error, config_ack, snapshot_ack}),
    .q     ({status_active_ring, status_error_ring, config_ack_ring, snapshot_ack_ring})
  );

  assign config_in_flight   = config_request ^ config_ack_ring;
  assign config_start       = config_dirty & ~config_in_flight;
  assign config_busy        = config_dirty | config_in_flight;

  assign snapshot_in_flight = snapshot_request ^ snapshot_ack_ring;
  assign snapshot_start     = snapshot_pending & ~snapshot_in_flight;
  assign snapshot_busy      = snapshot_pending | snapshot_in_flight;

  // Configuration request
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      config_dirty   <= 1'b0;
      config_request <= 1'b0;
    end else begin
      if (config_write) begin
        config_dirty <= 1'b1;
      end else if (config_start) begin
        config_dirty <= 1'b0;
      end
      if (config_start) begin
        config_request <= ~config_request;
      end
    end
  end

  // Held configuration, static while a transfer is in flight
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      hold_baseline_a <= RESET_BASELINE;
      hold_baseline_b <= RESET_BASELINE;
      hold_weight_a   <= RESET_WEIGHT;
      hold_weight_b   <= RESET_WEIGHT;
      hold_threshold  <= RESET_THRESHOLD;
      hold_min_run    <= RESET_MIN_RUN;
      hold_min_gap    <= RESET_MIN_GAP;
      hold_max_run    <= RESET_MAX_RUN;
      hold_tolerance  <= RESET_TOLERANCE;
      hold_r0         <= RESET_R0;
      hold_pitch      <= RESET_PITCH;
    end else if (config_start) begin
      hold_baseline_a <= baseline_a;
      hold_baseline_b <= baseline_b;
      hold_weight_a   <= weight_a;
      hold_weight_b   <= weight_b;
      hold_threshold  <= threshold;
      hold_min_run    <= min_run;
      hold_min_gap    <= min_gap;
      hold_max_run    <= max_run;
      hold_tolerance  <= tolerance;
      hold_r0         <= r0;
      hold_pitch      <= pitch;
    end
  end

  // Snapshot request
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      snapshot_pending <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (snapshot_write) begin
        snapshot_pending <= 1'b1;
      end else if (snapshot_start) begin
        snapshot_pending <= 1'b0;
      end
      if (snapshot_start) begin
        snapshot_request <= ~snapshot_request;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core side of the handshakes
  // --------------------------------------------------------------------------
  logic config_request_core;
  logic snapshot_request_core;

  sync2 #(.WIDTH(2)) u_core_sync (
    .clk   (clk_core),
    .rst_n (rst_core_cfg_n),
    .d     ({config_request, snapshot_request}),
    .q     ({config_request_core, snapshot_request_core})
  );

  // Copy clocks
  // The copies change only when a handshake arrives, so their clocks are gated
  // off between transfers, and scan shift opens the gates. The gates also stay
  // open through a reset and the first edge after it, so that a simulation that
  // starts in reset, with no falling reset edge, still loads the reset values.
  logic copy_reset;
  logic config_copy;
  logic snapshot_copy;
  logic clk_config;
  logic clk_snapshot;

  always_ff @(posedge clk_core or negedge rst_core_cfg_n) begin
    if (!rst_core_cfg_n) begin
      copy_reset <= 1'b1;
    end else begin
      copy_reset <= 1'b0;
    end
  end

  assign config_copy   = config_request_core != config_ack;
  assign snapshot_copy = snapshot_request_core != snapshot_ack;

  clkgate u_config_gate (
    .clk         (clk_core),
    .enable      (config_copy | copy_reset),
    .test_enable (scan_en),
    .gclk        (clk_config)
  );

  clkgate u_snapshot_gate (
    .clk         (clk_core),
    .enable      (snapshot_copy | copy_reset),
    .test_enable (scan_en),
    .gclk        (clk_snapshot)
  );

  // Configuration copy
  always_ff @(posedge clk_config or negedge rst_core_cfg_n) begin
    if (!rst_core_cfg_n) begin
      config_ack     <= 1'b0;
      cfg_baseline_a <= RESET_BASELINE;
      cfg_baseline_b <= RESET_BASELINE;
      cfg_weight_a   <= RESET_WEIGHT;
      cfg_weight_b   <= RESET_WEIGHT;
      cfg_threshold  <= RESET_THRESHOLD;
      cfg_min_run    <= RESET_MIN_RUN;
      cfg_min_gap    <= RESET_MIN_GAP;
      cfg_max_run    <= RESET_MAX_RUN;
      cfg_tolerance  <= RESET_TOLERANCE;
      cfg_r0         <= RESET_R0;
      cfg_pitch      <= RESET_PITCH;
    end else if (config_copy) begin
      config_ack     <= config_request_core;
      cfg_baseline_a <= hold_baseline_a;
      cfg_baseline_b <= hold_baseline_b;
      cfg_weight_a   <= hold_weight_a;
      cfg_weight_b   <= hold_weight_b;
      cfg_threshold  <= hold_threshold;
      cfg_min_run    <= hold_min_run;
      cfg_min_gap    <= hold_min_gap;
      cfg_max_run    <= hold_max_run;
      cfg_tolerance  <= hold_tolerance;
      cfg_r0         <= hold_r0;
      cfg_pitch      <= hold_pitch;
    end
  end

  // Counter snapshot
  always_ff @(posedge clk_snapshot or negedge rst_core_cfg_n) begin
    if (!rst_core_cfg_n) begin
      snapshot_ack     <= 1'b0;
      snap_samples     <= '0;
      snap_segments    <= '0;
      snap_records     <= '0;
      snap_revolutions <= '0;
      snap_drop_queue  <= '0;
      snap_drop_nofree <= '0;
      snap_drop_table  <= '0;
      snap_drop_close  <= '0;
      snap_drop_fifo   <= '0;
      snap_saturated   <= '0;
      snap_drop_seam   <= '0;
    end else if (snapshot_copy) begin
      snapshot_ack     <= snapshot_request_core;
      snap_samples     <= count_samples;
      snap_segments    <= count_segments;
      snap_records     <= count_records;
      snap_revolutions <= count_revolutions;
      snap_drop_queue  <= drop_queue;
      snap_drop_nofree <= drop_nofree;
      snap_drop_table  <= drop_table;
      snap_drop_close  <= drop_close;
      snap_drop_fifo   <= drop_fifo;
      snap_saturated   <= count_saturated;
      snap_drop_seam   <= drop_seam;
    end
  end

endmodule
