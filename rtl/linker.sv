// ----------------------------------------------------------------------------
// linker.sv : track linker, walker, free IDs and close path
// ----------------------------------------------------------------------------
module linker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [23:0]  cfg_tolerance,

  input  logic         seg_valid,
  input  logic [23:0]  seg_start,
  input  logic [23:0]  seg_end,
  input  logic [20:0]  seg_x0,
  input  logic [20:0]  seg_y0,
  input  logic [21:0]  seg_m0,
  input  logic [33:0]  seg_mx,
  input  logic [33:0]  seg_my,
  input  logic [43:0]  seg_mxx,
  input  logic [43:0]  seg_myy,
  input  logic [44:0]  seg_mxy,
  input  logic [11:0]  seg_peak,
  input  logic [9:0]   seg_count,
  input  logic         seg_sat,
  input  logic         seg_ovf,
  input  logic         seg_join,
  input  logic         rev_valid,
  input  logic [23:0]  hz_angle,
  input  logic         hz_valid,

  output logic         cls_valid,
  input  logic         cls_ready,
  output logic [8:0]   cls_id,
  output logic [319:0] cls_obj,

  output logic [31:0]  cnt_segments,
  output logic [15:0]  cnt_drop_queue,
  output logic [15:0]  cnt_drop_nofree,
  output logic [15:0]  cnt_drop_table,
  output logic [15:0]  cnt_drop_close,
  output logic [15:0]  cnt_drop_seam,
  output logic         linker_ready
);

  localparam logic [1:0] KIND_ALLOC  = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_MERGE  = 2'd2;
  localparam logic [1:0] KIND_CLOSE  = 2'd3;

  localparam logic [1:0] WORD_FREE     = 2'b00;
  localparam logic [1:0] WORD_ROOT     = 2'b01;
  localparam logic [1:0] WORD_ABSORBED = 2'b10;

  localparam int CONTROL = 50;
  localparam int PAYLOAD = 290;

  // --------------------------------------------------------------------------
  // Token queue
  // --------------------------------------------------------------------------
  logic               queue_push;
  logic [CONTROL-1:0] queue_push_control;
  logic [PAYLOAD-1:0] queue_push_payload;
  logic               queue_pop;
  logic               queue_claim;
  logic [CONTROL-1:0] queue_head;
  logic [1:0]         queue_head_slot;
  logic [CONTROL-1:0] queue_second;
  logic               queue_several;
  logic               queue_empty;
  logic               queue_full;
  logic [PAYLOAD-1:0] slot_payload [4];
  logic               release_valid;
  logic [1:0]         release_slot;
  logic               rev_pending;
  logic               drop_queue_event;

  linker_queue #(.CONTROL(CONTROL), .PAYLOAD(PAYLOAD)) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (queue_push),
    .push_control  (queue_push_control),
    .push_payload  (queue_push_payload),
    .pop           (queue_pop),
    .claim         (queue_claim),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .head          (queue_head),
    .head_slot     (queue_head_slot),
    .second        (queue_second),
    .empty         (queue_empty),
    .several       (queue_several),
    .full          (queue_full),
    .slot_payload  (slot_payload)
  );

  // An index token that finds the queue full waits in rev_pending and goes in first.
  // The payload of an index token is not used.
  assign queue_push_control = {rev_pending || rev_valid, seg_join, seg_end, seg_start};
  assign queue_push_payload = {seg_join, seg_ovf, seg_sat, seg_count, seg_peak, seg_mxy, seg_myy,
                               seg_mxx, seg_my, seg_mx, seg_m0, seg_y0, seg_x0};

  always_comb begin
    queue_push       = 1'b0;
    drop_queue_event = 1'b0;
    if (rev_pending) begin
      queue_push       = !queue_full;
      drop_queue_event = seg_valid;
    end else if (rev_valid) begin
      queue_push = !queue_full;
    end else if (seg_valid) begin
      queue_push       = !queue_full;
      drop_queue_event = queue_full;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rev_pending <= 1'b0;
    end else if (rev_pending) begin
      rev_pending <= queue_full;
    end else begin
      rev_pending <= rev_valid && queue_full;
    end
  end

  logic        head_rev;
  logic        head_join;
  logic [23:0] head_end;
  logic [23:0] head_start;

  assign {head_rev, head_join, head_end, head_start} = queue_head;

  // Horizon, zero in the cycle after an index token
  logic [23:0] horizon_angle;
  logic        horizon_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizon_angle <= '0;
      horizon_valid <= 1'b0;
    end else begin
      horizon_angle <= rev_valid ? 24'd0 : hz_angle;
      horizon_valid <= hz_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Controller state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ALLOC,
    STATE_UPDATE,
    STATE_MERGE,
    STATE_STORE
  } state_t;

  typedef enum logic [1:0] {
    LOADER_IDLE,
    LOADER_READ,
    LOADER_WAIT,
    LOADER_CHECK
  } loader_t;

  typedef enum logic [2:0] {
    SWEEPER_FETCH,
    SWEEPER_WAIT,
    SWEEPER_HOLD,
    SWEEPER_FREE,
    SWEEPER_RELEASE
  } sweeper_t;

  state_t     state;
  loader_t    loader;
  sweeper_t   sweeper;
  logic [2:0] revolution_tag;
  logic [2:0] sweeps_owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linker_ready <= 1'b0;
    end else begin
      linker_ready <= 1'b1;
    end
  end

  function automatic logic [2:0] tag_age(input logic [2:0] current, input logic [2:0] tag);
    tag_age = current - tag;
  endfunction

  // --------------------------------------------------------------------------
  // Segment tables
  // --------------------------------------------------------------------------
  logic        current_select;
  logic [9:0]  current_count;
  logic [9:0]  previous_count;
  logic [9:0]  read_index;
  logic        fill_busy;
  logic        fill_capture;
  logic        peek_valid;
  logic [23:0] peek_start;
  logic [23:0] peek_end;
  logic [8:0]  peek_id;
  logic [8:0]  peek_index;
  logic        fill_read;
  logic        store_now;
  logic [63:0] store_entry;
  logic [63:0] table_rdata [2];
  logic        table_enable [2];
  logic        table_write  [2];
  logic [8:0]  table_address [2];

  for (genvar t = 0; t < 2; t++) begin : g_table
    assign table_enable[t]  = (current_select == t) ? store_now : fill_read;
    assign table_write[t]   = (current_select == t);
    assign table_address[t] = (current_select == t) ? current_count[8:0] : read_index[8:0];
  end

  sram_sp_512x64 u_seg0 (
    .clk   (clk),
    .en    (table_enable[0]),
    .we    (table_write[0]),
    .addr  (table_address[0]),
    .wdata (store_entry),
    .rdata (table_rdata[0])
  );

  sram_sp_512x64 u_seg1 (
    .clk   (clk),
    .en    (table_enable[1]),
    .we    (table_write[1]),
    .addr  (table_address[1]),
    .wdata (store_entry),
    .rdata (table_rdata[1])
  );

  logic        loader_busy;
  logic        more_entries;
  logic [23:0] load_start_angle;
  logic [23:0] load_end_angle;
  logic load_take;
  logic swap_now;

  assign loader_busy  = (loader != LOADER_IDLE);
  assign more_entries = peek_valid || fill_busy || fill_capture || loader_busy || (read_index != previous_count);

  // The next read goes out with the take of the look-ahead entry, so the
  // pin register costs no loader cycle
  assign fill_read = linker_ready && !fill_busy && !fill_capture && (!peek_valid || load_take)
                  && (read_index != previous_count);

  // Read registers at the table pins
  logic [56:0] table_word [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_word[0] <= '0;
      table_word[1] <= '0;
    end else begin
      table_word[0] <= table_rdata[0][56:0];
      table_word[1] <= table_rdata[1][56:0];
    end
  end

  // Look-ahead register. The read index steps in the cycle after its read,
  // which keeps the loader's decision out of the increment. Nothing reads the
  // index in that cycle, because no read can follow while fill_busy is set.
  logic        index_step;
  logic [56:0] previous_word;
  assign previous_word = current_select ? table_word[0] : table_word[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_busy    <= 1'b0;
      fill_capture <= 1'b0;
      peek_valid   <= 1'b0;
      peek_start   <= '0;
      peek_end     <= '0;
      peek_id      <= '0;
      peek_index   <= '0;
      read_index   <= '0;
      index_step   <= 1'b0;
    end else begin
      fill_busy    <= fill_read;
      fill_capture <= fill_busy;
      index_step   <= fill_read && !swap_now;
      if (fill_read) begin
        peek_index <= read_index[8:0];
      end
      if (index_step) begin
        read_index <= read_index + 10'd1;
      end
      if (fill_capture) begin
        peek_valid <= 1'b1;
        peek_start <= previous_word[23:0];
        peek_end   <= previous_word[47:24];
        peek_id    <= previous_word[56:48];
      end else if (load_take) begin
        peek_valid <= 1'b0;
      end
      if (swap_now) begin
        read_index <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window of previous-track entries
  // --------------------------------------------------------------------------
  logic [2:0]  window_count;
  logic [23:0] window_start    [4];
  logic [23:0] window_end      [4];
  logic        window_aged     [4];
  logic [2:0]  window_tag      [4];
  logic [8:0]  window_index    [4];
  logic [8:0]  window_root     [4];
  logic [2:0]  window_last_tag [4];
  logic [8:0]  window_last     [4];

  logic signed [26:0] tolerance;
  logic signed [26:0] frame_start [4];
  logic signed [26:0] frame_end   [4];
  assign tolerance = $signed({3'd0, cfg_tolerance});

  for (genvar w = 0; w < 4; w++) begin : g_frame
    assign frame_start[w] = $signed({3'd0, window_start[w]}) - (window_aged[w] ? 27'sh1000000 : 27'sd0);
    assign frame_end[w]   = $signed({3'd0, window_end[w]}) - (window_aged[w] ? 27'sh1000000 : 27'sd0);
  end

  // Horizon of the walker
  logic signed [26:0] horizon;
  logic               horizon_usable;

  always_comb begin
    horizon        = $signed({3'd0, horizon_angle});
    horizon_usable = horizon_valid;
    if (!queue_empty) begin
      horizon_usable = 1'b1;
      horizon        = head_rev ? 27'sh1000000 : $signed({3'd0, head_start});
    end
  end

  // --------------------------------------------------------------------------
  // Overlap and resolution flags, registered one cycle ahead
  // --------------------------------------------------------------------------
  // The flags of every window entry are compared against the head and against
  // the token behind it, so they are ready for whichever is the head in the
  // next cycle, and they follow the entries through a pop or a push. They are
  // stale for one cycle after a token enters an empty queue or the tables
  // swap, and the controller then waits. An empty queue's horizon is one cycle
  // old, which only delays a resolution that cannot change the records.
  logic signed [26:0] load_frame_start;
  logic signed [26:0] load_frame_end;
  logic signed [26:0] peek_frame_start;
  logic signed [26:0] candidate_horizon [2];
  logic signed [26:0] candidate_end     [2];
  logic               passed_now        [2][4];
  logic               overlaps_now      [2][4];
  logic               load_passed_now   [2];
  logic               load_overlaps_now [2];
  logic               peek_overlaps_now [2];
  logic               passed       [4];
  logic               overlaps     [4];
  logic               load_overlaps;
  logic               peek_overlaps;
  logic               peek_settled;
  logic               usable;
  logic               flags_fresh;
  logic               head_moves;
  logic               window_pop;
  logic               load_push;
  logic [1:0]         push_slot;

  assign load_frame_start     = $signed({3'd0, load_start_angle});
  assign load_frame_end       = $signed({3'd0, load_end_angle});
  assign peek_frame_start     = $signed({3'd0, peek_start});
  assign candidate_horizon[0] = horizon;
  assign candidate_end[0]     = $signed({3'd0, head_end});
  assign candidate_horizon[1] = queue_second[CONTROL-1] ? 27'sh1000000 : $signed({3'd0, queue_second[23:0]});
  assign candidate_end[1]     = $signed({3'd0, queue_second[47:24]});

  // The tolerance is applied once to each candidate rather than to every entry.
  // No sum leaves the 27-bit range, so the comparisons are unchanged.
  logic signed [26:0] reach_horizon [2];
  logic signed [26:0] reach_end     [2];

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    assign reach_horizon[c]     = candidate_horizon[c] - tolerance;
    assign reach_end[c]         = candidate_end[c] + tolerance;
    assign load_passed_now[c]   = load_frame_end < reach_horizon[c];
    assign load_overlaps_now[c] = load_frame_start <= reach_end[c];
    assign peek_overlaps_now[c] = peek_frame_start <= reach_end[c];
    for (genvar w = 0; w < 4; w++) begin : g_entry
      assign passed_now[c][w]   = frame_end[w] < reach_horizon[c];
      assign overlaps_now[c][w] = frame_start[w] <= reach_end[c];
    end
  end

  // The token behind the head becomes the head
  assign head_moves = queue_pop && queue_several;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 4; w++) begin
        passed[w]   <= 1'b0;
        overlaps[w] <= 1'b0;
      end
      load_overlaps <= 1'b0;
      peek_overlaps <= 1'b0;
      peek_settled  <= 1'b0;
      usable        <= 1'b0;
      flags_fresh   <= 1'b0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        if (load_push && push_slot == 2'(w)) begin
          passed[w]   <= load_passed_now[head_moves];
          overlaps[w] <= load_overlaps_now[head_moves];
        end else if (window_pop && w < 3) begin
          passed[w]   <= passed_now[head_moves][(w < 3) ? w + 1 : w];
          overlaps[w] <= overlaps_now[head_moves][(w < 3) ? w + 1 : w];
        end else begin
          passed[w]   <= passed_now[head_moves][w];
          overlaps[w] <= overlaps_now[head_moves][w];
        end
      end
      load_overlaps <= load_take ? peek_overlaps_now[head_moves] : load_overlaps_now[head_moves];
      peek_overlaps <= peek_overlaps_now[head_moves];
      peek_settled  <= !fill_capture;
      usable        <= horizon_usable;
      flags_fresh   <= !((queue_pop && !queue_several) || (queue_empty && queue_push) || swap_now);
    end
  end

  // --------------------------------------------------------------------------
  // Wrap entries: the first two entries of the current table, and the third
  // one for the overflow, at their angle plus a revolution
  // --------------------------------------------------------------------------
  // A wrap entry's flag is formed against the head and the token behind it as
  // the window's are. An entry stored in this cycle takes the flag of the head's
  // own start, which is the angle that it stores.
  logic        wrap_valid    [3];
  logic [23:0] wrap_start    [3];
  logic [8:0]  wrap_root     [2];
  logic [2:0]  wrap_last_tag [2];
  logic [8:0]  wrap_last     [2];
  logic        wrap_overlaps [3];
  logic        wrap_store    [3];
  logic        wrap_overflow;
  logic        wrap_old_now  [2][3];
  logic        wrap_new_now  [2];
  logic signed [26:0] wrap_key [3];
  logic signed [26:0] head_key;

  assign head_key = $signed({3'b001, head_start});

  for (genvar k = 0; k < 3; k++) begin : g_wrap
    assign wrap_key[k]   = $signed({3'b001, wrap_start[k]});
    assign wrap_store[k] = store_now && current_count == 10'(k);
  end

  for (genvar c = 0; c < 2; c++) begin : g_wrap_candidate
    assign wrap_new_now[c] = head_key <= reach_end[c];
    for (genvar k = 0; k < 3; k++) begin : g_entry
      assign wrap_old_now[c][k] = wrap_key[k] <= reach_end[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        wrap_overlaps[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        wrap_overlaps[k] <= !swap_now && (wrap_store[k] ? wrap_new_now[head_moves]
                                                        : wrap_valid[k] && wrap_old_now[head_moves][k]);
      end
    end
  end

  logic head_resolvable;
  logic head_closes;
  assign head_resolvable = flags_fresh && (window_count != 3'd0) && usable && passed[0];
  assign head_closes = (window_last_tag[0] == window_tag[0]) && (window_last[0] == window_index[0]);

  // A head entry that closes nothing may leave the window in the cycle of the decision
  logic second_resolvable;
  logic pass_head;
  logic [2:0] window_effective;
  assign second_resolvable = (window_count > 3'd1) && usable && passed[1];
  assign pass_head = head_resolvable && !head_closes && !second_resolvable && !queue_empty && !head_rev;
  assign window_effective = window_count - {2'd0, pass_head};

  // --------------------------------------------------------------------------
  // Matching of the queue head
  // --------------------------------------------------------------------------
  logic       match [4];
  logic       window_complete;
  logic       overflow;

  for (genvar w = 0; w < 4; w++) begin : g_match
    assign match[w] = (w < window_count) && overlaps[w];
  end

  // The entry after the window is the one in the loader, else the look-ahead entry
  logic        next_known;
  logic        next_match;
  logic        window_all_match;

  assign next_known = loader_busy || (peek_valid && peek_settled);
  assign next_match = loader_busy ? load_overlaps : peek_overlaps;
  assign window_all_match = (window_effective == 3'd0) || match[window_count[1:0] - 2'd1];

  // Every entry that the head overlaps is in the window, and the overflow is known
  always_comb begin
    if (!window_all_match || !more_entries) begin
      window_complete = 1'b1;
    end else if (window_effective == 3'd4) begin
      window_complete = next_known;
    end else begin
      window_complete = next_known && !next_match;
    end
  end

  assign overflow = (window_effective == 3'd4) && match[3] && next_known && next_match;

  // Join state
  logic       join_valid;
  logic [8:0] join_id;
  logic [2:0] join_last_tag;
  logic [8:0] join_last;

  // Candidates, join first, then window roots in walk order, then wrap roots
  localparam int CANDIDATES = 7;

  logic       candidate_valid    [CANDIDATES];
  logic [8:0] candidate_id       [CANDIDATES];
  logic [2:0] candidate_last_tag [CANDIDATES];
  logic [8:0] candidate_last     [CANDIDATES];

  always_comb begin
    candidate_valid[0]    = head_join && join_valid;
    candidate_id[0]       = join_id;
    candidate_last_tag[0] = join_last_tag;
    candidate_last[0]     = join_last;
    for (int w = 0; w < 4; w++) begin
      candidate_valid[w+1]    = match[w] && !(w == 0 && pass_head);
      candidate_id[w+1]       = window_root[w];
      candidate_last_tag[w+1] = window_last_tag[w];
      candidate_last[w+1]     = window_last[w];
    end
    for (int k = 0; k < 2; k++) begin
      candidate_valid[k+5]    = wrap_overlaps[k];
      candidate_id[k+5]       = wrap_root[k];
      candidate_last_tag[k+5] = wrap_last_tag[k];
      candidate_last[k+5]     = wrap_last[k];
    end
  end

  assign wrap_overflow = wrap_overlaps[0] && wrap_overlaps[1] && wrap_overlaps[2];

  logic [8:0] root_id [CANDIDATES];
  logic [2:0] root_count;
  logic [2:0] latest_tag;
  logic [8:0] latest;

  // Distinct roots in order
  logic       distinct [CANDIDATES];
  logic [2:0] position [CANDIDATES];

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      distinct[k] = candidate_valid[k];
      for (int j = 0; j < k; j++) begin
        if (candidate_valid[j] && candidate_id[j] == candidate_id[k]) begin
          distinct[k] = 1'b0;
        end
      end
    end
    position[0] = '0;
    for (int k = 1; k < CANDIDATES; k++) begin
      position[k] = position[k-1] + {2'd0, distinct[k-1]};
    end
    root_count = position[CANDIDATES-1] + {2'd0, distinct[CANDIDATES-1]};
    for (int n = 0; n < CANDIDATES; n++) begin
      root_id[n] = '0;
      for (int k = n; k < CANDIDATES; k++) begin
        if (distinct[k] && position[k] == 3'(n)) begin
          root_id[n] = root_id[n] | candidate_id[k];
        end
      end
    end
  end

  // Newest last entry among the candidates, by a tree of pairwise choices. A
  // repeated root carries the same entry, so the repeats need not be removed.
  logic       best_valid [2*CANDIDATES-1];
  logic [2:0] best_age   [2*CANDIDATES-1];
  logic [2:0] best_tag   [2*CANDIDATES-1];
  logic [8:0] best_last  [2*CANDIDATES-1];

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      best_valid[k] = candidate_valid[k];
      best_age[k]   = tag_age(revolution_tag, candidate_last_tag[k]);
      best_tag[k]   = candidate_last_tag[k];
      best_last[k]  = candidate_last[k];
    end
    for (int n = CANDIDATES; n < 2 * CANDIDATES - 1; n++) begin
      int  a;
      int  b;
      logic take_b;
      a      = 2 * (n - CANDIDATES);
      b      = a + 1;
      take_b = best_valid[b] && (!best_valid[a] || best_age[b] < best_age[a]
                                 || (best_age[b] == best_age[a] && best_last[b] > best_last[a]));
      best_valid[n] = best_valid[a] || best_valid[b];
      best_age[n]   = take_b ? best_age[b] : best_age[a];
      best_tag[n]   = take_b ? best_tag[b] : best_tag[a];
      best_last[n]  = take_b ? best_last[b] : best_last[a];
    end
    latest_tag = best_valid[2*CANDIDATES-2] ? best_tag[2*CANDIDATES-2] : 3'd0;
    latest     = best_valid[2*CANDIDATES-2] ? best_last[2*CANDIDATES-2] : 9'd0;
  end

  // Registered decision
  logic [8:0] survivor;
  logic [8:0] absorbed [CANDIDATES-1];
  logic [2:0] merge_count;
  logic [2:0] merge_index;
  logic       table_full;
  logic [2:0] unstored_tag;
  logic [8:0] unstored_last;

  // --------------------------------------------------------------------------
  // Free IDs: never used ones, then a stack fed through the quarantine
  // --------------------------------------------------------------------------
  // The stack keeps its top in registers and the rest linked through free link
  // words. An ID leaves the quarantine only after four later releases, by which
  // time its close read has been issued, so reuse rarely waits for the finisher.
  logic [9:0] free_count;
  logic [9:0] fresh_next;
  logic [8:0] quarantine [4];
  logic [2:0] quarantine_level;
  logic [8:0] cache [4];
  logic [2:0] cache_count;
  logic [8:0] memory_top;
  logic [9:0] memory_count;
  logic       memory_top_valid;
  logic       fill_1;
  logic       fill_2;
  logic       fill_issue;
  logic       spill_issue;
  logic       release_now;
  logic [8:0] release_id;
  logic       release_room;
  logic       retire_room;
  logic       close_release;
  logic       retire_now;
  logic       cache_push;
  logic       cache_pop;
  logic       quarantine_pop;
  logic       alloc_now;
  logic       alloc_known;
  logic [8:0] alloc_id;
  logic       alloc_in_close_queue;

  // A retired ID goes straight to the stack top, since no close read is pending for it
  assign release_room = (quarantine_level != 3'd4) || (cache_count != 3'd4);
  assign retire_room  = cache_count != 3'd4;
  assign cache_push   = (close_release && quarantine_level == 3'd4) || retire_now;

  // Source of the next allocation
  always_comb begin
    alloc_known    = 1'b1;
    alloc_id       = fresh_next[8:0];
    quarantine_pop = 1'b0;
    cache_pop      = 1'b0;
    if (!fresh_next[9]) begin
      alloc_id = fresh_next[8:0];
    end else if (cache_count != 3'd0) begin
      alloc_id  = cache[0];
      cache_pop = 1'b1;
    end else if (memory_count != 10'd0) begin
      alloc_known = 1'b0;
    end else begin
      alloc_id       = quarantine[0];
      quarantine_pop = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Close queue and close path
  // --------------------------------------------------------------------------
  logic [8:0] close_queue [4];
  logic [1:0] close_read_pointer;
  logic [1:0] close_write_pointer;
  logic [2:0] close_level;
  logic [1:0] close_inflight;
  logic       close_push;
  logic [8:0] close_push_id;
  logic       close_issue;
  logic [8:0] close_head;

  // Both sources that can hold a closed ID are compared with the close queue
  // at once, and the source then selects. A never used ID is never queued.
  logic cache_in_close_queue;
  logic quarantine_in_close_queue;

  always_comb begin
    cache_in_close_queue      = 1'b0;
    quarantine_in_close_queue = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if ({1'b0, 2'(k) - close_read_pointer} < close_level) begin
        if (close_queue[k] == cache[0]) begin
          cache_in_close_queue = 1'b1;
        end
        if (close_queue[k] == quarantine[0]) begin
          quarantine_in_close_queue = 1'b1;
        end
      end
    end
  end

  assign alloc_in_close_queue = (cache_pop && cache_in_close_queue)
                             || (quarantine_pop && quarantine_in_close_queue);

  // --------------------------------------------------------------------------
  // Bank pipeline
  // --------------------------------------------------------------------------
  logic         issue_valid;
  logic [1:0]   issue_kind;
  logic [8:0]   issue_target;
  logic [8:0]   issue_source;
  logic         issue_forward;
  logic         control_issue;
  logic [1:0]   control_kind;
  logic [8:0]   control_target;
  logic [8:0]   control_source;
  logic         busy_control;
  logic         busy_close;
  logic         write_next;
  logic         close_valid;
  logic [8:0]   close_id;
  logic [319:0] close_data;
  logic         last_op_valid;
  logic [8:0]   last_op_target;
  logic [8:0]   hazard_id;
  logic         hazard_forward;
  logic         decide_now;
  logic         merge_now;

  assign issue_valid   = control_issue || close_issue;
  assign issue_kind    = control_issue ? control_kind : KIND_CLOSE;
  assign issue_target  = control_issue ? control_target : close_head;
  assign issue_source  = control_issue ? control_source : close_head;
  assign issue_forward = control_issue && control_kind != KIND_ALLOC && last_op_valid
                      && (last_op_target == issue_target);

  // The survivor of the segment is the hazard ID, except a merge, which checks
  // its absorbed ID. The ID is registered for the step that uses it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hazard_id <= '0;
    end else if (decide_now) begin
      hazard_id <= root_id[0];
    end else if (state == STATE_UPDATE && control_issue) begin
      hazard_id <= absorbed[0];
    end else if (merge_now) begin
      hazard_id <= absorbed[merge_index + 3'd1];
    end
  end
  assign hazard_forward = last_op_valid && (last_op_target == hazard_id);

  linker_banks #(.PAYLOAD(PAYLOAD)) u_banks (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue_valid   (issue_valid),
    .issue_kind    (issue_kind),
    .issue_target  (issue_target),
    .issue_source  (issue_source),
    .issue_forward (issue_forward),
    .issue_slot    (queue_head_slot),
    .issue_tag     (revolution_tag),
    .slot_payload  (slot_payload),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .query_a       (hazard_id),
    .busy_a        (busy_control),
    .query_b       (close_head),
    .busy_b        (busy_close),
    .write_next    (write_next),
    .close_valid   (close_valid),
    .close_id      (close_id),
    .close_data    (close_data)
  );

  // A record is offered straight from the read register and held, in two output
  // registers, only while the finisher waits. The next close read starts without
  // waiting for room. A record that arrives while both are full is discarded and
  // read again, which is safe because the ID stays in the close queue until its
  // record is taken in.
  logic         hold_valid;
  logic [8:0]   hold_id;
  logic         spare_valid;
  logic [8:0]   spare_id;
  logic         close_accept;

  assign cls_valid    = hold_valid || close_valid;
  assign cls_id       = hold_valid ? hold_id : close_id;
  assign close_accept = close_valid && (!spare_valid || cls_ready);
  assign close_head   = close_queue[close_read_pointer + {1'b0, close_accept}];
  assign close_issue  = !control_issue && (close_level > {2'd0, close_accept})
                     && (close_inflight == {1'b0, close_valid}) && !busy_close
                    && !write_next;

  // --------------------------------------------------------------------------
  // Link memory, shared by controller, free stack, sweeper and loader
  // --------------------------------------------------------------------------
  logic        link_enable;
  logic        link_write;
  logic [8:0]  link_address;
  logic [15:0] link_wdata;
  logic [15:0] link_rdata;
  logic [15:0] link_word;
  logic        control_link;
  logic [8:0]  control_link_address;
  logic [15:0] control_link_wdata;
  logic        sweeper_link;
  logic        sweeper_link_write;
  logic [8:0]  sweeper_link_address;
  logic [15:0] sweeper_link_wdata;
  logic        loader_link;
  logic [8:0]  lookup_id;
  logic [8:0]  sweep_pointer;

  // The loader goes ahead of the free stack and the sweeper unless the controller waits on them
  logic sweeper_request;
  logic sweeper_urgent;
  logic fill_wanted;
  logic fill_urgent;
  logic spill_wanted;
  logic spill_urgent;
  logic loader_request;
  logic loader_early;
  logic port_urgent;
  logic sweeper_ahead;

  // The sweeper reads its next word ahead of the loader, so that the step of the
  // next segment finds its word held and a close need not wait for the read
  assign sweeper_ahead = sweeper_request && (sweeper == SWEEPER_FETCH);

  // The stack registers move only in cycles without a possible release, judged from
  // registers alone, to keep the controller's decision off this path
  logic release_possible;

  assign release_possible = (state == STATE_IDLE && window_count != 3'd0 && head_closes
                             && release_room) || (sweeper == SWEEPER_RELEASE && retire_room);
  assign fill_wanted    = fresh_next[9] && (memory_count != 10'd0) && memory_top_valid
                       && !release_possible && (cache_count <= 3'd1);
  assign fill_urgent    = fill_wanted && (cache_count == 3'd0) && (state == STATE_ALLOC);
  assign spill_wanted   = memory_top_valid && !release_possible && (cache_count == 3'd4);
  assign spill_urgent   = spill_wanted && (quarantine_level == 3'd4 || sweeper == SWEEPER_RELEASE);
  assign sweeper_urgent = sweeper_request && (sweeps_owed != 3'd0)
                       && ((state == STATE_ALLOC) || (head_resolvable && head_closes)
                           || (!queue_empty && head_rev));
  assign loader_request = (loader == LOADER_READ) || load_take;
  assign port_urgent    = fill_urgent || spill_urgent || sweeper_urgent || sweeper_ahead;

  // The free stack takes the port only in cycles that the controller cannot
  // use, judged from registers, to keep the hazard check off the stack's path.
  // The controller never writes a link in the idle state, nor in an
  // allocation that waits for a fill. The loader's request is taken wide.
  assign loader_early = (loader == LOADER_READ)
                     || (peek_valid && (loader == LOADER_IDLE || loader == LOADER_CHECK));
  assign fill_issue   = fill_wanted
                     && (fill_urgent || (state == STATE_IDLE && !port_urgent && !loader_early));
  assign spill_issue  = spill_wanted && state == STATE_IDLE
                     && (spill_urgent || (!port_urgent && !loader_early));
  assign loader_link  = !control_link && !port_urgent && loader_request;
  assign sweeper_link = !control_link && sweeper_request && !fill_urgent && !spill_urgent
                     && (sweeper_urgent || sweeper_ahead || (!loader_request && !fill_wanted && !spill_wanted));
  assign link_enable  = control_link || sweeper_link || loader_link || fill_issue || spill_issue;
  assign link_write   = control_link || spill_issue || (sweeper_link && sweeper_link_write);

  always_comb begin
    if (control_link) begin
      link_address = control_link_address;
      link_wdata   = control_link_wdata;
    end else if (fill_issue) begin
      link_address = memory_top;
      link_wdata   = '0;
    end else if (spill_issue) begin
      link_address = cache[cache_count[1:0] - 2'd1];
      link_wdata   = {WORD_FREE, 5'd0, memory_top};
    end else if (sweeper_link) begin
      link_address = sweeper_link_address;
      link_wdata   = sweeper_link_wdata;
    end else begin
      link_address = (loader == LOADER_READ) ? lookup_id : peek_id;
      link_wdata   = '0;
    end
  end

  sram_sp_512x16 u_link (
    .clk   (clk),
    .en    (link_enable),
    .we    (link_write),
    .addr  (link_address),
    .wdata (link_wdata),
    .rdata (link_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_word <= '0;
      fill_1    <= 1'b0;
      fill_2    <= 1'b0;
    end else begin
      link_word <= link_rdata;
      fill_1    <= fill_issue;
      fill_2    <= fill_1;
    end
  end

  // --------------------------------------------------------------------------
  // Free-ID registers
  // --------------------------------------------------------------------------
  // A release and an allocation from the stack or the quarantine never meet in
  // one cycle, because both wait for the sweeps owed once the fresh IDs are gone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count       <= 10'd512;
      fresh_next       <= '0;
      quarantine_level <= '0;
      cache_count      <= '0;
      memory_top       <= '0;
      memory_count     <= '0;
      memory_top_valid <= 1'b1;
      for (int k = 0; k < 4; k++) begin
        quarantine[k] <= '0;
        cache[k]      <= '0;
      end
    end else begin
      free_count <= free_count + {9'd0, release_now} - {9'd0, alloc_now};

      // Never used IDs
      if (alloc_now && !fresh_next[9]) begin
        fresh_next <= fresh_next + 10'd1;
      end

      // Quarantine, of closed IDs only
      if (close_release && quarantine_level == 3'd4) begin
        for (int k = 0; k < 3; k++) begin
          quarantine[k] <= quarantine[k+1];
        end
        quarantine[3] <= release_id;
      end else if (close_release) begin
        quarantine[quarantine_level[1:0]] <= release_id;
        quarantine_level <= quarantine_level + 3'd1;
      end else if (alloc_now && quarantine_pop) begin
        for (int k = 0; k < 3; k++) begin
          quarantine[k] <= quarantine[k+1];
        end
        quarantine_level <= quarantine_level - 3'd1;
      end

      // Stack top in registers, top at entry 0
      if (cache_push) begin
        cache[0] <= retire_now ? sweep_pointer : quarantine[0];
        for (int k = 1; k < 4; k++) begin
          cache[k] <= cache[k-1];
        end
        cache_count <= cache_count + 3'd1;
      end else if (alloc_now && cache_pop) begin
        for (int k = 0; k < 3; k++) begin
          cache[k] <= cache[k+1];
        end
        cache_count <= cache_count - 3'd1;
      end else if (fill_issue) begin
        cache[cache_count[1:0]] <= memory_top;
        cache_count <= cache_count + 3'd1;
      end else if (spill_issue) begin
        cache_count <= cache_count - 3'd1;
      end

      // Stack below the registers, linked through free link words
      if (fill_issue) begin
        memory_count     <= memory_count - 10'd1;
        memory_top_valid <= 1'b0;
      end else if (spill_issue) begin
        memory_count <= memory_count + 10'd1;
        memory_top   <= cache[cache_count[1:0] - 2'd1];
      end
      if (fill_2) begin
        memory_top       <= link_word[8:0];
        memory_top_valid <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Loader: root lookup of the look-ahead entry
  // --------------------------------------------------------------------------
  logic [8:0]  load_index;
  logic        load_retry;
  logic        load_stale;

  assign load_stale = load_retry || (control_link && control_link_address == lookup_id);
  assign load_push  = (loader == LOADER_CHECK) && !load_stale && (link_word[15:14] != WORD_ABSORBED);

  // The next entry is taken when the loader is idle, or as the current one is pushed
  always_comb begin
    load_take = 1'b0;
    if (peek_valid) begin
      if (loader == LOADER_IDLE) begin
        load_take = (window_count != 3'd4);
      end else if (load_push) begin
        load_take = (window_count < 3'd3);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loader           <= LOADER_IDLE;
      lookup_id        <= '0;
      load_start_angle <= '0;
      load_end_angle   <= '0;
      load_index       <= '0;
      load_retry       <= 1'b0;
    end else begin
      if (loader_link) begin
        load_retry <= 1'b0;
      end
      if (load_take) begin
        lookup_id        <= peek_id;
        load_start_angle <= peek_start;
        load_end_angle   <= peek_end;
        load_index       <= peek_index;
      end
      case (loader)
        LOADER_READ: begin
          if (loader_link) begin
            loader <= LOADER_WAIT;
          end
        end

        LOADER_WAIT: begin
          if (control_link && control_link_address == lookup_id) begin
            load_retry <= 1'b1;
          end
          loader <= LOADER_CHECK;
        end

        LOADER_CHECK: begin
          // A link written after the read is read again
          if (load_stale) begin
            loader <= LOADER_READ;
          end else if (link_word[15:14] == WORD_ABSORBED) begin
            lookup_id <= link_word[8:0];
            loader    <= LOADER_READ;
          end else if (load_take && loader_link) begin
            loader <= LOADER_WAIT;
          end else if (load_take) begin
            loader <= LOADER_READ;
          end else begin
            loader <= LOADER_IDLE;
          end
        end

        default: begin
          if (load_take && loader_link) begin
            loader <= LOADER_WAIT;
          end else if (load_take) begin
            loader <= LOADER_READ;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Sweeper: one link word per plain segment, retires absorbed IDs
  // --------------------------------------------------------------------------
  // The next word is read ahead and held. A held word can only change by a
  // controller write, and the sweeper then holds the written word. A write
  // while the read is in flight makes it read again. Words of IDs that were
  // never allocated have never been written and are ignored.
  logic        sweep_first;
  logic        sweep_stale;
  logic [15:0] sweep_word;
  logic [15:0] sweep_data;
  logic        sweep_written;
  logic        sweep_finish;
  logic        retire_ripe;

  assign sweep_written = control_link && (control_link_address == sweep_pointer);
  assign sweep_data    = sweep_first ? link_word : sweep_word;
  assign retire_ripe   = (sweep_data[15:14] == WORD_ABSORBED)
                      && (tag_age(revolution_tag, sweep_data[11:9]) >= 3'd3)
                      && ({1'b0, sweep_pointer} < fresh_next);

  always_comb begin
    sweeper_request      = 1'b0;
    sweeper_link_write   = 1'b0;
    sweeper_link_address = sweep_pointer;
    sweeper_link_wdata   = '0;
    sweep_finish         = 1'b0;
    case (sweeper)
      SWEEPER_FETCH: begin
        sweeper_request = linker_ready;
      end
      SWEEPER_HOLD: begin
        sweep_finish = (sweeps_owed != 3'd0) && !sweep_stale && !sweep_written && !retire_ripe;
      end
      SWEEPER_FREE: begin
        sweeper_request      = 1'b1;
        sweeper_link_write   = 1'b1;
        sweeper_link_wdata   = {WORD_FREE, 14'd0};
      end
      SWEEPER_RELEASE: begin
        sweep_finish = retire_room;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeper       <= SWEEPER_FETCH;
      sweep_pointer <= '0;
      sweep_first   <= 1'b0;
      sweep_stale   <= 1'b0;
      sweep_word    <= '0;
    end else begin
      sweep_first <= 1'b0;
      if (sweeper == SWEEPER_HOLD && sweep_written) begin
        sweep_word <= control_link_wdata;
      end else if (sweep_first) begin
        sweep_word <= link_word;
      end
      if (sweep_finish) begin
        sweep_pointer <= sweep_pointer + 9'd1;
      end
      case (sweeper)
        SWEEPER_FETCH: begin
          if (sweeper_link && linker_ready) begin
            sweep_stale <= 1'b0;
            sweeper     <= SWEEPER_WAIT;
          end
        end
        SWEEPER_WAIT: begin
          if (sweep_written) begin
            sweep_stale <= 1'b1;
          end
          sweep_first <= 1'b1;
          sweeper     <= SWEEPER_HOLD;
        end
        SWEEPER_HOLD: begin
          if (sweep_stale) begin
            sweeper <= SWEEPER_FETCH;
          end else if (sweep_written) begin
            sweeper <= SWEEPER_HOLD;
          end else if (sweeps_owed != 3'd0 && retire_ripe) begin
            sweeper <= SWEEPER_FREE;
          end else if (sweeps_owed != 3'd0) begin
            sweeper <= SWEEPER_FETCH;
          end
        end
        SWEEPER_FREE: begin
          if (sweeper_link) begin
            sweeper <= SWEEPER_RELEASE;
          end
        end
        SWEEPER_RELEASE: begin
          if (sweep_finish) begin
            sweeper <= SWEEPER_FETCH;
          end
        end
        default: begin
          sweeper <= SWEEPER_FETCH;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------
  logic       resolve_now;
  logic       force_now;
  logic       alloc_drop_nofree;
  logic       alloc_drop_table;
  logic       store_step;
  logic       segment_done;
  logic       sweep_due;
  logic       close_blocked;
  logic       datapath_last;
  logic       last_merge;

  // Each shift product takes two cycles of its multiplier, so a datapath
  // operation is never requested in the cycle after another one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_last <= 1'b0;
    end else begin
      datapath_last <= control_issue;
    end
  end

  assign last_merge  = merge_index + 3'd1 == merge_count;
  assign queue_claim = control_issue && control_kind != KIND_MERGE;

  // Free-ID events wait for the sweeps owed by earlier segments, except a step that
  // ends in this cycle on a held word that releases nothing. A close also waits for
  // room in the close queue, and is dropped only once the token queue is full.
  // A write to the held word in this cycle only delays the step by a cycle, and a
  // written word never retires, so the check leaves the write out.
  logic sweeps_clear;
  logic hold_ends;
  assign hold_ends     = sweeper == SWEEPER_HOLD && sweeps_owed != 3'd0 && !sweep_stale && !retire_ripe;
  assign sweeps_clear  = sweeps_owed == {2'd0, hold_ends};
  assign close_blocked = head_closes && (!sweeps_clear || !release_room
                                         || (close_level == 3'd4 && !queue_full));

  always_comb begin
    resolve_now          = 1'b0;
    force_now            = 1'b0;
    decide_now           = 1'b0;
    swap_now             = 1'b0;
    alloc_drop_nofree    = 1'b0;
    alloc_drop_table     = 1'b0;
    alloc_now            = 1'b0;
    merge_now            = 1'b0;
    store_step           = 1'b0;
    segment_done         = 1'b0;
    sweep_due            = 1'b0;
    control_issue        = 1'b0;
    control_kind         = KIND_UPDATE;
    control_target       = survivor;
    control_source       = survivor;
    control_link         = 1'b0;
    control_link_address = '0;
    control_link_wdata   = '0;
    store_now            = 1'b0;
    store_entry          = {7'd0, survivor, head_end, head_start};
    queue_pop            = 1'b0;

    case (state)
      STATE_IDLE: begin
        if (!flags_fresh) begin
          // stale flags, wait
        end else if (head_resolvable && !(pass_head && window_complete && sweeps_owed < 3'd6)) begin
          resolve_now = !close_blocked;
        end else if (!queue_empty && head_rev) begin
          if (window_count == 3'd4 && more_entries) begin
            force_now = !close_blocked;
          end else if (!more_entries && sweeps_clear) begin
            swap_now  = 1'b1;
            queue_pop = 1'b1;
          end
        end else if (!queue_empty && window_complete && sweeps_owed < 3'd6) begin
          decide_now  = 1'b1;
          resolve_now = pass_head;
          sweep_due   = root_count == 3'd0 && fresh_next[9];
        end
      end

      STATE_ALLOC: begin
        // The segment's own sweep step comes first, as it can release an ID, which
        // matters once the fresh IDs are gone
        if (sweeps_clear || !fresh_next[9]) begin
          if (free_count == 10'd0) begin
            alloc_drop_nofree = 1'b1;
            segment_done      = 1'b1;
          end else if (table_full) begin
            alloc_drop_table = 1'b1;
            segment_done     = 1'b1;
            sweep_due        = !fresh_next[9];
          end else if (alloc_known && !alloc_in_close_queue && !datapath_last) begin
            alloc_now            = 1'b1;
            segment_done         = 1'b1;
            control_issue        = 1'b1;
            control_kind         = KIND_ALLOC;
            control_target       = alloc_id;
            control_link         = 1'b1;
            control_link_address = alloc_id;
            control_link_wdata   = {WORD_ROOT, 2'd0, revolution_tag, current_count[8:0]};
            store_now            = 1'b1;
            store_entry          = {7'd0, alloc_id, head_end, head_start};
          end
        end
      end

      STATE_UPDATE: begin
        if (!write_next && !datapath_last && (hazard_forward || !busy_control)) begin
          control_issue = 1'b1;
          if (merge_count == 3'd0) begin
            store_step   = 1'b1;
            segment_done = 1'b1;
            sweep_due    = 1'b1;
          end
        end
      end

      // The store fills the cycle that the spacing leaves between the update and
      // its first merge, so the root word of the survivor precedes every absorbed link
      STATE_STORE: begin
        store_step = 1'b1;
      end

      STATE_MERGE: begin
        if (!write_next && !datapath_last && !busy_control) begin
          merge_now            = 1'b1;
          control_issue        = 1'b1;
          control_kind         = KIND_MERGE;
          control_source       = absorbed[merge_index];
          control_link         = 1'b1;
          control_link_address = absorbed[merge_index];
          control_link_wdata   = {WORD_ABSORBED, 2'd0, revolution_tag, survivor};
          segment_done         = last_merge;
        end
      end

      default: begin
      end
    endcase

    // Store of the segment under the survivor
    if (store_step) begin
      control_link         = 1'b1;
      control_link_address = survivor;
      if (table_full) begin
        control_link_wdata = {WORD_ROOT, 2'd0, unstored_tag, unstored_last};
      end else begin
        control_link_wdata = {WORD_ROOT, 2'd0, revolution_tag, current_count[8:0]};
        store_now          = 1'b1;
        store_entry        = {7'd0, survivor, head_end, head_start};
      end
    end

    if (segment_done) begin
      queue_pop = 1'b1;
    end
  end

  // Release of a closed or retired ID
  assign close_release = (resolve_now || force_now) && head_closes;
  assign retire_now    = sweeper == SWEEPER_RELEASE && sweep_finish;
  assign release_now   = close_release || retire_now;
  assign release_id    = window_root[0];

  // --------------------------------------------------------------------------
  // Controller registers
  // --------------------------------------------------------------------------
  logic [15:0] drop_queue_count;
  logic [15:0] drop_nofree_count;
  logic [15:0] drop_table_count;
  logic [15:0] drop_close_count;
  logic [15:0] drop_seam_count;
  logic [31:0] segment_count;

  function automatic logic [15:0] bump(input logic [15:0] value, input logic event_now);
    bump = (event_now && value != 16'hffff) ? value + 16'd1 : value;
  endfunction

  // A segment can overflow its window and its wrap entries at once
  function automatic logic [15:0] bump_two(input logic [15:0] value, input logic first,
                                           input logic second);
    logic [16:0] sum;
    sum      = {1'b0, value} + {16'd0, first} + {16'd0, second};
    bump_two = sum[16] ? 16'hffff : sum[15:0];
  endfunction

  logic [2:0] stored_tag;
  logic [8:0] stored_last;
  assign stored_tag  = table_full ? unstored_tag : revolution_tag;
  assign stored_last = table_full ? unstored_last : current_count[8:0];

  // Last entry of the survivor as its store set it, for the entries that a later merge renames
  logic [2:0] survivor_last_tag;
  logic [8:0] survivor_last;

  // Window and wrap roots and last entries after this cycle's merge or store
  logic [8:0] root_update          [4];
  logic [2:0] last_tag_update      [4];
  logic [8:0] last_update          [4];
  logic [8:0] wrap_root_update     [2];
  logic [2:0] wrap_last_tag_update [2];
  logic [8:0] wrap_last_update     [2];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      root_update[w]     = window_root[w];
      last_tag_update[w] = window_last_tag[w];
      last_update[w]     = window_last[w];
      if (merge_now && window_root[w] == absorbed[merge_index]) begin
        root_update[w]     = survivor;
        last_tag_update[w] = survivor_last_tag;
        last_update[w]     = survivor_last;
      end
      if (store_step && window_root[w] == survivor) begin
        last_tag_update[w] = stored_tag;
        last_update[w]     = stored_last;
      end
    end
    for (int k = 0; k < 2; k++) begin
      wrap_root_update[k]     = wrap_root[k];
      wrap_last_tag_update[k] = wrap_last_tag[k];
      wrap_last_update[k]     = wrap_last[k];
      if (merge_now && wrap_root[k] == absorbed[merge_index]) begin
        wrap_root_update[k]     = survivor;
        wrap_last_tag_update[k] = survivor_last_tag;
        wrap_last_update[k]     = survivor_last;
      end
      if (store_step && wrap_root[k] == survivor) begin
        wrap_last_tag_update[k] = stored_tag;
        wrap_last_update[k]     = stored_last;
      end
      if (wrap_store[k]) begin
        wrap_root_update[k]     = store_entry[56:48];
        wrap_last_tag_update[k] = revolution_tag;
        wrap_last_update[k]     = current_count[8:0];
      end
    end
  end

  // Window count after this cycle's pop and push
  logic [2:0] window_count_next;
  assign window_pop        = resolve_now || force_now;
  assign push_slot         = 2'(window_count - {2'd0, window_pop});
  assign window_count_next = window_count - {2'd0, window_pop} + {2'd0, load_push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= STATE_IDLE;
      revolution_tag  <= '0;
      sweeps_owed     <= '0;
      current_select  <= 1'b0;
      current_count   <= '0;
      previous_count  <= '0;
      window_count    <= '0;
      for (int w = 0; w < 4; w++) begin
        window_start[w]    <= '0;
        window_end[w]      <= '0;
        window_aged[w]     <= 1'b0;
        window_tag[w]      <= '0;
        window_index[w]    <= '0;
        window_root[w]     <= '0;
        window_last_tag[w] <= '0;
        window_last[w]     <= '0;
      end
      for (int k = 0; k < CANDIDATES - 1; k++) begin
        absorbed[k] <= '0;
      end
      join_valid      <= 1'b0;
      join_id         <= '0;
      join_last_tag   <= '0;
      join_last       <= '0;
      survivor        <= '0;
      merge_count     <= '0;
      merge_index     <= '0;
      table_full      <= 1'b0;
      unstored_tag    <= '0;
      unstored_last   <= '0;
      survivor_last_tag <= '0;
      survivor_last     <= '0;
      for (int k = 0; k < 3; k++) begin
        wrap_valid[k] <= 1'b0;
        wrap_start[k] <= '0;
      end
      for (int k = 0; k < 2; k++) begin
        wrap_root[k]     <= '0;
        wrap_last_tag[k] <= '0;
        wrap_last[k]     <= '0;
      end
      last_op_valid   <= 1'b0;
      last_op_target  <= '0;
      for (int k = 0; k < 4; k++) begin
        close_queue[k] <= '0;
      end
      close_read_pointer  <= '0;
      close_write_pointer <= '0;
      close_level         <= '0;
      close_inflight      <= '0;
      hold_valid          <= 1'b0;
      hold_id             <= '0;
      spare_valid         <= 1'b0;
      spare_id            <= '0;
      drop_queue_count    <= '0;
      drop_nofree_count   <= '0;
      drop_table_count    <= '0;
      drop_close_count    <= '0;
      drop_seam_count     <= '0;
      segment_count       <= '0;
    end else begin

      // Counters
      drop_queue_count  <= bump(drop_queue_count, drop_queue_event);
      drop_nofree_count <= bump(drop_nofree_count, alloc_drop_nofree);
      drop_table_count  <= bump(drop_table_count, alloc_drop_table || (store_step && table_full));
      drop_close_count  <= bump(drop_close_count, close_push && close_level == 3'd4);
      drop_seam_count   <= bump_two(drop_seam_count, force_now || (decide_now && overflow),
                                    decide_now && wrap_overflow);
      if (seg_valid && !rev_pending && !rev_valid && !queue_full) begin
        segment_count <= segment_count + 32'd1;
      end

      // Sweeps owed, one per plain or dropped segment
      sweeps_owed <= sweeps_owed + {2'd0, sweep_due} - {2'd0, sweep_finish};

      // Last datapath operation, for forwarding
      if (control_issue) begin
        last_op_valid  <= 1'b1;
        last_op_target <= control_target;
      end

      case (state)
        STATE_IDLE: begin
          if (decide_now) begin
            survivor <= root_id[0];
            for (int k = 0; k < CANDIDATES - 1; k++) begin
              absorbed[k] <= root_id[k+1];
            end
            merge_count   <= (root_count == 3'd0) ? 3'd0 : root_count - 3'd1;
            merge_index   <= '0;
            table_full    <= current_count[9];
            unstored_tag  <= latest_tag;
            unstored_last <= latest;
            if (root_count == 3'd0) begin
              state <= STATE_ALLOC;
            end else begin
              state <= STATE_UPDATE;
            end
          end
          if (swap_now) begin
            for (int w = 0; w < 4; w++) begin
              window_aged[w] <= 1'b1;
            end
            current_select <= !current_select;
            previous_count <= current_count;
            current_count  <= '0;
            revolution_tag <= revolution_tag + 3'd1;
          end
        end

        STATE_ALLOC: begin
          if (alloc_drop_nofree || alloc_drop_table) begin
            join_valid <= 1'b0;
            state      <= STATE_IDLE;
          end else if (alloc_now) begin
            current_count <= current_count + 10'd1;
            join_valid    <= 1'b1;
            join_id       <= alloc_id;
            join_last_tag <= revolution_tag;
            join_last     <= current_count[8:0];
            state         <= STATE_IDLE;
          end
        end

        STATE_UPDATE: begin
          if (control_issue) begin
            merge_index <= '0;
            if (merge_count == 3'd0) begin
              state <= STATE_IDLE;
            end else begin
              state <= STATE_STORE;
            end
          end
        end

        STATE_STORE: begin
          state <= STATE_MERGE;
        end

        STATE_MERGE: begin
          if (merge_now) begin
            merge_index <= merge_index + 3'd1;
            if (last_merge) begin
              state <= STATE_IDLE;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase

      // Wrap entries
      for (int k = 0; k < 3; k++) begin
        if (swap_now) begin
          wrap_valid[k] <= 1'b0;
        end else if (wrap_store[k]) begin
          wrap_valid[k] <= 1'b1;
          wrap_start[k] <= head_start;
        end
      end
      for (int k = 0; k < 2; k++) begin
        wrap_root[k]     <= wrap_root_update[k];
        wrap_last_tag[k] <= wrap_last_tag_update[k];
        wrap_last[k]     <= wrap_last_update[k];
      end

      // Store under the survivor
      if (store_step) begin
        survivor_last_tag <= stored_tag;
        survivor_last     <= stored_last;
        if (!table_full) begin
          current_count <= current_count + 10'd1;
        end
        join_valid    <= 1'b1;
        join_id       <= survivor;
        join_last_tag <= stored_tag;
        join_last     <= stored_last;
      end

      // Window: renames and last entries, then pop and push
      for (int w = 0; w < 4; w++) begin
        window_root[w]     <= root_update[w];
        window_last_tag[w] <= last_tag_update[w];
        window_last[w]     <= last_update[w];
      end
      if (window_pop) begin
        for (int w = 0; w < 3; w++) begin
          window_start[w]    <= window_start[w+1];
          window_end[w]      <= window_end[w+1];
          window_aged[w]     <= window_aged[w+1];
          window_tag[w]      <= window_tag[w+1];
          window_index[w]    <= window_index[w+1];
          window_root[w]     <= root_update[w+1];
          window_last_tag[w] <= last_tag_update[w+1];
          window_last[w]     <= last_update[w+1];
        end
      end
      if (load_push) begin
        window_start[push_slot]    <= load_start_angle;
        window_end[push_slot]      <= load_end_angle;
        window_aged[push_slot]     <= 1'b0;
        window_tag[push_slot]      <= revolution_tag - 3'd1;
        window_index[push_slot]    <= load_index;
        window_root[push_slot]     <= lookup_id;
        window_last_tag[push_slot] <= link_word[11:9];
        window_last[push_slot]     <= link_word[8:0];
      end
      window_count <= window_count_next;

      // Close of the resolved head
      if (window_pop && head_closes && join_valid && join_id == window_root[0]) begin
        join_valid <= 1'b0;
      end

      // Close queue
      if (close_push && close_level != 3'd4) begin
        close_queue[close_write_pointer] <= close_push_id;
        close_write_pointer <= close_write_pointer + 2'd1;
      end
      if (close_accept) begin
        close_read_pointer <= close_read_pointer + 2'd1;
      end
      close_inflight <= close_inflight + {1'b0, close_issue} - {1'b0, close_valid};
      close_level <= close_level + {2'd0, close_push && close_level != 3'd4} - {2'd0, close_accept};
      // Output registers, the first one offered
      if (cls_ready && hold_valid) begin
        hold_valid  <= spare_valid || close_accept;
        hold_id     <= spare_valid ? spare_id : close_id;
        spare_valid <= spare_valid && close_accept;
        spare_id    <= close_id;
      end else if (close_accept && !cls_ready && !hold_valid) begin
        hold_valid <= 1'b1;
        hold_id    <= close_id;
      end else if (close_accept && !cls_ready) begin
        spare_valid <= 1'b1;
        spare_id    <= close_id;
      end
    end
  end

  // Output records in five groups of 64 bits. Each group keeps its own copies
  // of the two valid flags, loaded exactly as the flags above, so that no
  // single flag drives the selects and enables of all 640 record bits.
  for (genvar g = 0; g < 5; g++) begin : g_output
    logic        hold_copy;
    logic        spare_copy;
    logic        accept_copy;
    logic [63:0] hold_part;
    logic [63:0] spare_part;
    logic [63:0] close_part;

    assign close_part          = close_data[64*g +: 64];
    assign accept_copy         = close_valid && (!spare_copy || cls_ready);
    assign cls_obj[64*g +: 64] = hold_copy ? hold_part : close_part;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_copy  <= 1'b0;
        spare_copy <= 1'b0;
        hold_part  <= '0;
        spare_part <= '0;
      end else if (cls_ready && hold_copy) begin
        hold_copy  <= spare_copy || accept_copy;
        hold_part  <= spare_copy ? spare_part : close_part;
        spare_copy <= spare_copy && accept_copy;
        spare_part <= close_part;
      end else if (accept_copy && !cls_ready && !hold_copy) begin
        hold_copy <= 1'b1;
        hold_part <= close_part;
      end else if (accept_copy && !cls_ready) begin
        spare_copy <= 1'b1;
        spare_part <= close_part;
      end
    end
  end

  assign close_push    = window_pop && head_closes;
  assign close_push_id = window_root[0];

  assign cnt_segments    = segment_count;
  assign cnt_drop_queue  = drop_queue_count;
  assign cnt_drop_nofree = drop_nofree_count;
  assign cnt_drop_table  = drop_table_count;
  assign cnt_drop_close  = drop_close_count;
  assign cnt_drop_seam   = drop_seam_count;

endmodule
