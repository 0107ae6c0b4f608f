// ----------------------------------------------------------------------------
// samplepath_tb.sv : front end to segment builder against the model
// ----------------------------------------------------------------------------
module samplepath_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_TOKENS  = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // ----------------------------------------------------------------------------
  // Sample path
  // ----------------------------------------------------------------------------
  logic [11:0]        adc_dout_a;
  logic [11:0]        adc_dout_b;
  logic               adc_en;
  logic               adc_range_a;
  logic               adc_range_b;
  logic               stage_index;
  logic               stage_gate;
  logic [13:0]        cfg_baseline_a = '0;
  logic [13:0]        cfg_baseline_b = '0;
  logic [7:0]         cfg_weight_a = '0;
  logic [7:0]         cfg_weight_b = '0;
  logic [15:0]        cfg_threshold = '0;
  logic [7:0]         cfg_min_run = '0;
  logic [7:0]         cfg_min_gap = '0;
  logic [9:0]         cfg_max_run = '0;
  logic [19:0]        cfg_r0 = '0;
  logic [23:0]        cfg_pitch = '0;

  logic               sample_valid;
  logic [11:0]        sample_w;
  logic               sample_sat;
  logic [31:0]        count_samples;
  logic [31:0]        count_saturated;
  logic               point_valid;
  logic               point_index;
  logic [23:0]        point_angle;
  logic               point_angle_valid;
  logic [19:0]        point_radius;
  logic [11:0]        point_w;
  logic               point_sat;
  logic [15:0]        revolutions;
  logic               angle_valid;
  logic signed [20:0] rotated_x;
  logic signed [20:0] rotated_y;
  logic [39:0]        rotated_sideband;

  logic               seg_valid;
  logic [23:0]        seg_start;
  logic [23:0]        seg_end;
  logic signed [20:0] seg_x0;
  logic signed [20:0] seg_y0;
  logic [21:0]        seg_m0;
  logic signed [33:0] seg_mx;
  logic signed [33:0] seg_my;
  logic [43:0]        seg_mxx;
  logic [43:0]        seg_myy;
  logic signed [44:0] seg_mxy;
  logic [11:0]        seg_peak;
  logic [9:0]         seg_count;
  logic               seg_sat;
  logic               seg_ovf;
  logic               seg_join;
  logic               rev_valid;
  logic [23:0]        hz_angle;
  logic               hz_valid;

  frontend u_frontend (.*);

  coord u_coord (.*);

  cordic_rot #(
    .CORDIC_ITERATIONS (16),
    .SIDEBAND_WIDTH    (40)
  ) u_cordic (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_radius    (point_radius),
    .in_angle     (point_angle),
    .in_sideband  ({point_valid, point_index, point_angle_valid, point_sat, point_w, point_angle}),
    .out_x        (rotated_x),
    .out_y        (rotated_y),
    .out_sideband (rotated_sideband)
  );

  segbuild u_segbuild (
    .in_valid       (rotated_sideband[39]),
    .in_index       (rotated_sideband[38]),
    .in_angle_valid (rotated_sideband[37]),
    .in_sat         (rotated_sideband[36]),
    .in_w           (rotated_sideband[35:24]),
    .in_angle       (rotated_sideband[23:0]),
    .in_x           (rotated_x),
    .in_y           (rotated_y),
    .*
  );

  always #4 clk = ~clk;

  // watchdog
  initial begin
    #2ms;
    $display("SAMPLEPATH FAIL watchdog");
    $fatal(1);
  end

  // ----------------------------------------------------------------------------
  // Converter and stage inputs
  // ----------------------------------------------------------------------------
  int   level_a [MAX_SAMPLES];
  int   level_b [MAX_SAMPLES];
  int   index_flag [MAX_SAMPLES];
  int   gate_flag [MAX_SAMPLES];
  int   count = 0;
  int   conversions = 0;
  int   index_hold = 0;
  logic range_seen_a = 1'b0;
  logic range_seen_b = 1'b0;

  function automatic logic [11:0] convert(int level, logic low_gain);
    int value;
    value = low_gain ? level / 4 : level;
    return value > 4095 ? 12'd4095 : value[11:0];
  endfunction

  // Sample j is conversion j + 2, and its index and gate follow the conversion.
  // Conversions 0 and 1 are full scale, which the front end must discard.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conversions  <= 0;
      index_hold   <= 0;
      range_seen_a <= 1'b0;
      range_seen_b <= 1'b0;
      adc_dout_a   <= 12'bx;
      adc_dout_b   <= 12'bx;
      stage_index  <= 1'b0;
      stage_gate   <= 1'b0;
    end else begin
      range_seen_a <= adc_range_a;
      range_seen_b <= adc_range_b;
      if (adc_en) begin
        if (conversions >= 2 && conversions - 2 < count) begin
          adc_dout_a <= convert(level_a[conversions - 2], range_seen_a);
          adc_dout_b <= convert(level_b[conversions - 2], range_seen_b);
          stage_gate <= gate_flag[conversions - 2] != 0;
          if (index_flag[conversions - 2] != 0) begin
            index_hold <= 4;
          end else if (index_hold > 0) begin
            index_hold <= index_hold - 1;
          end
          stage_index <= index_flag[conversions - 2] != 0 || index_hold > 1;
        end else if (conversions < 2) begin
          adc_dout_a  <= 12'd4095;
          adc_dout_b  <= 12'd4095;
        end else begin
          adc_dout_a  <= 12'd0;
          adc_dout_b  <= 12'd0;
          stage_index <= 1'b0;
        end
        conversions <= conversions + 1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Token check
  // ----------------------------------------------------------------------------
  longint expect_token [MAX_TOKENS*16];
  int     token_count = 0;
  int     tokens_seen = 0;
  int     errors = 0;
  int     runs = 0;

  function automatic longint token_field(int k);
    case (k)
      0:       return longint'(rev_valid);
      1:       return longint'(seg_start);
      2:       return longint'(seg_end);
      3:       return longint'(seg_x0);
      4:       return longint'(seg_y0);
      5:       return longint'(seg_m0);
      6:       return longint'(seg_mx);
      7:       return longint'(seg_my);
      8:       return longint'(seg_mxx);
      9:       return longint'(seg_myy);
      10:      return longint'(seg_mxy);
      11:      return longint'(seg_peak);
      12:      return longint'(seg_count);
      13:      return longint'(seg_sat);
      14:      return longint'(seg_ovf);
      default: return longint'(seg_join);
    endcase
  endfunction

  always @(negedge clk) begin
    if (rst_n && (^{adc_en, adc_range_a, adc_range_b, seg_valid, rev_valid, hz_valid}) === 1'bx) begin
      errors++;
      if (errors < 5) begin
        $display("run %0d: unknown control output, en %b range %b%b seg %b rev %b hz %b", runs, adc_en,
                 adc_range_a, adc_range_b, seg_valid, rev_valid, hz_valid);
      end
    end
    if (rst_n && (seg_valid || rev_valid)) begin
      if (seg_valid && rev_valid) begin
        errors++;
        $display("run %0d: two tokens in one cycle", runs);
      end else if (tokens_seen >= token_count) begin
        errors++;
        $display("run %0d: unexpected token %0d", runs, tokens_seen);
      end else begin
        for (int k = 0; k < (rev_valid ? 1 : 16); k++) begin
          if (token_field(k) != expect_token[tokens_seen*16 + k]) begin
            errors++;
            if (errors < 10) begin
              $display("run %0d token %0d field %0d: got %0d expected %0d", runs, tokens_seen, k,
                       token_field(k), expect_token[tokens_seen*16 + k]);
            end
          end
        end
      end
      tokens_seen++;
    end
  end

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------
  initial begin
    int    file;
    int    fields;
    int    values [12];
    int    expect_saturated;
    int    expect_revolutions;
    longint value;
    string line;
    string kind;

    file = $fopen("tests/cases/samplepath/samplepath_vectors.txt", "r");
    if (file == 0) begin
      $display("SAMPLEPATH FAIL no vector file");
      $fatal(1);
    end

    while (!$feof(file)) begin
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 0) != "R") begin
        continue;
      end
      fields = $sscanf(line, "R %d %d %d %d %d %d %d %d %d %d %d %d", values[0], values[1], values[2],
                       values[3], values[4], values[5], values[6], values[7], values[8], values[9],
                       values[10], values[11]);
      for (int j = 0; j < values[10]; j++) begin
        void'($fgets(line, file));
        fields = $sscanf(line, "L %d %d %d %d", level_a[j], level_b[j], index_flag[j], gate_flag[j]);
      end
      for (int t = 0; t < values[11]; t++) begin
        fields = $fscanf(file, "%s", kind);
        for (int k = 0; k < 16; k++) begin
          fields = $fscanf(file, "%d", value);
          expect_token[t*16 + k] = value;
        end
      end
      if (values[11] > 0) begin
        void'($fgets(line, file));
      end
      void'($fgets(line, file));
      fields = $sscanf(line, "X %d %d", expect_saturated, expect_revolutions);

      // reset and configuration
      @(negedge clk);
      rst_n          = 1'b0;
      cfg_baseline_a = 14'(values[0]);
      cfg_baseline_b = 14'(values[1]);
      cfg_weight_a   = 8'(values[2]);
      cfg_weight_b   = 8'(values[3]);
      cfg_threshold  = 16'(values[4]);
      cfg_min_run    = 8'(values[5]);
      cfg_min_gap    = 8'(values[6]);
      cfg_max_run    = 10'(values[7]);
      cfg_r0         = 20'(values[8]);
      cfg_pitch      = 24'(values[9]);
      count          = values[10];
      token_count    = values[11];
      tokens_seen    = 0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;

      // the samples, then the pipeline drains on level 0
      repeat (count + 60) @(negedge clk);
      if (tokens_seen != token_count || count_saturated != 32'(expect_saturated)
          || revolutions != 16'(expect_revolutions)) begin
        errors++;
        $display("run %0d: %0d tokens, SATURATED %0d, revolutions %0d, expected %0d %0d %0d", runs,
                 tokens_seen, count_saturated, revolutions, token_count, expect_saturated, expect_revolutions);
      end
      runs++;
    end

    $display("samplepath: %0d runs, %0d errors", runs, errors);
    if (errors == 0 && runs > 0) begin
      $display("SAMPLEPATH PASS");
    end else begin
      $display("SAMPLEPATH FAIL");
    end
    $finish;
  end

endmodule
