// ----------------------------------------------------------------------------
// cordic_rot_tb.sv : CORDIC against the model and real sine
// ----------------------------------------------------------------------------
module cordic_rot_tb #(
  parameter int CORDIC_ITERATIONS = 16
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  LATENCY       = CORDIC_ITERATIONS + 3;
  localparam int  MAX_VECTORS   = 8192;
  localparam int  LONG_PERIOD   = 1380000;
  localparam int  LONG_RADIUS   = 600000;
  localparam real TWO_PI        = 6.283185307179586;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [19:0]        in_radius = '0;
  logic [23:0]        in_angle = '0;
  logic [31:0]        in_sideband = '0;
  logic signed [20:0] out_x;
  logic signed [20:0] out_y;
  logic [31:0]        out_sideband;

  cordic_rot #(
    .CORDIC_ITERATIONS (CORDIC_ITERATIONS),
    .SIDEBAND_WIDTH    (32)
  ) dut (.*);

  always #4 clk = ~clk;

  // watchdog
  initial begin
    #30ms;
    $display("CORDIC FAIL watchdog");
    $fatal(1);
  end

  int vector_radius [MAX_VECTORS];
  int vector_angle [MAX_VECTORS];
  int vector_x [MAX_VECTORS];
  int vector_y [MAX_VECTORS];
  int vector_count = 0;
  int errors = 0;
  int long_errors = 0;
  int still = 0;
  real worst = 0.0;

  // ----------------------------------------------------------------------------
  // Model vectors
  // ----------------------------------------------------------------------------
  task automatic model_vectors();
    int    file;
    int    fields;
    string line;
    string name;

    name = $sformatf("tests/cases/cordic_rot/cordic_%0d.txt", CORDIC_ITERATIONS);
    file = $fopen(name, "r");
    if (file == 0) begin
      $display("CORDIC FAIL no vector file %s", name);
      $fatal(1);
    end
    while (!$feof(file)) begin
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 0) == "#") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %d %d", vector_radius[vector_count], vector_angle[vector_count],
                       vector_x[vector_count], vector_y[vector_count]);
      vector_count++;
    end

    for (int cycle = 0; cycle < vector_count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        int k;
        k = cycle - LATENCY;
        if (out_sideband != 32'(k) || out_x != 21'(vector_x[k]) || out_y != 21'(vector_y[k])) begin
          errors++;
          if (errors < 10) begin
            $display("vector %0d r %0d angle %0d: got %0d %0d tag %0d expected %0d %0d",
                     k, vector_radius[k], vector_angle[k], out_x, out_y, out_sideband, vector_x[k], vector_y[k]);
          end
        end
      end
      if (cycle < vector_count) begin
        in_radius   = 20'(vector_radius[cycle]);
        in_angle    = 24'(vector_angle[cycle]);
        in_sideband = 32'(cycle);
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Long revolution at 150 mm
  // ----------------------------------------------------------------------------
  task automatic long_revolution();
    longint unsigned increment;
    longint unsigned phase;
    logic [23:0]     angles [LATENCY+1];
    logic signed [20:0] previous_x;
    logic signed [20:0] previous_y;
    real             theta;
    real             error_x;
    real             error_y;

    increment = (64'd1 << 48) / 64'(LONG_PERIOD);
    phase = 0;
    for (int cycle = 0; cycle < LONG_PERIOD + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        theta   = TWO_PI * real'(out_sideband[23:0]) / 16777216.0;
        error_x = real'(out_x) - real'(LONG_RADIUS) * $cos(theta);
        error_y = real'(out_y) - real'(LONG_RADIUS) * $sin(theta);
        if (error_x < 0.0) error_x = -error_x;
        if (error_y < 0.0) error_y = -error_y;
        if (error_x > worst) worst = error_x;
        if (error_y > worst) worst = error_y;
        if (error_x > 1.0 || error_y > 1.0) begin
          long_errors++;
        end
        if (cycle > LATENCY && out_x == previous_x && out_y == previous_y) begin
          still++;
        end
        previous_x = out_x;
        previous_y = out_y;
      end
      if (cycle < LONG_PERIOD) begin
        in_radius   = 20'(LONG_RADIUS);
        in_angle    = phase[47:24];
        in_sideband = {8'd0, phase[47:24]};
        phase       = phase + increment;
      end
    end
  endtask

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    model_vectors();
    long_revolution();
    $display("cordic %0d iterations: %0d model vectors, %0d mismatches; long revolution worst %f LSB, %0d beyond 1 LSB, %0d samples that did not move",
             CORDIC_ITERATIONS, vector_count, errors, worst, long_errors, still);
    if (errors == 0 && long_errors == 0 && still == 0 && vector_count > 0) begin
      $display("CORDIC PASS");
    end else begin
      $display("CORDIC FAIL");
    end
    $finish;
  end

endmodule
