// ----------------------------------------------------------------------------
// rstgen.sv : reset synchronizers, soft resets and test bypass
// ----------------------------------------------------------------------------
module rstgen (
  input  logic rst_n,
  input  logic test_mode,
  input  logic clk_core,
  input  logic clk_out,
  input  logic clk_ring,

  // Soft reset levels from CTRL, ring domain
  input  logic ctrl_core_reset,
  input  logic ctrl_out_reset,

  // Output port handshake, output domain
  output logic out_reset_request,
  input  logic out_reset_accept,

  output logic rst_ring_n,
  output logic rst_core_cfg_n,
  output logic rst_core_n,
  output logic rst_out_ptr_n,
  output logic rst_out_n
);

  logic ring_release;
  logic core_cfg_release;
  logic core_reset_level;
  logic core_release;
  logic out_ptr_release;
  logic out_reset_level;
  logic out_reset_taken;
  logic out_release;

  // --------------------------------------------------------------------------
  // Ring domain
  // --------------------------------------------------------------------------
  sync2 u_ring_release (
    .clk   (clk_ring),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (ring_release)
  );

  assign rst_ring_n = test_mode ? rst_n : ring_release;

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------
  sync2 u_core_cfg_release (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_cfg_release)
  );

  assign rst_core_cfg_n = test_mode ? rst_n : core_cfg_release;

  sync2 u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_cfg_n),
    .d     (ctrl_core_reset),
    .q     (core_reset_level)
  );

  // The soft reset enters through the synchronizer's data input, so it asserts and releases on a clock edge
  sync2 u_core_release (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (~core_reset_level),
    .q     (core_release)
  );

  assign rst_core_n = test_mode ? rst_n : core_release;

  // --------------------------------------------------------------------------
  // Output domain
  // --------------------------------------------------------------------------
  sync2 u_out_ptr_release (
    .clk   (clk_out),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (out_ptr_release)
  );

  assign rst_out_ptr_n = test_mode ? rst_n : out_ptr_release;

  sync2 u_out_reset_sync (
    .clk   (clk_out),
    .rst_n (rst_out_ptr_n),
    .d     (ctrl_out_reset),
    .q     (out_reset_level)
  );

  assign out_reset_request = out_reset_level;

  // The port stays idle once it has accepted, so an accept is taken even if the request has just fallen
  always_ff @(posedge clk_out or negedge rst_out_ptr_n) begin
    if (!rst_out_ptr_n) begin
      out_reset_taken <= 1'b0;
    end else if (out_reset_accept) begin
      out_reset_taken <= 1'b1;
    end else if (!out_reset_level) begin
      out_reset_taken <= 1'b0;
    end
  end

  sync2 u_out_release (
    .clk   (clk_out),
    .rst_n (rst_n),
    .d     (~out_reset_taken),
    .q     (out_release)
  );

  assign rst_out_n = test_mode ? rst_n : out_release;

endmodule
