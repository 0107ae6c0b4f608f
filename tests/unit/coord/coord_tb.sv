// ----------------------------------------------------------------------------
// coord_tb.sv : coordinate unit against the model vectors
// ----------------------------------------------------------------------------
module coord_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY     = 4;
  localparam int MAX_SAMPLES = 32768;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        stage_index = 1'b0;
  logic        sample_valid = 1'b0;
  logic [11:0] sample_w = '0;
  logic        sample_sat = 1'b0;
  logic [19:0] cfg_r0 = '0;
  logic [23:0] cfg_pitch = '0;
  logic        point_valid;
  logic        point_index;
  logic [23:0] point_angle;
  logic        point_angle_valid;
  logic [19:0] point_radius;
  logic [11:0] point_w;
  logic        point_sat;
  logic [15:0] revolutions;
  logic        angle_valid;

  coord dut (.*);

  always #4 clk = ~clk;

  // watchdog
  initial begin
    #5ms;
    $display("COORD FAIL watchdog");
    $fatal(1);
  end

  int     sample_index [MAX_SAMPLES];
  int     sample_force [MAX_SAMPLES];
  int     sample_period [MAX_SAMPLES];
  longint sample_phase [MAX_SAMPLES];
  int     sample_check [MAX_SAMPLES];
  int     expect_angle_valid [MAX_SAMPLES];
  int     expect_angle [MAX_SAMPLES];
  int     expect_radius [MAX_SAMPLES];
  int     sample_weight [MAX_SAMPLES];
  int     sample_saturated [MAX_SAMPLES];

  int runs = 0;
  int checked = 0;
  int errors = 0;

  function automatic logic index_pulse(int cycle, int count);
    for (int k = cycle + 1; k <= cycle + 4; k++) begin
      if (k >= 0 && k < count && sample_index[k] != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int    file;
    int    fields;
    int    count;
    int    r0;
    int    pitch;
    int    expect_revolutions;
    string line;

    file = $fopen("tests/cases/coord/coord_vectors.txt", "r");
    if (file == 0) begin
      $display("COORD FAIL no vector file");
      $fatal(1);
    end

    while (!$feof(file)) begin
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 0) != "R") begin
        continue;
      end
      fields = $sscanf(line, "R %d %d %d %d", r0, pitch, count, expect_revolutions);
      for (int j = 0; j < count; j++) begin
        void'($fgets(line, file));
        fields = $sscanf(line, "S %d %d %d %d %d %d %d %d %d %d", sample_index[j], sample_force[j],
                         sample_period[j], sample_phase[j], sample_check[j], expect_angle_valid[j],
                         expect_angle[j], expect_radius[j], sample_weight[j], sample_saturated[j]);
      end

      // reset
      @(negedge clk);
      rst_n        = 1'b0;
      sample_valid = 1'b0;
      stage_index  = 1'b0;
      cfg_r0       = 20'(r0);
      cfg_pitch    = 24'(pitch);
      repeat (2) @(negedge clk);
      rst_n = 1'b1;

      // index pulses lead their sample by four edges and last four cycles
      for (int cycle = -5; cycle < count + LATENCY; cycle++) begin
        @(negedge clk);
        if (cycle >= LATENCY && sample_check[cycle - LATENCY] != 0) begin
          int k;
          k = cycle - LATENCY;
          checked++;
          if (!point_valid || point_index != sample_index[k][0] || point_angle_valid != expect_angle_valid[k][0]
              || point_angle != 24'(expect_angle[k]) || point_radius != 20'(expect_radius[k])
              || point_w != 12'(sample_weight[k]) || point_sat != sample_saturated[k][0]) begin
            errors++;
            if (errors < 10) begin
              $display("run %0d sample %0d: index %0d valid %0d angle %h radius %h, expected %0d %0d %h %h",
                       runs, k, point_index, point_angle_valid, point_angle, point_radius,
                       sample_index[k], expect_angle_valid[k], expect_angle[k], expect_radius[k]);
            end
          end
        end
        stage_index = index_pulse(cycle, count);
        if (cycle >= 0 && cycle < count) begin
          if (sample_force[cycle] != 0) begin
            dut.period      = 25'(sample_period[cycle]);
            dut.phase       = 48'(sample_phase[cycle]);
            dut.phase_carry = 25'((sample_phase[cycle] >> 24) + 1);
          end
          sample_valid = 1'b1;
          sample_w     = 12'(sample_weight[cycle]);
          sample_sat   = sample_saturated[cycle][0];
        end else begin
          sample_valid = 1'b0;
        end
      end

      if (revolutions != 16'(expect_revolutions)) begin
        errors++;
        $display("run %0d: revolutions %0d, expected %0d", runs, revolutions, expect_revolutions);
      end
      runs++;
    end

    $display("coord: %0d runs, %0d samples checked, %0d errors", runs, checked, errors);
    if (errors == 0 && runs > 0) begin
      $display("COORD PASS");
    end else begin
      $display("COORD FAIL");
    end
    $finish;
  end

endmodule
