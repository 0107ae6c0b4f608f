// ----------------------------------------------------------------------------
// frontend.sv : converter capture, range loop and sample weight
// ----------------------------------------------------------------------------
module frontend (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] adc_dout_a,
  input  logic [11:0] adc_dout_b,
  output logic        adc_en,
  output logic        adc_range_a,
  output logic        adc_range_b,

  input  logic        stage_gate,

  input  logic [13:0] cfg_baseline_a,
  input  logic [13:0] cfg_baseline_b,
  input  logic [7:0]  cfg_weight_a,
  input  logic [7:0]  cfg_weight_b,
  input  logic [15:0] cfg_threshold,

  output logic        sample_valid,
  output logic [11:0] sample_w,
  output logic        sample_sat,

  output logic [31:0] count_samples,
  output logic [31:0] count_saturated
);

  localparam logic [11:0] CODE_MAX        = 12'd4095;
  localparam logic [11:0] RANGE_LOW_LIMIT = 12'd960;

  // ----------------------------------------------------------------------------
  // Enable and settling
  // ----------------------------------------------------------------------------
  logic [1:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_en <= 1'b0;
      settle <= 2'd0;
    end else begin
      // The enable keeps its own state as input, so synthesis cannot merge it
      // with another register that loads a constant 1 under this reset. It
      // must stay a register of its own beside the converter pin.
      adc_en <= adc_en || settle == 2'd0;
      if (adc_en && settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Capture registers and range tags
  // ----------------------------------------------------------------------------
  logic [11:0] capture_a;
  logic [11:0] capture_b;
  logic        tag_a;
  logic        tag_b;
  logic        capture_used;
  logic [1:0]  range_delay_a;
  logic [1:0]  range_delay_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_a     <= '0;
      capture_b     <= '0;
      tag_a         <= 1'b0;
      tag_b         <= 1'b0;
      capture_used  <= 1'b0;
      range_delay_a <= '0;
      range_delay_b <= '0;
    end else begin
      capture_a     <= adc_dout_a;
      capture_b     <= adc_dout_b;
      capture_used  <= settle == 2'd3;

      range_delay_a <= {range_delay_a[0], adc_range_a};
      range_delay_b <= {range_delay_b[0], adc_range_b};
      tag_a         <= range_delay_a[1];
      tag_b         <= range_delay_b[1];
    end
  end

  // ----------------------------------------------------------------------------
  // Range requests
  // ----------------------------------------------------------------------------
  logic request_a;
  logic request_b;
  logic request_a_next;
  logic request_b_next;

  always_comb begin
    request_a_next = request_a;
    if (!tag_a && capture_a == CODE_MAX) begin
      request_a_next = 1'b1;
    end else if (tag_a && capture_a < RANGE_LOW_LIMIT) begin
      request_a_next = 1'b0;
    end

    request_b_next = request_b;
    if (!tag_b && capture_b == CODE_MAX) begin
      request_b_next = 1'b1;
    end else if (tag_b && capture_b < RANGE_LOW_LIMIT) begin
      request_b_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_a   <= 1'b0;
      request_b   <= 1'b0;
      adc_range_a <= 1'b0;
      adc_range_b <= 1'b0;
    end else begin
      // Only used captures may move a request, so codes from a disabled converter never reach the pins
      if (capture_used) begin
        request_a <= request_a_next;
        request_b <= request_b_next;
      end
      adc_range_a <= request_a;
      adc_range_b <= request_b;
    end
  end

  // ----------------------------------------------------------------------------
  // Gate synchronizer
  // ----------------------------------------------------------------------------
  logic gate_synced;

  // The synchronized gate meets its sample one edge after capture, as the index does
  sync2 #(
    .WIDTH (1)
  ) u_gate_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stage_gate),
    .q     (gate_synced)
  );

  // ----------------------------------------------------------------------------
  // Normalization and baseline
  // ----------------------------------------------------------------------------
  logic [13:0] normal_a;
  logic [13:0] normal_b;
  logic [14:0] below_a;
  logic [14:0] below_b;
  logic [13:0] difference_a;
  logic [13:0] difference_b;
  logic        saturated;
  logic        used_1;
  logic        saturated_1;

  assign normal_a  = tag_a ? {capture_a, 2'b00} : {2'b00, capture_a};
  assign normal_b  = tag_b ? {capture_b, 2'b00} : {2'b00, capture_b};
  assign below_a   = {1'b0, normal_a} - {1'b0, cfg_baseline_a};
  assign below_b   = {1'b0, normal_b} - {1'b0, cfg_baseline_b};
  assign saturated = (tag_a && capture_a == CODE_MAX) || (tag_b && capture_b == CODE_MAX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_a <= '0;
      difference_b <= '0;
      used_1       <= 1'b0;
      saturated_1  <= 1'b0;
    end else begin
      difference_a <= below_a[14] ? 14'd0 : below_a[13:0];
      difference_b <= below_b[14] ? 14'd0 : below_b[13:0];
      used_1       <= capture_used;
      saturated_1  <= capture_used && saturated;
    end
  end

  // ----------------------------------------------------------------------------
  // Channel weights
  // ----------------------------------------------------------------------------
  logic [21:0] product_a;
  logic [21:0] product_b;
  logic        used_2;
  logic        saturated_2;
  logic        gate_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_a   <= '0;
      product_b   <= '0;
      used_2      <= 1'b0;
      saturated_2 <= 1'b0;
      gate_2      <= 1'b0;
    end else begin
      product_a   <= difference_a * cfg_weight_a;
      product_b   <= difference_b * cfg_weight_b;
      used_2      <= used_1;
      saturated_2 <= saturated_1;
      gate_2      <= gate_synced;
    end
  end

  // ----------------------------------------------------------------------------
  // Sum and threshold
  // ----------------------------------------------------------------------------
  logic [22:0] product_sum;
  logic [16:0] weighted_sum;
  logic [16:0] excess;
  logic [11:0] weight;

  assign product_sum  = {1'b0, product_a} + {1'b0, product_b};
  assign weighted_sum = {1'b0, product_sum[22:7]};
  assign excess       = weighted_sum - {1'b0, cfg_threshold};

  // The excess borrows when the sum is below the threshold
  always_comb begin
    if (!gate_2 || excess[16] || excess == 17'd0) begin
      weight = 12'd0;
    end else if (excess > 17'd4095) begin
      weight = 12'd4095;
    end else begin
      weight = excess[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_w     <= '0;
      sample_sat   <= 1'b0;
    end else begin
      sample_valid <= used_2;
      sample_w     <= used_2 ? weight : 12'd0;
      sample_sat   <= saturated_2;
    end
  end

  // ----------------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_samples   <= '0;
      count_saturated <= '0;
    end else begin
      if (used_1) begin
        count_samples <= count_samples + 32'd1;
      end
      if (saturated_1) begin
        count_saturated <= count_saturated + 32'd1;
      end
    end
  end

endmodule
