// ----------------------------------------------------------------------------
// frontend_tb.sv : front end with a converter model against the model vectors
// ----------------------------------------------------------------------------
module frontend_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_SAMPLES = 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] adc_dout_a;
  logic [11:0] adc_dout_b;
  logic        adc_en;
  logic        adc_range_a;
  logic        adc_range_b;
  logic        stage_gate;
  logic [13:0] cfg_baseline_a = '0;
  logic [13:0] cfg_baseline_b = '0;
  logic [7:0]  cfg_weight_a = '0;
  logic [7:0]  cfg_weight_b = '0;
  logic [15:0] cfg_threshold = '0;
  logic        sample_valid;
  logic [11:0] sample_w;
  logic        sample_sat;
  logic [31:0] count_samples;
  logic [31:0] count_saturated;

  frontend dut (.*);

  always #4 clk = ~clk;

  // watchdog
  initial begin
    #2ms;
    $display("FRONTEND FAIL watchdog");
    $fatal(1);
  end

  int level_a [MAX_SAMPLES];
  int level_b [MAX_SAMPLES];
  int gate [MAX_SAMPLES];
  int expect_w [MAX_SAMPLES];
  int expect_sat [MAX_SAMPLES];
  int count = 0;
  int runs = 0;
  int errors = 0;
  int checked = 0;

  // ----------------------------------------------------------------------------
  // Converter
  // ----------------------------------------------------------------------------
  int   conversions = 0;
  logic range_seen_a = 1'b0;
  logic range_seen_b = 1'b0;

  function automatic logic [11:0] convert(int level, logic low_gain);
    int value;
    value = low_gain ? level / 4 : level;
    return value > 4095 ? 12'd4095 : value[11:0];
  endfunction

  // Conversions 0 and 1 get a full-scale level, which the front end must discard
  function automatic int level_of(int conversion, int channel);
    if (conversion < 2) begin
      return 16383;
    end else if (conversion - 2 < count) begin
      return channel == 0 ? level_a[conversion - 2] : level_b[conversion - 2];
    end
    return 0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conversions  <= 0;
      range_seen_a <= 1'b0;
      range_seen_b <= 1'b0;
      adc_dout_a   <= 12'bx;
      adc_dout_b   <= 12'bx;
      stage_gate   <= 1'b0;
    end else begin
      range_seen_a <= adc_range_a;
      range_seen_b <= adc_range_b;
      if (adc_en) begin
        adc_dout_a  <= convert(level_of(conversions, 0), range_seen_a);
        adc_dout_b  <= convert(level_of(conversions, 1), range_seen_b);
        stage_gate  <= conversions >= 2 && conversions - 2 < count ? gate[conversions - 2] != 0 : 1'b0;
        conversions <= conversions + 1;
      end else begin
        adc_dout_a  <= 12'bx;
        adc_dout_b  <= 12'bx;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------
  initial begin
    int    file;
    int    fields;
    int    baseline_a;
    int    baseline_b;
    int    weight_a;
    int    weight_b;
    int    threshold;
    int    expect_saturated;
    int    seen;
    int    cycles;
    string line;

    file = $fopen("tests/cases/frontend/frontend_vectors.txt", "r");
    if (file == 0) begin
      $display("FRONTEND FAIL no vector file");
      $fatal(1);
    end

    while (!$feof(file)) begin
      fields = $fgets(line, file);
      if (line.len() == 0 || line.substr(0, 0) != "R") begin
        continue;
      end
      fields = $sscanf(line, "R %d %d %d %d %d %d %d", baseline_a, baseline_b, weight_a, weight_b,
                       threshold, count, expect_saturated);
      for (int j = 0; j < count; j++) begin
        fields = $fgets(line, file);
        fields = $sscanf(line, "L %d %d %d %d %d", level_a[j], level_b[j], gate[j], expect_w[j], expect_sat[j]);
      end

      // reset
      @(negedge clk);
      rst_n          = 1'b0;
      cfg_baseline_a = baseline_a[13:0];
      cfg_baseline_b = baseline_b[13:0];
      cfg_weight_a   = weight_a[7:0];
      cfg_weight_b   = weight_b[7:0];
      cfg_threshold  = threshold[15:0];
      repeat (3) @(negedge clk);
      rst_n = 1'b1;

      // compare every used sample in order
      seen = 0;
      cycles = 0;
      while (seen < count && cycles < count + 20) begin
        @(negedge clk);
        cycles++;
        if ((^{adc_en, adc_range_a, adc_range_b, sample_valid}) === 1'bx) begin
          errors++;
          $display("run %0d cycle %0d: unknown control output", runs, cycles);
        end
        if (sample_valid) begin
          checked++;
          if (sample_w !== 12'(expect_w[seen]) || sample_sat !== expect_sat[seen][0]) begin
            errors++;
            if (errors < 10) begin
              $display("run %0d sample %0d: w %0d sat %0d, expected %0d %0d", runs, seen,
                       sample_w, sample_sat, expect_w[seen], expect_sat[seen]);
            end
          end
          seen++;
        end
      end

      // one more used sample is counted behind the last output
      if (seen != count || count_samples !== 32'(count + 1) || count_saturated !== 32'(expect_saturated)) begin
        errors++;
        $display("run %0d: %0d outputs, SAMPLES %0d, SATURATED %0d, expected %0d %0d %0d", runs, seen,
                 count_samples, count_saturated, count, count + 1, expect_saturated);
      end
      runs++;
    end

    $display("frontend: %0d runs, %0d samples checked, %0d errors", runs, checked, errors);
    if (errors == 0 && runs > 0) begin
      $display("FRONTEND PASS");
    end else begin
      $display("FRONTEND FAIL");
    end
    $finish;
  end

endmodule
