// ----------------------------------------------------------------------------
// linker_tb.sv : unit testbench of the track linker
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module linker_tb;

  localparam int MAX_TOKENS  = 8192;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_OPS     = 16384;
  localparam int WATCHDOG    = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  logic [23:0]  cfg_tolerance;
  logic         seg_valid;
  logic [23:0]  seg_start;
  logic [23:0]  seg_end;
  logic [20:0]  seg_x0;
  logic [20:0]  seg_y0;
  logic [21:0]  seg_m0;
  logic [33:0]  seg_mx;
  logic [33:0]  seg_my;
  logic [43:0]  seg_mxx;
  logic [43:0]  seg_myy;
  logic [44:0]  seg_mxy;
  logic [11:0]  seg_peak;
  logic [9:0]   seg_count;
  logic         seg_sat;
  logic         seg_ovf;
  logic         seg_join;
  logic         rev_valid;
  logic [23:0]  hz_angle;
  logic         hz_valid;
  logic         cls_valid;
  logic         cls_ready;
  logic [8:0]   cls_id;
  logic [319:0] cls_obj;
  logic [31:0]  cnt_segments;
  logic [15:0]  cnt_drop_queue;
  logic [15:0]  cnt_drop_nofree;
  logic [15:0]  cnt_drop_table;
  logic [15:0]  cnt_drop_close;
  logic [15:0]  cnt_drop_seam;
  logic         linker_ready;

  linker dut (.*);

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [359:0] tokens   [MAX_TOKENS];
  logic [335:0] expected [MAX_RECORDS];
  logic [335:0] ops      [MAX_OPS];
  logic [135:0] counters [1];

  string case_name;
  int    stall;
  bit    counts_only;
  int    errors = 0;
  int    record_count = 0;
  int    op_count = 0;
  int    cycle = 0;
  logic [31:0] lfsr = 32'h1234_5678;
  int    forwards = 0;
  int    holds = 0;
  int    merges = 0;
  int    retires = 0;
  int    anchor_forwards = 0;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "basic";
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    counts_only = $test$plusargs("counts_only");
    for (int k = 0; k < MAX_RECORDS; k++) begin
      expected[k] = {16'hffff, 320'd0};
    end
    for (int k = 0; k < MAX_OPS; k++) begin
      ops[k] = {16'hffff, 320'd0};
    end
    $readmemh({"tests/cases/linker/", case_name, ".tokens.hex"}, tokens);
    $readmemh({"tests/cases/linker/", case_name, ".closed.hex"}, expected);
    $readmemh({"tests/cases/linker/", case_name, ".ops.hex"}, ops);
    $readmemh({"tests/cases/linker/", case_name, ".expect.hex"}, counters);
  end

  // Watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("FAIL %s watchdog at cycle %0d", case_name, cycle);
      $finish;
    end
  end

  // Finisher with optional back-pressure
  always @(posedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
  end
  // A ready token of the case holds the finisher off until the next one
  logic ready_held = 1'b0;
  assign cls_ready = !ready_held && ((stall == 0) || (lfsr[3:0] >= 4'(stall)));

  // Coverage of the hazard paths
  always @(posedge clk) begin
    if (rst_n) begin
      forwards += int'(dut.issue_valid && dut.issue_forward);
      holds += int'((dut.state == dut.STATE_UPDATE || dut.state == dut.STATE_MERGE) && !dut.control_issue);
      merges += int'(dut.merge_now);
      retires += int'(dut.sweeper == dut.SWEEPER_RELEASE && dut.sweep_finish);
      anchor_forwards += int'(dut.u_banks.stage_valid[2] && dut.u_banks.stage_kind[2] != 2'd3
                              && dut.u_banks.stage_forward[2]);
    end
  end

  // --------------------------------------------------------------------------
  // Checkers
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && cls_valid && cls_ready && counts_only) begin
      record_count++;
    end else if (rst_n && cls_valid && cls_ready) begin
      if (expected[record_count][335:320] == 16'hffff) begin
        $display("ERROR %s extra record id %0d", case_name, cls_id);
        errors++;
      end else if ({7'd0, cls_id, cls_obj} != expected[record_count]) begin
        $display("ERROR %s record %0d id %0d, expected id %0d", case_name, record_count, cls_id,
                 expected[record_count][328:320]);
        for (int b = 0; b < 5; b++) begin
          $display("  bank %0d got %016h expected %016h", b, cls_obj[64*b +: 64],
                   expected[record_count][64*b +: 64]);
        end
        errors++;
      end
      record_count++;
    end
  end

  // Every add result, in issue order, as it reaches the write stage
  logic         op_done;
  logic [8:0]   op_target;
  logic [319:0] op_words;
  assign op_done   = dut.u_banks.stage_valid[9] && dut.u_banks.stage_kind[9] != 2'd3;
  assign op_target = dut.u_banks.stage_target[9];
  assign op_words  = dut.u_banks.result_words;

  always @(posedge clk) begin
    if (rst_n && op_done && !counts_only) begin
      if (ops[op_count][335:320] == 16'hffff) begin
        $display("ERROR %s extra bank operation on %0d", case_name, op_target);
        errors++;
      end else if ({7'd0, op_target, op_words} != ops[op_count]) begin
        if (errors < 20) begin
          $display("ERROR %s bank operation %0d on %0d, expected on %0d", case_name, op_count,
                   op_target, ops[op_count][328:320]);
          for (int b = 0; b < 5; b++) begin
            $display("  bank %0d got %016h expected %016h", b, op_words[64*b +: 64],
                     ops[op_count][64*b +: 64]);
          end
        end
        errors++;
      end
      op_count++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  task automatic idle_inputs();
    seg_valid = 1'b0;
    rev_valid = 1'b0;
  endtask

  initial begin
    int          index;
    int          quiet;
    int          token_count;
    int          index_count;
    logic [3:0]  kind;
    logic [15:0] gap;
    logic [337:0] payload;

    cfg_tolerance = '0;
    hz_angle  = '0;
    hz_valid  = 1'b1;
    seg_start = '0;
    seg_end   = '0;
    seg_x0    = '0;
    seg_y0    = '0;
    seg_m0    = '0;
    seg_mx    = '0;
    seg_my    = '0;
    seg_mxx   = '0;
    seg_myy   = '0;
    seg_mxy   = '0;
    seg_peak  = '0;
    seg_count = '0;
    seg_sat   = 1'b0;
    seg_ovf   = 1'b0;
    seg_join  = 1'b0;
    idle_inputs();

    #1;
    cfg_tolerance = counters[0][23:0];
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait (linker_ready);
    @(posedge clk);

    index = 0;
    token_count = 0;
    index_count = 0;
    forever begin
      kind    = tokens[index][359:356];
      gap     = tokens[index][355:340];
      payload = tokens[index][337:0];
      if (kind == 4'hf) begin
        break;
      end
      repeat (gap) @(posedge clk);
      #1;
      if (kind == 4'd0) begin
        {seg_join, seg_ovf, seg_sat, seg_count, seg_peak, seg_mxy, seg_myy, seg_mxx, seg_my, seg_mx,
         seg_m0, seg_y0, seg_x0, seg_end, seg_start} = payload;
        seg_valid = 1'b1;
        @(posedge clk);
        #1;
        idle_inputs();
      end else if (kind == 4'd1) begin
        rev_valid = 1'b1;
        hz_angle  = '0;
        index_count++;
        @(posedge clk);
        #1;
        idle_inputs();
      end else if (kind == 4'd3) begin
        ready_held = !payload[0];
      end else begin
        hz_angle = payload[23:0];
      end
      index++;
      token_count++;
    end

    // Drain until the linker has been idle for a while
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      if (dut.queue_empty && dut.state == dut.STATE_IDLE && !cls_valid && dut.close_level == 3'd0
          && dut.close_inflight == 2'd0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end

    // Totals
    if (dut.revolution_tag != 3'(index_count)) begin
      $display("ERROR %s %0d index tokens, revolution tag %0d", case_name, index_count,
               dut.revolution_tag);
      errors++;
    end
    if (counts_only) begin
      // Dropped segments are not known to the model, so only the sums are checked
      if (cnt_segments + 32'(cnt_drop_queue) != counters[0][135:104] || cnt_drop_queue == 16'd0
          || record_count != int'(cnt_segments)) begin
        $display("ERROR %s accepted %0d dropped %0d records %0d of %0d segments", case_name,
                 cnt_segments, cnt_drop_queue, record_count, counters[0][135:104]);
        errors++;
      end
    end else begin
      if (expected[record_count][335:320] != 16'hffff) begin
        $display("ERROR %s only %0d records", case_name, record_count);
        errors++;
      end
      if (ops[op_count][335:320] != 16'hffff) begin
        $display("ERROR %s only %0d bank operations", case_name, op_count);
        errors++;
      end
    end
    if (!counts_only && {cnt_segments, cnt_drop_queue, cnt_drop_nofree, cnt_drop_table, cnt_drop_close,
         cnt_drop_seam} != counters[0][135:24]) begin
      $display("ERROR %s counters %0d %0d %0d %0d %0d %0d, expected %h", case_name, cnt_segments,
               cnt_drop_queue, cnt_drop_nofree, cnt_drop_table, cnt_drop_close, cnt_drop_seam,
               counters[0][135:24]);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS %-18s tokens %5d records %4d operations %5d cycles %7d forwards %0d holds %0d merges %0d anchors %0d retires %0d",
               case_name, token_count, record_count, op_count, cycle, forwards, holds, merges,
               anchor_forwards, retires);
    end else begin
      $display("FAIL %-18s %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
