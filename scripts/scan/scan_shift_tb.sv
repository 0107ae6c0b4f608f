// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift through the four scan chains
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int LENGTH_0 = 0;
  parameter int LENGTH_1 = 0;
  parameter int LENGTH_2 = 0;
  parameter int LENGTH_3 = 0;
  parameter int SHARE    = 0;

  localparam int  CHAINS    = 4;
  localparam int  COMPARED  = 512;
  localparam int  MINIMUM   = 64;
  localparam real PERIOD_NS = 40.0;
  localparam real DRIVE_NS  = 10.0;
  localparam real SAMPLE_NS = 35.0;

  function automatic int larger(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // Every chain is filled once and then shifts out COMPARED bits, each of which
  // has passed through every stage. A chain that failed its trace has no
  // length, so the balanced share of the flops sets the span for it.
  localparam int LONGEST = larger(larger(larger(LENGTH_0, LENGTH_1), larger(LENGTH_2, LENGTH_3)), SHARE);
  localparam int CYCLES  = LONGEST + COMPARED;

  // ==========================================================================
  // Chip in shift mode
  // ==========================================================================
  logic        clk_core = 1'b0;
  logic [3:0]  scan_in  = 4'bx;
  wire  [3:0]  scan_out;
  wire  [15:0] out_data;
  wire         out_valid;
  wire         ring_sdo;
  wire         status_active;
  wire         status_error;

  // The clk_out and clk_ring pads stay low, as in every test-mode run, because
  // the test clock muxes take clk_core for all three trees.
  beauly_chip u_chip (
    .clk_core      (clk_core),
    .clk_out       (1'b0),
    .clk_ring      (1'b0),
    .rst_n         (1'b1),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .ring_sdi      (1'b0),
    .ring_sdo      (ring_sdo),
    .ring_load     (1'b0),
    .stage_index   (1'b0),
    .stage_gate    (1'b0),
    .status_active (status_active),
    .status_error  (status_error),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .adc_ina       (),
    .adc_inb       (),
    .adc_refp      (),
    .adc_refn      (),
    .adc_vcm       (),
    .adc_avdd0     (),
    .adc_avss0     (),
    .adc_avdd1     (),
    .adc_avss1     ()
  );

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Every flop starts unknown, since rst_n stays high, and scan_in is unknown
  // until the first bit is driven. The first known bit at scan_out therefore
  // shows the length of the chain.
  int          length [CHAINS];
  logic [30:0] lfsr   [CHAINS];
  logic        sent   [CHAINS][CYCLES];
  logic        seen   [CHAINS][CYCLES];

  initial begin
    length[0] = LENGTH_0;
    length[1] = LENGTH_1;
    length[2] = LENGTH_2;
    length[3] = LENGTH_3;
    lfsr[0]   = 31'h1234_5678;
    lfsr[1]   = 31'h2345_6789;
    lfsr[2]   = 31'h3456_789A;
    lfsr[3]   = 31'h0567_89AB;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk_core);
      #(DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][30];
        scan_in[chain]     = lfsr[chain][30];
        lfsr[chain]        = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
      #(SAMPLE_NS - DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Check
  // ==========================================================================
  function automatic int first_known(input int chain);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== 1'bx && seen[chain][cycle] !== 1'bz) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  function automatic int wrong_bits(input int chain, input int delay);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== sent[chain][cycle - delay]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit repeats(input int chain, input int delay);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== sent[chain][cycle - delay]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // What scan_out shows, for a chain that fails or has no traced length
  function automatic string observed(input int chain);
    int known;
    known = first_known(chain);
    if (known < 0) begin
      return "scan_out stays unknown";
    end
    for (int delay = 0; delay <= CYCLES - MINIMUM; delay++) begin
      if (repeats(chain, delay)) begin
        return $sformatf("scan_out is known from cycle %0d and repeats scan_in %0d cycles later", known, delay);
      end
    end
    return $sformatf("scan_out is known from cycle %0d and repeats scan_in at no delay up to %0d cycles", known, CYCLES - MINIMUM);
  endfunction

  task automatic report();
    int compared;
    int wrong;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared = CYCLES - length[chain];
      if (length[chain] == 0) begin
        $display("NOTE shift_%0d no traced length, %s", chain, observed(chain));
      end else if (first_known(chain) == length[chain] && repeats(chain, length[chain])) begin
        $display("PASS shift_%0d length %0d, %0d of %0d bits out as shifted in",
                 chain, length[chain], compared, compared);
      end else begin
        wrong = wrong_bits(chain, length[chain]);
        $display("FAIL shift_%0d length %0d, %0d of %0d bits wrong, %s",
                 chain, length[chain], wrong, compared, observed(chain));
      end
    end
    $display("DONE shift %0d cycles", CYCLES);
  endtask

endmodule
