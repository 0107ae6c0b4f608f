// ----------------------------------------------------------------------------
// linker_banks.sv : object banks, their slices and the operation pipeline
// ----------------------------------------------------------------------------
module linker_banks #(
  parameter int PAYLOAD = 290
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               issue_valid,
  input  logic [1:0]         issue_kind,
  input  logic [8:0]         issue_target,
  input  logic [8:0]         issue_source,
  input  logic               issue_forward,
  input  logic [1:0]         issue_slot,
  input  logic [2:0]         issue_tag,

  input  logic [PAYLOAD-1:0] slot_payload [4],
  output logic               release_valid,
  output logic [1:0]         release_slot,

  input  logic [8:0]         query_a,
  output logic               busy_a,
  input  logic [8:0]         query_b,
  output logic               busy_b,
  output logic               write_next,

  output logic               close_valid,
  output logic [8:0]         close_id,
  output logic [319:0]       close_data
);

  localparam logic [1:0] KIND_ALLOC  = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_MERGE  = 2'd2;
  localparam logic [1:0] KIND_CLOSE  = 2'd3;

  localparam int WRITE_AGE = 9;

  // --------------------------------------------------------------------------
  // Operation pipeline, ages 0 to 9
  // --------------------------------------------------------------------------
  logic       stage_valid   [0:WRITE_AGE];
  logic [1:0] stage_kind    [0:WRITE_AGE];
  logic [8:0] stage_target  [0:WRITE_AGE];
  logic       stage_forward [0:WRITE_AGE];
  logic       stage_write   [0:WRITE_AGE];
  logic [1:0] stage_slot    [0:2];
  logic       datapath_0;

  assign datapath_0 = stage_valid[0] && stage_kind[0] != KIND_CLOSE;

  // A forwarded operation supersedes older writes of its target
  logic cancel [1:WRITE_AGE-1];
  always_comb begin
    for (int age = 1; age < WRITE_AGE; age++) begin
      cancel[age] = datapath_0 && stage_forward[0] && stage_target[age] == stage_target[0]
                 && stage_kind[age] != KIND_CLOSE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 0; age <= WRITE_AGE; age++) begin
        stage_valid[age]   <= 1'b0;
        stage_kind[age]    <= KIND_ALLOC;
        stage_target[age]  <= '0;
        stage_forward[age] <= 1'b0;
        stage_write[age]   <= 1'b0;
      end
      for (int age = 0; age <= 2; age++) begin
        stage_slot[age] <= '0;
      end
    end else begin
      stage_valid[0]   <= issue_valid;
      stage_kind[0]    <= issue_kind;
      stage_target[0]  <= issue_kind == KIND_CLOSE ? issue_source : issue_target;
      stage_forward[0] <= issue_forward;
      stage_write[0]   <= issue_valid && issue_kind != KIND_CLOSE;
      stage_slot[0]    <= issue_slot;
      for (int age = 1; age <= WRITE_AGE; age++) begin
        stage_valid[age]   <= stage_valid[age-1];
        stage_kind[age]    <= stage_kind[age-1];
        stage_target[age]  <= stage_target[age-1];
        stage_forward[age] <= stage_forward[age-1];
      end
      stage_write[1] <= stage_write[0];
      for (int age = 2; age <= WRITE_AGE; age++) begin
        stage_write[age] <= stage_write[age-1] && !cancel[age-1];
      end
      for (int age = 1; age <= 2; age++) begin
        stage_slot[age] <= stage_slot[age-1];
      end
    end
  end

  // Hazard queries for a request of this cycle, whose read comes one cycle later
  always_comb begin
    busy_a = datapath_0 && stage_target[0] == query_a;
    busy_b = datapath_0 && stage_target[0] == query_b;
    for (int age = 1; age < WRITE_AGE; age++) begin
      if (stage_valid[age] && stage_kind[age] != KIND_CLOSE) begin
        if (stage_target[age] == query_a) begin
          busy_a = 1'b1;
        end
        if (stage_target[age] == query_b) begin
          busy_b = 1'b1;
        end
      end
    end
  end

  assign write_next = stage_valid[WRITE_AGE-1] && stage_write[WRITE_AGE-1] && !cancel[WRITE_AGE-1];

  // The payload slot is free once the operation has read it
  assign release_valid = stage_valid[2] && (stage_kind[2] == KIND_ALLOC || stage_kind[2] == KIND_UPDATE);
  assign release_slot  = stage_slot[2];

  // --------------------------------------------------------------------------
  // Banks: request register, macro and read register of each slice
  // --------------------------------------------------------------------------
  // Each slice registers its own copy of the access, so no logic of the
  // controller drives the macro pins and no select fans out over all five.
  logic         access_enable_next;
  logic [8:0]   access_address_next;
  logic [63:0]  bank_wdata [5];
  logic [63:0]  bank_rdata [5];
  logic [63:0]  read_word  [5];
  logic [1:0]   slot_copy  [5];
  logic         merge_copy [5];

  assign access_enable_next  = write_next || (issue_valid && issue_kind != KIND_ALLOC);
  assign access_address_next = write_next ? stage_target[WRITE_AGE-1]
                             : (issue_kind == KIND_UPDATE ? issue_target : issue_source);

  for (genvar b = 0; b < 5; b++) begin : g_bank
    logic       access_enable;
    logic       access_write;
    logic [8:0] access_address;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access_enable  <= 1'b0;
        access_write   <= 1'b0;
        access_address <= '0;
        slot_copy[b]   <= '0;
        merge_copy[b]  <= 1'b0;
      end else begin
        access_enable  <= access_enable_next;
        access_write   <= write_next;
        access_address <= access_address_next;
        slot_copy[b]   <= stage_slot[0];
        merge_copy[b]  <= stage_kind[1] == KIND_MERGE;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_word[b] <= '0;
      end else begin
        read_word[b] <= bank_rdata[b];
      end
    end

    if (b == 0) begin : g_obj0
      sram_sp_512x64 u_obj0 (
        .clk   (clk),
        .en    (access_enable),
        .we    (access_write),
        .addr  (access_address),
        .wdata (bank_wdata[0]),
        .rdata (bank_rdata[0])
      );
    end else if (b == 1) begin : g_obj1
      sram_sp_512x64 u_obj1 (
        .clk   (clk),
        .en    (access_enable),
        .we    (access_write),
        .addr  (access_address),
        .wdata (bank_wdata[1]),
        .rdata (bank_rdata[1])
      );
    end else if (b == 2) begin : g_obj2
      sram_sp_512x64 u_obj2 (
        .clk   (clk),
        .en    (access_enable),
        .we    (access_write),
        .addr  (access_address),
        .wdata (bank_wdata[2]),
        .rdata (bank_rdata[2])
      );
    end else if (b == 3) begin : g_obj3
      sram_sp_512x64 u_obj3 (
        .clk   (clk),
        .en    (access_enable),
        .we    (access_write),
        .addr  (access_address),
        .wdata (bank_wdata[3]),
        .rdata (bank_rdata[3])
      );
    end else begin : g_obj4
      sram_sp_512x64 u_obj4 (
        .clk   (clk),
        .en    (access_enable),
        .we    (access_write),
        .addr  (access_address),
        .wdata (bank_wdata[4]),
        .rdata (bank_rdata[4])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Segment fields from the payload slot, registered at each slice for age 2
  // --------------------------------------------------------------------------
  // Payload, low bits first: x0 21, y0 21, m0 22, mx 34, my 34, mxx 44, myy 44,
  // mxy 45, peak 12, count 10, sat, ovf, join
  //
  // The slot is read at age 1 with each slice's own copy of the select. It
  // holds the same value at age 2, because a claimed slot is not written
  // before its release at age 2, and a merge, which claims none, takes no
  // segment field.
  logic [PAYLOAD-1:0] payload [5];

  for (genvar b = 0; b < 5; b++) begin : g_payload
    assign payload[b] = slot_payload[slot_copy[b]];
  end

  logic signed [20:0] segment_x0;
  logic signed [20:0] segment_y0;
  logic [21:0]        segment_m0;
  logic signed [33:0] segment_mx;
  logic signed [33:0] segment_my;
  logic [43:0]        segment_mxx;
  logic [43:0]        segment_myy;
  logic signed [44:0] segment_mxy;
  logic [11:0]        segment_peak;
  logic [9:0]         segment_count;
  logic               segment_sat;
  logic               segment_ovf;
  logic               segment_join;
  logic signed [33:0] segment_my_cross;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_x0       <= '0;
      segment_mxx      <= '0;
      segment_y0       <= '0;
      segment_myy      <= '0;
      segment_my       <= '0;
      segment_count    <= '0;
      segment_mxy      <= '0;
      segment_peak     <= '0;
      segment_sat      <= 1'b0;
      segment_ovf      <= 1'b0;
      segment_join     <= 1'b0;
      segment_my_cross <= '0;
      segment_m0       <= '0;
      segment_mx       <= '0;
    end else begin
      segment_x0       <= payload[0][20:0];
      segment_mxx      <= payload[0][175:132];
      segment_y0       <= payload[1][41:21];
      segment_myy      <= payload[1][219:176];
      segment_my       <= payload[2][131:98];
      segment_count    <= payload[2][286:277];
      segment_mxy      <= payload[3][264:220];
      segment_peak     <= payload[3][276:265];
      segment_sat      <= payload[3][287];
      segment_ovf      <= payload[3][288];
      segment_join     <= payload[3][289];
      segment_my_cross <= payload[3][131:98];
      segment_m0       <= payload[4][63:42];
      segment_mx       <= payload[4][97:64];
    end
  end

  // Source operands: a merge's from the banks of the absorbed object, else the segment's
  logic [25:0]        source_m0;
  logic signed [37:0] source_mx;
  logic signed [37:0] source_my;
  logic signed [37:0] source_my_cross;

  assign source_m0       = merge_copy[4] ? read_word[4][25:0] : {4'd0, segment_m0};
  assign source_mx       = merge_copy[4] ? $signed(read_word[4][63:26]) : 38'(segment_mx);
  assign source_my       = merge_copy[2] ? $signed(read_word[2][37:0]) : 38'(segment_my);
  assign source_my_cross = merge_copy[3] ? $signed(read_word[2][37:0]) : 38'(segment_my_cross);

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  logic               request_valid;
  logic signed [21:0] difference_x;
  logic signed [21:0] difference_y;
  logic signed [42:0] shifted_x;
  logic signed [42:0] m0_offset_y;
  logic [63:0]        write_word  [5];
  logic [63:0]        result_word [5];
  logic               hit [5];

  assign request_valid = issue_valid && issue_kind != KIND_CLOSE;

  linker_slice_square #(.AXIS(0)) u_slice0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .request_valid     (request_valid),
    .request_kind      (issue_kind),
    .request_forward   (issue_forward),
    .read_word         (read_word[0]),
    .segment_reference (segment_x0),
    .segment_second    (segment_mxx),
    .source_m0         (source_m0),
    .source_first      (source_mx),
    .difference        (difference_x),
    .term              (shifted_x),
    .write_word        (write_word[0]),
    .result_word       (result_word[0]),
    .hit               (hit[0])
  );

  linker_slice_square #(.AXIS(1)) u_slice1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .request_valid     (request_valid),
    .request_kind      (issue_kind),
    .request_forward   (issue_forward),
    .read_word         (read_word[1]),
    .segment_reference (segment_y0),
    .segment_second    (segment_myy),
    .source_m0         (source_m0),
    .source_first      (source_my),
    .difference        (difference_y),
    .term              (m0_offset_y),
    .write_word        (write_word[1]),
    .result_word       (result_word[1]),
    .hit               (hit[1])
  );

  linker_slice_first u_slice2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_valid   (request_valid),
    .request_kind    (issue_kind),
    .request_forward (issue_forward),
    .request_tag     (issue_tag),
    .read_word       (read_word[2]),
    .segment_my      (segment_my),
    .segment_count   (segment_count),
    .m0_offset       (m0_offset_y),
    .write_word      (write_word[2]),
    .result_word     (result_word[2]),
    .hit             (hit[2])
  );

  linker_slice_cross u_slice3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_valid   (request_valid),
    .request_kind    (issue_kind),
    .request_forward (issue_forward),
    .read_word       (read_word[3]),
    .segment_mxy     (segment_mxy),
    .segment_peak    (segment_peak),
    .segment_sat     (segment_sat),
    .segment_ovf     (segment_ovf),
    .segment_join    (segment_join),
    .source_my       (source_my_cross),
    .difference_x    (difference_x),
    .difference_y    (difference_y),
    .shifted_x       (shifted_x),
    .hit_others      (hit[0] || hit[1] || hit[2] || hit[4]),
    .write_word      (write_word[3]),
    .result_word     (result_word[3])
  );

  linker_slice_zero u_slice4 (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_valid   (request_valid),
    .request_kind    (issue_kind),
    .request_forward (issue_forward),
    .read_word       (read_word[4]),
    .segment_m0      (segment_m0),
    .source_term     (shifted_x),
    .write_word      (write_word[4]),
    .result_word     (result_word[4]),
    .hit             (hit[4])
  );

  assign hit[3] = 1'b0;

  // Each slice saturates its exact sum at age 9 straight into the macro's data
  // pins, and the ovf bit of bank 3 takes the hits of every slice
  always_comb begin
    for (int b = 0; b < 5; b++) begin
      bank_wdata[b] = write_word[b];
    end
  end

  logic [319:0] result_words;
  assign result_words = {bank_wdata[4], bank_wdata[3], bank_wdata[2], bank_wdata[1], bank_wdata[0]};

  // --------------------------------------------------------------------------
  // Close read, in the record layout
  // --------------------------------------------------------------------------
  assign close_valid = stage_valid[2] && stage_kind[2] == KIND_CLOSE;
  assign close_id    = stage_target[2];
  assign close_data  = {read_word[2][58:56], read_word[3][60:57], read_word[3][56:45], read_word[3][44:0],
                        read_word[1][63:44], read_word[1][43:0], read_word[0][63:44], read_word[0][43:0],
                        8'd0, read_word[2][55:48], read_word[2][47:38], read_word[2][37:0],
                        read_word[4][63:26], read_word[4][25:0]};

endmodule
