// ----------------------------------------------------------------------------
// beauly_core.sv : core logic, clocks and resets
// ----------------------------------------------------------------------------
module beauly_core (
  input  logic        clk_core,
  input  logic        clk_out,
  input  logic        clk_ring,
  input  logic        rst_n,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Converter
  output logic        adc_clk,
  output logic        adc_en,
  output logic        adc_range_a,
  output logic        adc_range_b,
  input  logic [11:0] adc_dout_a,
  input  logic [11:0] adc_dout_b,

  // Stage
  input  logic        stage_index,
  input  logic        stage_gate,

  // Board output port
  output logic [15:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,

  // Register ring
  input  logic        ring_sdi,
  input  logic        ring_load,
  output logic        ring_sdo,

  // Status
  output logic        status_active,
  output logic        status_error
);

  localparam int CORDIC_ITERATIONS = 12;
  localparam int SIDEBAND_WIDTH    = 40;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk_out_muxed;
  logic clk_ring_muxed;
  logic rst_ring_n;
  logic rst_core_cfg_n;
  logic rst_core_n;
  logic rst_out_ptr_n;
  logic rst_out_n;
  logic ctrl_core_reset;
  logic ctrl_out_reset;
  logic out_reset_request;
  logic out_reset_accept;

  // The converter samples on the core clock, balanced as a sink of its tree
  assign adc_clk = clk_core;

  // Scan chains are stitched in the layout flow
  assign scan_out = 4'd0;

  clkmux u_clkmux_out (
    .clk0   (clk_out),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_out_muxed)
  );

  clkmux u_clkmux_ring (
    .clk0   (clk_ring),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_ring_muxed)
  );

  rstgen u_rstgen (
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .clk_core          (clk_core),
    .clk_out           (clk_out_muxed),
    .clk_ring          (clk_ring_muxed),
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
  // Ring interface
  // --------------------------------------------------------------------------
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

  logic [31:0] count_samples;
  logic [31:0] count_saturated;
  logic [15:0] count_revolutions;
  logic [31:0] count_segments;
  logic [31:0] count_records;
  logic [15:0] drop_queue;
  logic [15:0] drop_nofree;
  logic [15:0] drop_table;
  logic [15:0] drop_close;
  logic [15:0] drop_fifo;
  logic [15:0] drop_seam;

  ringif u_ringif (
    .clk_ring          (clk_ring_muxed),
    .rst_ring_n        (rst_ring_n),
    .ring_sdi          (ring_sdi),
    .ring_load         (ring_load),
    .ring_sdo          (ring_sdo),
    .ctrl_core_reset   (ctrl_core_reset),
    .ctrl_out_reset    (ctrl_out_reset),
    .clk_core          (clk_core),
    .rst_core_cfg_n    (rst_core_cfg_n),
    .scan_en           (scan_en),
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

  // --------------------------------------------------------------------------
  // Sample path
  // --------------------------------------------------------------------------
  logic                      sample_valid;
  logic [11:0]               sample_w;
  logic                      sample_sat;

  logic                      point_valid;
  logic                      point_index;
  logic [23:0]               point_angle;
  logic                      point_angle_valid;
  logic [19:0]               point_radius;
  logic [11:0]               point_w;
  logic                      point_sat;
  logic                      angle_valid;

  logic signed [20:0]        rotated_x;
  logic signed [20:0]        rotated_y;
  logic [SIDEBAND_WIDTH-1:0] rotated_sideband;

  logic                      rotated_valid;
  logic                      rotated_index;
  logic                      rotated_angle_valid;
  logic                      rotated_sat;
  logic [11:0]               rotated_w;
  logic [23:0]               rotated_angle;

  frontend u_frontend (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .adc_dout_a      (adc_dout_a),
    .adc_dout_b      (adc_dout_b),
    .adc_en          (adc_en),
    .adc_range_a     (adc_range_a),
    .adc_range_b     (adc_range_b),
    .stage_gate      (stage_gate),
    .cfg_baseline_a  (cfg_baseline_a),
    .cfg_baseline_b  (cfg_baseline_b),
    .cfg_weight_a    (cfg_weight_a),
    .cfg_weight_b    (cfg_weight_b),
    .cfg_threshold   (cfg_threshold),
    .sample_valid    (sample_valid),
    .sample_w        (sample_w),
    .sample_sat      (sample_sat),
    .count_samples   (count_samples),
    .count_saturated (count_saturated)
  );

  coord u_coord (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .stage_index       (stage_index),
    .sample_valid      (sample_valid),
    .sample_w          (sample_w),
    .sample_sat        (sample_sat),
    .cfg_r0            (cfg_r0),
    .cfg_pitch         (cfg_pitch),
    .point_valid       (point_valid),
    .point_index       (point_index),
    .point_angle       (point_angle),
    .point_angle_valid (point_angle_valid),
    .point_radius      (point_radius),
    .point_w           (point_w),
    .point_sat         (point_sat),
    .revolutions       (count_revolutions),
    .angle_valid       (angle_valid)
  );

  cordic_rot #(
    .CORDIC_ITERATIONS (CORDIC_ITERATIONS),
    .SIDEBAND_WIDTH    (SIDEBAND_WIDTH)
  ) u_cordic (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .in_radius    (point_radius),
    .in_angle     (point_angle),
    .in_sideband  ({point_valid, point_index, point_angle_valid, point_sat, point_w, point_angle}),
    .out_x        (rotated_x),
    .out_y        (rotated_y),
    .out_sideband (rotated_sideband)
  );

  assign {rotated_valid, rotated_index, rotated_angle_valid, rotated_sat, rotated_w, rotated_angle} = rotated_sideband;

  // --------------------------------------------------------------------------
  // Segments and linker
  // --------------------------------------------------------------------------
  logic                seg_valid;
  logic [23:0]         seg_start;
  logic [23:0]         seg_end;
  logic signed [20:0]  seg_x0;
  logic signed [20:0]  seg_y0;
  logic [21:0]         seg_m0;
  logic signed [33:0]  seg_mx;
  logic signed [33:0]  seg_my;
  logic [43:0]         seg_mxx;
  logic [43:0]         seg_myy;
  logic signed [44:0]  seg_mxy;
  logic [11:0]         seg_peak;
  logic [9:0]          seg_count;
  logic                seg_sat;
  logic                seg_ovf;
  logic                seg_join;
  logic                rev_valid;
  logic [23:0]         hz_angle;
  logic                hz_valid;

  logic                cls_valid;
  logic                cls_ready;
  logic [8:0]          cls_id;
  logic [319:0]        cls_obj;
  logic                linker_ready;

  segbuild u_segbuild (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .in_valid       (rotated_valid),
    .in_index       (rotated_index),
    .in_angle       (rotated_angle),
    .in_angle_valid (rotated_angle_valid),
    .in_x           (rotated_x),
    .in_y           (rotated_y),
    .in_w           (rotated_w),
    .in_sat         (rotated_sat),
    .cfg_min_run    (cfg_min_run),
    .cfg_min_gap    (cfg_min_gap),
    .cfg_max_run    (cfg_max_run),
    .seg_valid      (seg_valid),
    .seg_start      (seg_start),
    .seg_end        (seg_end),
    .seg_x0         (seg_x0),
    .seg_y0         (seg_y0),
    .seg_m0         (seg_m0),
    .seg_mx         (seg_mx),
    .seg_my         (seg_my),
    .seg_mxx        (seg_mxx),
    .seg_myy        (seg_myy),
    .seg_mxy        (seg_mxy),
    .seg_peak       (seg_peak),
    .seg_count      (seg_count),
    .seg_sat        (seg_sat),
    .seg_ovf        (seg_ovf),
    .seg_join       (seg_join),
    .rev_valid      (rev_valid),
    .hz_angle       (hz_angle),
    .hz_valid       (hz_valid)
  );

  linker u_linker (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .seg_valid       (seg_valid),
    .seg_start       (seg_start),
    .seg_end         (seg_end),
    .seg_x0          (seg_x0),
    .seg_y0          (seg_y0),
    .seg_m0          (seg_m0),
    .seg_mx          (seg_mx),
    .seg_my          (seg_my),
    .seg_mxx         (seg_mxx),
    .seg_myy         (seg_myy),
    .seg_mxy         (seg_mxy),
    .seg_peak        (seg_peak),
    .seg_count       (seg_count),
    .seg_sat         (seg_sat),
    .seg_ovf         (seg_ovf),
    .seg_join        (seg_join),
    .rev_valid       (rev_valid),
    .hz_angle        (hz_angle),
    .hz_valid        (hz_valid),
    .cfg_tolerance   (cfg_tolerance),
    .cls_valid       (cls_valid),
    .cls_ready       (cls_ready),
    .cls_id          (cls_id),
    .cls_obj         (cls_obj),
    .cnt_segments    (count_segments),
    .cnt_drop_queue  (drop_queue),
    .cnt_drop_nofree (drop_nofree),
    .cnt_drop_table  (drop_table),
    .cnt_drop_close  (drop_close),
    .cnt_drop_seam   (drop_seam),
    .linker_ready    (linker_ready)
  );

  // --------------------------------------------------------------------------
  // Records and output port
  // --------------------------------------------------------------------------
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         rec_ready;
  logic         rec_full;

  logic         fifo_read;
  logic [8:0]   fifo_address;
  logic [31:0]  fifo_data;
  logic [6:0]   fifo_head;
  logic [7:0]   fifo_count;
  logic         fifo_release;

  finisher u_finisher (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .cls_valid       (cls_valid),
    .cls_ready       (cls_ready),
    .cls_id          (cls_id),
    .cls_obj         (cls_obj),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready),
    .rec_full        (rec_full),
    .count_records   (count_records),
    .count_drop_fifo (drop_fifo)
  );

  recfifo u_recfifo (
    .wclk         (clk_core),
    .wrst_n       (rst_core_n),
    .wrst_ptr_n   (rst_core_cfg_n),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .rec_full     (rec_full),
    .rclk         (clk_out_muxed),
    .rrst_ptr_n   (rst_out_ptr_n),
    .fifo_read    (fifo_read),
    .fifo_address (fifo_address),
    .fifo_data    (fifo_data),
    .fifo_head    (fifo_head),
    .fifo_count   (fifo_count),
    .fifo_release (fifo_release)
  );

  outport u_outport (
    .clk               (clk_out_muxed),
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
  // Status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_active <= 1'b0;
      status_error  <= 1'b0;
    end else begin
      status_active <= angle_valid & linker_ready;
      status_error  <= (drop_queue != 16'd0) || (drop_nofree != 16'd0) || (drop_table != 16'd0)
                    || (drop_close != 16'd0) || (drop_fifo != 16'd0) || (drop_seam != 16'd0);
    end
  end

endmodule
