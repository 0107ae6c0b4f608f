// ----------------------------------------------------------------------------
// segbuild_tb.sv : segment builder against the model vectors
// ----------------------------------------------------------------------------
module segbuild_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY    = 5;
  localparam int MAX_POINTS = 4096;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic               in_index = 1'b0;
  logic [23:0]        in_angle = '0;
  logic               in_angle_valid = 1'b0;
  logic signed [20:0] in_x = '0;
  logic signed [20:0] in_y = '0;
  logic [11:0]        in_w = '0;
  logic               in_sat = 1'b0;
  logic [7:0]         cfg_min_run = 8'd2;
  logic [7:0]         cfg_min_gap = 8'd2;
  logic [9:0]         cfg_max_run = 10'd255;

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

  segbuild dut (.*);

  always #4 clk = ~clk;

  // watchdog
  initial begin
    #50ms;
    $display("SEGBUILD FAIL watchdog");
    $fatal(1);
  end

  // ----------------------------------------------------------------------------
  // Scenario storage
  // ----------------------------------------------------------------------------
  int     point_index [MAX_POINTS];
  int     point_angle_valid [MAX_POINTS];
  int     point_angle [MAX_POINTS];
  int     point_x [MAX_POINTS];
  int     point_y [MAX_POINTS];
  int     point_w [MAX_POINTS];
  int     point_sat [MAX_POINTS];
  longint expect_value [MAX_POINTS][19];

  int scenario = 0;
  int errors = 0;
  int checked_tokens = 0;
  int checked_revs = 0;

  function automatic longint output_field(int k);
    case (k)
      0:       return longint'(rev_valid);
      1:       return longint'(seg_valid);
      2:       return longint'(hz_angle);
      3:       return longint'(hz_valid);
      4:       return longint'(seg_start);
      5:       return longint'(seg_end);
      6:       return longint'(seg_x0);
      7:       return longint'(seg_y0);
      8:       return longint'(seg_m0);
      9:       return longint'(seg_mx);
      10:      return longint'(seg_my);
      11:      return longint'(seg_mxx);
      12:      return longint'(seg_myy);
      13:      return longint'(seg_mxy);
      14:      return longint'(seg_peak);
      15:      return longint'(seg_count);
      16:      return longint'(seg_sat);
      17:      return longint'(seg_ovf);
      default: return longint'(seg_join);
    endcase
  endfunction

  task automatic check_slot(int slot);
    int last;
    last = expect_value[slot][1] != 0 ? 18 : 3;
    for (int k = 0; k <= last; k++) begin
      if (output_field(k) != expect_value[slot][k]) begin
        errors++;
        if (errors < 20) begin
          $display("scenario %0d slot %0d field %0d: got %0d expected %0d",
                   scenario, slot, k, output_field(k), expect_value[slot][k]);
        end
      end
    end
    checked_tokens += int'(expect_value[slot][1]);
    checked_revs   += int'(expect_value[slot][0]);
  endtask

  // ----------------------------------------------------------------------------
  // Vector replay
  // ----------------------------------------------------------------------------
  initial begin
    int     file;
    int     count;
    int     min_run;
    int     min_gap;
    int     max_run;
    int     fields;
    string  line;
    string  kind;

    file = $fopen("tests/cases/segbuild/segbuild_vectors.txt", "r");
    if (file == 0) begin
      $display("SEGBUILD FAIL no vector file");
      $fatal(1);
    end

    while (!$feof(file)) begin
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 0) != "C") begin
        continue;
      end
      fields = $sscanf(line, "C %d %d %d %d", min_run, min_gap, max_run, count);

      // load the scenario
      for (int j = 0; j < count; j++) begin
        void'($fgets(line, file));
        fields = $sscanf(line, "P %d %d %d %d %d %d %d", point_index[j], point_angle_valid[j],
                         point_angle[j], point_x[j], point_y[j], point_w[j], point_sat[j]);
        void'($fgets(line, file));
        fields = $sscanf(line, "E %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                         expect_value[j][0], expect_value[j][1], expect_value[j][2], expect_value[j][3],
                         expect_value[j][4], expect_value[j][5], expect_value[j][6], expect_value[j][7],
                         expect_value[j][8], expect_value[j][9], expect_value[j][10], expect_value[j][11],
                         expect_value[j][12], expect_value[j][13], expect_value[j][14], expect_value[j][15],
                         expect_value[j][16], expect_value[j][17], expect_value[j][18]);
      end

      // reset with the scenario configuration
      @(negedge clk);
      rst_n       = 1'b0;
      in_valid    = 1'b0;
      cfg_min_run = 8'(min_run);
      cfg_min_gap = 8'(min_gap);
      cfg_max_run = 10'(max_run);
      repeat (2) @(negedge clk);
      rst_n = 1'b1;

      // stream, checking each slot LATENCY cycles later
      for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
        @(negedge clk);
        if (cycle >= LATENCY) begin
          check_slot(cycle - LATENCY);
        end
        if (cycle < count) begin
          in_valid       = 1'b1;
          in_index       = point_index[cycle][0];
          in_angle_valid = point_angle_valid[cycle][0];
          in_angle       = 24'(point_angle[cycle]);
          in_x           = 21'(point_x[cycle]);
          in_y           = 21'(point_y[cycle]);
          in_w           = 12'(point_w[cycle]);
          in_sat         = point_sat[cycle][0];
        end else begin
          in_valid       = 1'b0;
          in_index       = 1'b0;
        end
      end
      scenario++;
    end

    $display("segbuild: %0d scenarios, %0d segment tokens, %0d rev tokens checked, %0d errors",
             scenario, checked_tokens, checked_revs, errors);
    if (errors == 0 && scenario > 0) begin
      $display("SEGBUILD PASS");
    end else begin
      $display("SEGBUILD FAIL");
    end
    $finish;
  end

endmodule
