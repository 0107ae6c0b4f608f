// ----------------------------------------------------------------------------
// beauly_chip.sv : pad ring, converter and core
// ----------------------------------------------------------------------------
module beauly_chip (
  input  wire        clk_core,
  input  wire        clk_out,
  input  wire        clk_ring,
  input  wire        rst_n,

  // Board output port
  output wire [15:0] out_data,
  output wire        out_valid,
  input  wire        out_ready,

  // Register ring
  input  wire        ring_sdi,
  output wire        ring_sdo,
  input  wire        ring_load,

  // Stage and status
  input  wire        stage_index,
  input  wire        stage_gate,
  output wire        status_active,
  output wire        status_error,

  // Scan and test
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,
  input  wire        scan_en,
  input  wire        test_mode,

  // Converter analog pins
  inout  wire        adc_ina,
  inout  wire        adc_inb,
  inout  wire        adc_refp,
  inout  wire        adc_refn,
  inout  wire        adc_vcm,
  inout  wire        adc_avdd0,
  inout  wire        adc_avss0,
  inout  wire        adc_avdd1,
  inout  wire        adc_avss1
);

  wire        p2c_clk_core;
  wire        p2c_clk_out;
  wire        p2c_clk_ring;
  wire        p2c_rst_n;
  wire        p2c_out_ready;
  wire        p2c_ring_sdi;
  wire        p2c_ring_load;
  wire        p2c_stage_index;
  wire        p2c_stage_gate;
  wire        p2c_scan_en;
  wire        p2c_test_mode;
  wire [3:0]  p2c_scan_in;
  wire        c2p_out_valid;
  wire        c2p_ring_sdo;
  wire        c2p_status_active;
  wire        c2p_status_error;
  wire [15:0] c2p_out_data;
  wire [3:0]  c2p_scan_out;
  wire        adc_clk;
  wire        adc_en;
  wire        adc_range_a;
  wire        adc_range_b;
  wire [11:0] adc_dout_a;
  wire [11:0] adc_dout_b;

  // --------------------------------------------------------------------------
  // North edge
  // --------------------------------------------------------------------------
  (* keep *) sg13g2_IOPadIn       u_pad_clk_ring       (.pad (clk_ring),       .p2c (p2c_clk_ring));
  (* keep *) sg13g2_IOPadIn       u_pad_ring_sdi       (.pad (ring_sdi),       .p2c (p2c_ring_sdi));
  (* keep *) sg13g2_IOPadIn       u_pad_ring_load      (.pad (ring_load),      .p2c (p2c_ring_load));
  (* keep *) sg13g2_IOPadIn       u_pad_stage_index    (.pad (stage_index),    .p2c (p2c_stage_index));
  (* keep *) sg13g2_IOPadIn       u_pad_stage_gate     (.pad (stage_gate),     .p2c (p2c_stage_gate));
  (* keep *) sg13g2_IOPadIn       u_pad_rst_n          (.pad (rst_n),          .p2c (p2c_rst_n));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_ring_sdo       (.pad (ring_sdo),       .c2p (c2p_ring_sdo));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_status_active  (.pad (status_active),  .c2p (c2p_status_active));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_status_error   (.pad (status_error),   .c2p (c2p_status_error));
  (* keep *) sg13g2_IOPadVdd      u_pad_vdd_0          ();
  (* keep *) sg13g2_IOPadVss      u_pad_vss_0          ();
  (* keep *) sg13g2_IOPadVdd      u_pad_vdd_1          ();
  (* keep *) sg13g2_IOPadVss      u_pad_vss_1          ();
  (* keep *) sg13g2_IOPadIOVdd    u_pad_iovdd_0        ();
  (* keep *) sg13g2_IOPadIOVss    u_pad_iovss_0        ();

  // --------------------------------------------------------------------------
  // East edge
  // --------------------------------------------------------------------------
  (* keep *) sg13g2_IOPadIn       u_pad_clk_out        (.pad (clk_out),        .p2c (p2c_clk_out));
  (* keep *) sg13g2_IOPadIn       u_pad_out_ready      (.pad (out_ready),      .p2c (p2c_out_ready));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_valid      (.pad (out_valid),      .c2p (c2p_out_valid));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_data_0     (.pad (out_data[0]),    .c2p (c2p_out_data[0]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_data_1     (.pad (out_data[1]),    .c2p (c2p_out_data[1]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_data_2     (.pad (out_data[2]),    .c2p (c2p_out_data[2]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_data_3     (.pad (out_data[3]),    .c2p (c2p_out_data[3]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_data_4     (.pad (out_data[4]),    .c2p (c2p_out_data[4]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_data_5     (.pad (out_data[5]),    .c2p (c2p_out_data[5]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_data_6     (.pad (out_data[6]),    .c2p (c2p_out_data[6]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_data_7     (.pad (out_data[7]),    .c2p (c2p_out_data[7]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_data_8     (.pad (out_data[8]),    .c2p (c2p_out_data[8]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_data_9     (.pad (out_data[9]),    .c2p (c2p_out_data[9]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_data_10    (.pad (out_data[10]),   .c2p (c2p_out_data[10]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_data_11    (.pad (out_data[11]),   .c2p (c2p_out_data[11]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_data_12    (.pad (out_data[12]),   .c2p (c2p_out_data[12]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_data_13    (.pad (out_data[13]),   .c2p (c2p_out_data[13]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_data_14    (.pad (out_data[14]),   .c2p (c2p_out_data[14]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_out_data_15    (.pad (out_data[15]),   .c2p (c2p_out_data[15]));
  (* keep *) sg13g2_IOPadIOVdd    u_pad_iovdd_1        ();
  (* keep *) sg13g2_IOPadIOVss    u_pad_iovss_1        ();

  // --------------------------------------------------------------------------
  // South edge
  // --------------------------------------------------------------------------
  (* keep *) sg13g2_IOPadIn       u_pad_scan_in_0      (.pad (scan_in[0]),     .p2c (p2c_scan_in[0]));
  (* keep *) sg13g2_IOPadIn       u_pad_scan_in_1      (.pad (scan_in[1]),     .p2c (p2c_scan_in[1]));
  (* keep *) sg13g2_IOPadIn       u_pad_scan_in_2      (.pad (scan_in[2]),     .p2c (p2c_scan_in[2]));
  (* keep *) sg13g2_IOPadIn       u_pad_scan_in_3      (.pad (scan_in[3]),     .p2c (p2c_scan_in[3]));
  (* keep *) sg13g2_IOPadIn       u_pad_scan_en        (.pad (scan_en),        .p2c (p2c_scan_en));
  (* keep *) sg13g2_IOPadIn       u_pad_test_mode      (.pad (test_mode),      .p2c (p2c_test_mode));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_scan_out_0     (.pad (scan_out[0]),    .c2p (c2p_scan_out[0]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_scan_out_1     (.pad (scan_out[1]),    .c2p (c2p_scan_out[1]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_scan_out_2     (.pad (scan_out[2]),    .c2p (c2p_scan_out[2]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_scan_out_3     (.pad (scan_out[3]),    .c2p (c2p_scan_out[3]));
  (* keep *) sg13g2_IOPadVdd      u_pad_vdd_2          ();
  (* keep *) sg13g2_IOPadVss      u_pad_vss_2          ();
  (* keep *) sg13g2_IOPadVdd      u_pad_vdd_3          ();
  (* keep *) sg13g2_IOPadVss      u_pad_vss_3          ();
  (* keep *) sg13g2_IOPadIOVdd    u_pad_iovdd_2        ();
  (* keep *) sg13g2_IOPadIOVss    u_pad_iovss_2        ();

  // --------------------------------------------------------------------------
  // West edge, beside the converter span
  // --------------------------------------------------------------------------
  (* keep *) sg13g2_IOPadIn       u_pad_clk_core       (.pad (clk_core),       .p2c (p2c_clk_core));
  (* keep *) sg13g2_IOPadVdd      u_pad_vdd_4          ();
  (* keep *) sg13g2_IOPadVss      u_pad_vss_4          ();
  (* keep *) sg13g2_IOPadVdd      u_pad_vdd_5          ();
  (* keep *) sg13g2_IOPadVss      u_pad_vss_5          ();
  (* keep *) sg13g2_IOPadIOVdd    u_pad_iovdd_3        ();
  (* keep *) sg13g2_IOPadIOVss    u_pad_iovss_3        ();

  // --------------------------------------------------------------------------
  // Converter
  // --------------------------------------------------------------------------
  // Supplies dvdd and dvss are joined by the power grid, not in the netlist
  beauly_adc u_adc (
    .clk     (adc_clk),
    .en      (adc_en),
    .range_a (adc_range_a),
    .range_b (adc_range_b),
    .dout_a  (adc_dout_a),
    .dout_b  (adc_dout_b),
    .ina     (adc_ina),
    .inb     (adc_inb),
    .refp    (adc_refp),
    .refn    (adc_refn),
    .vcm     (adc_vcm),
    .avdd0   (adc_avdd0),
    .avss0   (adc_avss0),
    .avdd1   (adc_avdd1),
    .avss1   (adc_avss1)
  );

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------
  beauly_core u_core (
    .clk_core      (p2c_clk_core),
    .clk_out       (p2c_clk_out),
    .clk_ring      (p2c_clk_ring),
    .rst_n         (p2c_rst_n),
    .test_mode     (p2c_test_mode),
    .scan_en       (p2c_scan_en),
    .scan_in       (p2c_scan_in),
    .scan_out      (c2p_scan_out),
    .adc_clk       (adc_clk),
    .adc_en        (adc_en),
    .adc_range_a   (adc_range_a),
    .adc_range_b   (adc_range_b),
    .adc_dout_a    (adc_dout_a),
    .adc_dout_b    (adc_dout_b),
    .stage_index   (p2c_stage_index),
    .stage_gate    (p2c_stage_gate),
    .out_data      (c2p_out_data),
    .out_valid     (c2p_out_valid),
    .out_ready     (p2c_out_ready),
    .ring_sdi      (p2c_ring_sdi),
    .ring_load     (p2c_ring_load),
    .ring_sdo      (c2p_ring_sdo),
    .status_active (c2p_status_active),
    .status_error  (c2p_status_error)
  );

endmodule
