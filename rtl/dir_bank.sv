// Bank partition of the directory cache. A request is issued in cycle 3 and
// reads the four tag macros, compares the tags and reads one data macro in
// cycle 4, is decided (hit, chain, allocate or park) and ECC-checked in cycle 5,
// and is merged with the newest copy of its word, modified and answered in
// cycle 6. Fills, victim reads and tag rewrites take the same issue slot.
// Fills and victims cross the pins as two 256-bit beats, beat 0 for the north
// data macros 0 to 3 and beat 1 for the south macros 4 to 7.
module dir_bank
  import bank_pkg::*;
#(
  parameter int MISS_ENTRIES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         wake,
  input  logic         req_valid,
  input  logic [61:0]  req_data,
  output logic         req_credit,
  output logic         rsp_valid,
  output logic [42:0]  rsp_data,
  input  logic         rsp_credit,
  output logic         fetch_valid,
  output logic [29:0]  fetch_data,
  input  logic         fill_credit,
  input  logic         fill_valid,
  input  logic [3:0]   fill_entry,
  input  logic         fill_beat,
  input  logic [255:0] fill_data,
  output logic         fill_done,
  output logic         victim_valid,
  output logic [25:0]  victim_line,
  output logic         victim_beat,
  output logic [255:0] victim_data,
  input  logic         victim_credit,
  input  logic [1:0]   tag_inject,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [7:0]   scan_out
);

  localparam int ENTRIES = MISS_ENTRIES;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int CREDITS = 8;

  // One victim at a time in the top's capture register
  localparam int VICTIM_CREDITS = 1;

  function automatic logic [1:0] first_way(input logic [3:0] ways);
    logic [1:0] result;
    result = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (ways[w]) begin
        result = 2'(w);
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] first_entry(input logic [ENTRIES-1:0] entries);
    logic [3:0] result;
    result = 4'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entries[e]) begin
        result = 4'(e);
      end
    end
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Clocks and reset

  logic reset_n;
  logic busy;
  logic clk;
  logic request_clk;
  logic fill_north_clk;
  logic fill_south_clk;
  logic victim_clk;
  logic victim_load;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // The gate opens during reset so that the gated logic is reset too
  clock_gate u_root_gate (
    .clk        (core_clk),
    .enable     (wake || busy || !reset_n),
    .test_enable(test_mode),
    .gated_clk  (clk)
  );

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (req_valid),
    .test_enable(test_mode),
    .gated_clk  (request_clk)
  );

  // Each fill beat has its own gate, so that a beat clocks only its half
  clock_gate u_fill_north_gate (
    .clk        (clk),
    .enable     (fill_valid && !fill_beat),
    .test_enable(test_mode),
    .gated_clk  (fill_north_clk)
  );

  clock_gate u_fill_south_gate (
    .clk        (clk),
    .enable     (fill_valid && fill_beat),
    .test_enable(test_mode),
    .gated_clk  (fill_south_clk)
  );

  clock_gate u_victim_gate (
    .clk        (clk),
    .enable     (victim_load),
    .test_enable(test_mode),
    .gated_clk  (victim_clk)
  );

  assign scan_out = 8'd0;

  // ------------------------------------------------------------------
  // Declarations

  // Credits
  logic       rsp_credit_in;
  logic       fill_credit_in;
  logic       victim_credit_in;
  logic [3:0] rsp_credits;
  logic [3:0] fill_credits;
  logic [3:0] victim_credits;
  logic [1:0] inject;

  // Fill capture
  logic         fill_waiting;
  logic [3:0]   fill_index;
  logic [255:0] fill_north;
  logic [255:0] fill_south;
  logic [511:0] fill_line;

  // Request buffer and retry queue
  logic           buffer_valid;
  request_t       buffer_request;
  logic           retry_ready;
  request_t       retry_request;
  logic           retry_armed;
  logic           retry_event;
  logic [2:0]     retry_push;
  request_t [2:0] retry_push_request;

  // Miss table
  logic [ENTRIES-1:0]       miss_match;
  logic [3:0]               miss_reserved;
  logic [3:0]               miss_stopped;
  logic [ENTRIES-1:0]       miss_valid;
  logic [ENTRIES-1:0]       miss_filled;
  logic [ENTRIES-1:0]       miss_victim_pending;
  logic [ENTRIES-1:0]       miss_victim_issued;
  logic [ENTRIES-1:0][2:0]  miss_count;
  logic [ENTRIES-1:0][19:0] miss_tag;
  logic [ENTRIES-1:0][5:0]  miss_set;
  logic [ENTRIES-1:0][1:0]  miss_way;
  logic [ENTRIES-1:0][19:0] miss_victim_tag;
  chained_t [3:0]           miss_chain;

  // Replay of a filled entry
  logic           replay_active;
  logic [3:0]     replay_entry;
  logic [19:0]    replay_tag;
  logic [5:0]     replay_set;
  logic [1:0]     replay_way;
  logic [2:0]     replay_count;
  chained_t [3:0] replay_chain;
  chained_t       replay_next;
  logic           replay_dropped;
  logic [2:0]     replay_issued;
  logic [2:0]     replay_done;
  logic           replay_release;
  logic           append_filled;

  // Tag rewrite
  logic        rewrite_pending;
  logic [1:0]  rewrite_way;
  logic [5:0]  rewrite_set;
  logic [27:0] rewrite_word;

  // Macros
  logic [3:0]        tag_ce;
  logic [3:0]        tag_we;
  logic [5:0]        tag_addr;
  logic [27:0]       tag_wdata;
  logic [3:0][27:0]  tag_rdata;
  logic [7:0]        data_ce;
  logic [7:0]        data_we;
  logic [7:0][7:0]   data_addr;
  logic [7:0][63:0]  data_wdata;
  logic [7:0][63:0]  data_rdata;

  // Write buffer
  logic [7:0]       buffer_busy;
  logic [7:0]       buffer_pending;
  logic [7:0]       buffer_drain;
  logic [7:0][7:0]  buffer_address;
  logic [7:0][63:0] buffer_word;
  logic             buffer_found;
  logic [63:0]      buffer_found_word;
  logic [1:0]       buffer_found_uncorrectable;
  logic [7:0]       buffer_line_found;
  logic [7:0][63:0] buffer_line_word;

  // Line state
  logic [3:0] line_valid;
  logic [3:0] line_next_valid;
  logic [3:0] line_next_dirty;
  logic [2:0] line_next_lru;
  logic [3:0] open_ways;
  logic [3:0] empty_ways;
  logic       right_half;
  logic       choose_found;
  logic [1:0] choose_way;
  logic       choose_valid;
  logic       choose_dirty;

  // Issue stage
  logic [7:0] hazard;
  logic       hazard_any;
  logic       slot_free;
  logic       issue_rewrite;
  logic       issue_victim;
  logic       issue_fill;
  logic       issue_replay;
  logic       issue_retry;
  logic       issue_new;
  logic       issue_request;
  request_t   issue_line;
  logic [1:0] issue_from;
  logic       victim_ready;
  logic [3:0] victim_index;
  logic [1:0] victim_way;
  logic [5:0] victim_set;
  logic [1:0] fill_way;
  logic [5:0] fill_set;
  logic [19:0] fill_tag;
  logic [19:0] b1_tag;
  logic [2:0] b1_count;
  logic       fill_ready;
  logic       request_turn;
  logic       replay_ready;
  request_t   replay_request;
  logic       replay_go;
  logic       retry_go;
  logic       new_go;

  // Tag stage
  logic                     b1_request_valid;
  logic                     b1_fill_valid;
  logic                     b1_victim_valid;
  request_t                 b1_request;
  logic [1:0]               b1_from;
  logic [ENTRIES-1:0]       b1_match;
  logic [3:0]               b1_entry;
  logic [1:0]               b1_way;
  logic [5:0]               b1_set;
  logic [3:0]               b1_hit;
  logic [1:0]               b1_hit_way;
  logic [3:0]               b1_tag_corrected;
  logic [3:0]               b1_tag_uncorrectable;
  logic [3:0][27:0]         b1_tag_fixed;
  logic                     b1_reads;
  logic [2:0]               b1_macro;
  logic [5:0]               fill_tag_check;
  logic [27:0]              fill_tag_word;

  // Decision stage
  logic                     b2_request_valid;
  logic                     b2_victim_valid;
  request_t                 b2_request;
  logic [1:0]               b2_from;
  logic [ENTRIES-1:0]       b2_match;
  logic [3:0]               b2_entry;
  logic [1:0]               b2_way;
  logic [5:0]               b2_set;
  logic [3:0]               b2_hit;
  logic [3:0]               b2_tag_corrected;
  logic [3:0]               b2_tag_uncorrectable;
  logic [3:0][27:0]         b2_tag_fixed;
  logic [3:0]               b2_line_valid;
  logic [3:0]               b2_line_dirty;
  logic [2:0]               b2_line_lru;
  logic [3:0]               b2_reserved;
  logic [3:0]               b2_stopped;
  logic [3:0]               reserved_now;
  logic [3:0]               stopped_now;
  logic [3:0]               left_now;
  logic                     is_hint;
  logic                     from_chain;
  logic [1:0]               hit_way;
  logic                     hit;
  logic                     stop;
  logic [ENTRIES-1:0]       pending_entries;
  logic                     pending;
  logic [3:0]               pending_index;
  logic                     pending_closed;
  logic                     free_found;
  logic [3:0]               free_index;
  logic                     credit_ok;
  logic                     chain_dropped;
  logic                     park;
  logic                     commit;
  logic                     answer;
  logic                     answer_error;
  logic                     allocate;
  logic                     append;
  logic                     schedule_rewrite;
  logic                     invalidate;
  logic [3:0]               invalidate_ways;
  logic                     touch;
  logic                     drop_chain;
  logic [2:0]               commit_chain;
  logic [63:0]              b2_word;
  logic [63:0]              b2_fixed;
  logic [1:0]               b2_corrected;
  logic [1:0]               b2_uncorrectable;
  logic [511:0]             victim_line_data;
  logic [19:0]              victim_tag;
  logic [255:0]             victim_north;
  logic [255:0]             victim_south;
  logic                     victim_leave;
  logic [1:0]               victim_leave_way;
  logic [3:0]               victim_leave_entry;

  // Modify stage
  logic        b3_valid;
  logic        b3_update;
  logic        b3_error;
  logic [7:0]  b3_id;
  logic [1:0]  b3_op;
  logic [3:0]  b3_index;
  logic [21:0] b3_new;
  logic        b3_fetched;
  logic [2:0]  b3_macro;
  logic [7:0]  b3_address;
  logic [63:0] b3_word;
  logic [1:0]  b3_status_low;
  logic [1:0]  b3_status_high;
  logic        from_output;
  logic [63:0] newest_word;
  logic [1:0]  newest_status_low;
  logic [1:0]  newest_status_high;
  logic [25:0] entry_value;
  logic [1:0]  entry_status;
  logic [5:0]  new_check;
  logic [31:0] new_code;
  logic [63:0] updated_word;
  logic [1:0]  updated_uncorrectable;

  // Output stage
  logic        b4_valid;
  logic        b4_update;
  logic [42:0] b4_response;
  logic [2:0]  b4_macro;
  logic [7:0]  b4_address;
  logic [63:0] b4_word;
  logic [1:0]  b4_uncorrectable;

  // ------------------------------------------------------------------
  // Credits, fill capture and busy flag (ungated)

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rsp_credit_in <= 1'b0;
      fill_credit_in <= 1'b0;
      victim_credit_in <= 1'b0;
      rsp_credits <= 4'(CREDITS);
      fill_credits <= 4'(CREDITS);
      victim_credits <= 4'(VICTIM_CREDITS);
      fill_waiting <= 1'b0;
      inject <= 2'd0;
    end else begin
      rsp_credit_in <= rsp_credit;
      fill_credit_in <= fill_credit;
      victim_credit_in <= victim_credit;
      rsp_credits <= rsp_credits + 4'(rsp_credit_in) - 4'(issue_new && !buffer_request.op[1]);
      fill_credits <= fill_credits + 4'(fill_credit_in) - 4'(allocate);
      victim_credits <= victim_credits + 4'(victim_credit_in) - 4'(allocate && choose_dirty);
      inject <= tag_inject;
      if (fill_valid && fill_beat) begin
        fill_waiting <= 1'b1;
      end else if (issue_fill) begin
        fill_waiting <= 1'b0;
      end
    end
  end

  // Fill register, beat 0 for the north macros 0 to 3 and beat 1 for the south
  // macros 4 to 7. The entry is taken from beat 0, which always comes first.
  always_ff @(posedge fill_north_clk) begin
    fill_index <= fill_entry;
    fill_north <= fill_data;
  end

  always_ff @(posedge fill_south_clk) begin
    fill_south <= fill_data;
  end

  assign fill_line = {fill_south, fill_north};

  // Work that can move without a wake from the top
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= wake || rsp_credit || fill_credit || victim_credit || rsp_credit_in || retry_event || buffer_valid || (retry_ready && retry_armed) || replay_active || rewrite_pending || victim_ready || fill_waiting || b1_request_valid || b1_fill_valid || b1_victim_valid || b2_request_valid || b2_victim_valid || b3_valid || b4_valid || buffer_pending != 8'd0 || req_credit || fetch_valid || victim_valid || fill_done;
    end
  end

  // ------------------------------------------------------------------
  // Request buffer and retry queue

  bank_req_buffer u_req_buffer (
    .clk         (core_clk),
    .data_clk    (request_clk),
    .rst_n       (reset_n),
    .in_valid    (req_valid),
    .in_request  (req_data),
    .pop         (issue_new),
    .head_valid  (buffer_valid),
    .head_request(buffer_request)
  );

  bank_retry_queue u_retry_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .push         (retry_push),
    .push_request (retry_push_request),
    .rewind       (park),
    .issue        (issue_retry),
    .retire       (commit && b2_from == FROM_RETRY),
    .ready        (retry_ready),
    .issue_request(retry_request)
  );

  // Parked requests wait for a fill with its replays, a returned credit, a
  // victim leaving or a rewritten tag. An event in the cycle of a park wins, so
  // that a resource freed while the request was deciding is not missed.
  assign retry_event = replay_release || fill_credit_in || victim_credit_in || victim_leave || issue_rewrite;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      retry_armed <= 1'b0;
    end else if (retry_event) begin
      retry_armed <= 1'b1;
    end else if (park) begin
      retry_armed <= 1'b0;
    end
  end

  // Requests from the input behind a park join the queue in age order
  assign retry_push[0] = park && b2_from == FROM_INPUT;
  assign retry_push[1] = park && b1_request_valid && b1_from == FROM_INPUT;
  assign retry_push[2] = park && issue_request && issue_from == FROM_INPUT;
  assign retry_push_request[0] = b2_request;
  assign retry_push_request[1] = b1_request;
  assign retry_push_request[2] = issue_line;

  // ------------------------------------------------------------------
  // Miss table

  bank_miss_table #(
    .ENTRIES(ENTRIES)
  ) u_miss_table (
    .clk                (clk),
    .rst_n              (reset_n),
    .match_tag          (issue_line.tag),
    .match_set          (issue_line.set),
    .match              (miss_match),
    .status_set         (b1_request.set),
    .reserved           (miss_reserved),
    .stopped            (miss_stopped),
    .valid              (miss_valid),
    .filled             (miss_filled),
    .victim_pending     (miss_victim_pending),
    .victim_issued      (miss_victim_issued),
    .count              (miss_count),
    .tag                (miss_tag),
    .set                (miss_set),
    .way                (miss_way),
    .victim_tag         (miss_victim_tag),
    .allocate           (allocate),
    .allocate_entry     (free_index),
    .allocate_tag       (b2_request.tag),
    .allocate_set       (b2_request.set),
    .allocate_way       (choose_way),
    .allocate_victim    (choose_dirty),
    .allocate_victim_tag(b2_tag_fixed[choose_way][19:0]),
    .allocate_chain     (!is_hint),
    .allocate_request   ({b2_request.op, b2_request.id, b2_request.index, b2_request.update}),
    .append             (append),
    .append_entry       (pending_index),
    .append_request     ({b2_request.op, b2_request.id, b2_request.index, b2_request.update}),
    .victim_issue       (issue_victim),
    .victim_issue_entry (victim_index),
    .victim_leave       (victim_leave),
    .victim_leave_entry (victim_leave_entry),
    .fill               (b1_fill_valid),
    .fill_entry         (b1_entry),
    .release_entry      (replay_release),
    .release_index      (replay_entry),
    .chain_entry        (b1_entry[ENTRY_BITS-1:0]),
    .chain_request      (miss_chain)
  );

  // ------------------------------------------------------------------
  // Issue (cycle 3)

  // Scoreboard. An update in the modify stage enters its macro's buffer two
  // edges later, so the buffer must drain in the next cycle if it will still
  // hold a word then. A read of that macro would stop the drain, so it waits.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      hazard[m] = b3_valid && b3_update && b3_macro == 3'(m) && ((b4_valid && b4_update && b4_macro == 3'(m)) || (buffer_pending[m] && !buffer_drain[m]));
    end
  end

  assign hazard_any = hazard != 8'd0;

  assign victim_way = miss_way[victim_index];
  assign victim_set = miss_set[victim_index];

  // Entry reads by a four-bit index, written as a match on each entry so that no
  // read passes the end of a table of fewer than 16 entries
  always_comb begin
    fill_way = 2'd0;
    fill_set = 6'd0;
    fill_tag = 20'd0;
    b1_tag = 20'd0;
    b1_count = 3'd0;
    victim_tag = 20'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (fill_index == 4'(e)) begin
        fill_way = miss_way[e];
        fill_set = miss_set[e];
        fill_tag = miss_tag[e];
      end
      if (b1_entry == 4'(e)) begin
        b1_tag = miss_tag[e];
        b1_count = miss_count[e];
      end
      if (b2_entry == 4'(e)) begin
        victim_tag = miss_victim_tag[e];
      end
    end
  end

  // No update of a victim line is left before the write buffer when its read
  // reaches the decision stage: updates behind the allocation stop at the tag
  // check, and those ahead of it are two stages on. A fill waits for its victim.
  assign victim_ready = (miss_victim_pending & ~miss_victim_issued) != '0;
  assign victim_index = first_entry(miss_victim_pending & ~miss_victim_issued);
  assign fill_ready = fill_waiting && !miss_victim_pending[fill_index[ENTRY_BITS-1:0]] && !replay_active;

  assign replay_ready = replay_active && replay_issued != replay_count;
  assign replay_next = replay_chain[replay_issued[1:0]];
  assign replay_request = '{op: replay_next.op, id: replay_next.id, tag: replay_tag, set: replay_set, index: replay_next.index, update: replay_next.update};
  assign replay_go = replay_ready && !hazard[replay_next.index[3:1]];

  assign retry_go = retry_ready && retry_armed && (retry_request.op[1] || !hazard[retry_request.index[3:1]]);

  assign new_go = buffer_valid && !retry_ready && (buffer_request.op[1] || (!hazard[buffer_request.index[3:1]] && rsp_credits != 4'd0));

  // The fill writes its tag in the cycle after its issue, so that slot is empty
  assign slot_free = !b1_fill_valid;

  // Priority: rewrite, victim, fill, replay, retry, new. Requests also wait
  // while a victim read or fill is held by the scoreboard, so that the holding
  // buffer drains instead of being kept busy by more reads. A victim read
  // waits while the previous one is in the tag stage, because the victim
  // register needs two cycles at the pins. That takes more than one victim
  // credit to happen, and keeps the register safe if the credits grow.
  assign request_turn = slot_free && !rewrite_pending && !victim_ready && !fill_ready;
  assign issue_rewrite = slot_free && rewrite_pending;
  assign issue_victim = slot_free && !rewrite_pending && victim_ready && !hazard_any && !b1_victim_valid;
  assign issue_fill = slot_free && !rewrite_pending && !victim_ready && fill_ready && !hazard_any;
  assign issue_replay = request_turn && replay_go;
  assign issue_retry = request_turn && !replay_ready && retry_go;
  assign issue_new = request_turn && !replay_ready && !(retry_ready && retry_armed) && new_go;
  assign issue_request = issue_replay || issue_retry || issue_new;

  // The source is chosen from flops alone, so that the set reaches the tag
  // macros ahead of the issue decision
  always_comb begin
    if (replay_ready) begin
      issue_line = replay_request;
      issue_from = FROM_CHAIN;
    end else if (retry_ready && retry_armed) begin
      issue_line = retry_request;
      issue_from = FROM_RETRY;
    end else begin
      issue_line = buffer_request;
      issue_from = FROM_INPUT;
    end
  end

  // Tag macros: requests read all four ways, a fill or rewrite writes one
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_we[w] = (b1_fill_valid && b1_way == 2'(w)) || (issue_rewrite && rewrite_way == 2'(w));
      tag_ce[w] = issue_request || tag_we[w];
    end
  end

  assign tag_addr = b1_fill_valid ? b1_set : (rewrite_pending ? rewrite_set : issue_line.set);
  assign tag_wdata = b1_fill_valid ? fill_tag_word : rewrite_word;

  for (genvar w = 0; w < 4; w++) begin : g_tag
    sram_tag u_tag (
      .clk  (clk),
      .ce   (tag_ce[w]),
      .we   (tag_we[w]),
      .addr (tag_addr),
      .wdata(tag_wdata),
      .rdata(tag_rdata[w])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rewrite_pending <= 1'b0;
    end else if (schedule_rewrite) begin
      rewrite_pending <= 1'b1;
    end else if (issue_rewrite) begin
      rewrite_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (schedule_rewrite) begin
      rewrite_way <= first_way(b2_tag_corrected);
      rewrite_set <= b2_request.set;
      rewrite_word <= b2_tag_fixed[first_way(b2_tag_corrected)];
    end
  end

  // Fill tag, with the fault injection from CONTROL, ready for the write cycle
  bank_ecc_encode u_fill_tag_encode (
    .data ({6'd0, fill_tag}),
    .check(fill_tag_check)
  );

  // Issue to tag stage. The pending check runs here against the miss table,
  // and an entry allocated at this edge is compared with the line directly.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      b1_request_valid <= 1'b0;
      b1_fill_valid <= 1'b0;
      b1_victim_valid <= 1'b0;
    end else begin
      b1_request_valid <= issue_request && !park;
      b1_fill_valid <= issue_fill;
      b1_victim_valid <= issue_victim;
    end
  end

  always_ff @(posedge clk) begin
    b1_request <= issue_line;
    b1_from <= issue_from;
    b1_match <= miss_match;
    if (allocate) begin
      b1_match[free_index[ENTRY_BITS-1:0]] <= issue_line.tag == b2_request.tag && issue_line.set == b2_request.set;
    end
    b1_entry <= issue_fill ? fill_index : victim_index;
    b1_way <= issue_fill ? fill_way : victim_way;
    b1_set <= issue_fill ? fill_set : victim_set;
    fill_tag_word <= {fill_tag_check, 2'd0, fill_tag} ^ {26'd0, inject[1], inject != 2'd0};
  end

  // ------------------------------------------------------------------
  // Tag stage (cycle 4)

  // Tag code word in the macro: check bits 27:22, spare 21:20, tag 19:0. It is
  // the entry code with data bits 25:22 fixed at zero, so a syndrome that points
  // at one of those bits is a multiple error.
  for (genvar w = 0; w < 4; w++) begin : g_tag_check
    logic [31:0] fixed;
    logic        corrected;
    logic        uncorrectable;

    bank_ecc_decode u_decode (
      .code         ({tag_rdata[w][27:22], 4'd0, tag_rdata[w][21:0]}),
      .fixed        (fixed),
      .corrected    (corrected),
      .uncorrectable(uncorrectable)
    );

    assign b1_hit[w] = line_valid[w] && tag_rdata[w][19:0] == b1_request.tag;
    assign b1_tag_uncorrectable[w] = line_valid[w] && (uncorrectable || (corrected && fixed[25:22] != 4'd0));
    assign b1_tag_corrected[w] = line_valid[w] && corrected && fixed[25:22] == 4'd0;
    assign b1_tag_fixed[w] = {fixed[31:26], fixed[21:0]};
  end

  assign b1_hit_way = first_way(b1_hit);
  assign b1_reads = b1_request_valid && (b1_request.op == OP_LOOKUP || b1_request.op == OP_UPDATE);
  assign b1_macro = b1_request.index[3:1];

  // Data macros: a request reads one, a fill writes all eight, a victim reads
  // all eight, and the write buffer drains into any that is left free. The hit
  // way arrives last, so it selects at the end of the address path.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      buffer_busy[m] = (b1_reads && b1_macro == 3'(m)) || b1_fill_valid || b1_victim_valid;
      if (b1_reads && b1_macro == 3'(m)) begin
        data_ce[m] = b1_hit != 4'd0;
        data_we[m] = 1'b0;
        data_addr[m] = {b1_hit_way, b1_request.set};
      end else if (b1_fill_valid || b1_victim_valid) begin
        data_ce[m] = 1'b1;
        data_we[m] = b1_fill_valid;
        data_addr[m] = {b1_way, b1_set};
      end else begin
        data_ce[m] = buffer_drain[m];
        data_we[m] = 1'b1;
        data_addr[m] = buffer_address[m];
      end
      data_wdata[m] = b1_fill_valid ? fill_line[64*m +: 64] : buffer_word[m];
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_data
    sram_data u_data (
      .clk  (clk),
      .ce   (data_ce[m]),
      .we   (data_we[m]),
      .addr (data_addr[m]),
      .wdata(data_wdata[m]),
      .rdata(data_rdata[m])
    );
  end

  // Valid, dirty and LRU. An update marks its line dirty here, so that a
  // victim judged in the next cycle already sees it.
  bank_line_state u_line_state (
    .clk       (clk),
    .rst_n     (reset_n),
    .tag_set   (b1_request.set),
    .tag_valid (line_valid),
    .next_valid(line_next_valid),
    .next_dirty(line_next_dirty),
    .next_lru  (line_next_lru),
    .mark_dirty(b1_request_valid && b1_request.op == OP_UPDATE && b1_hit != 4'd0),
    .mark_way  (b1_hit_way),
    .touch     (touch),
    .touch_set (b2_request.set),
    .touch_way (hit_way),
    .clear     (invalidate || b2_victim_valid),
    .clear_set (b2_victim_valid ? b2_set : b2_request.set),
    .clear_ways(b2_victim_valid ? 4'(1 << b2_way) : invalidate_ways),
    .fill      (b1_fill_valid),
    .fill_set  (b1_set),
    .fill_way  (b1_way)
  );

  // Replay of the chain that a fill has written. The chain is copied when the
  // fill is written, with a request that joins it at that edge, and no request
  // joins a filled entry afterwards.
  assign commit_chain = 3'(commit && from_chain);
  assign replay_release = replay_active && replay_done + commit_chain == replay_count;
  assign append_filled = append && pending_index == b1_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_active <= 1'b0;
    end else if (b1_fill_valid) begin
      replay_active <= 1'b1;
    end else if (replay_release) begin
      replay_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b1_fill_valid) begin
      replay_entry <= b1_entry;
      replay_tag <= b1_tag;
      replay_set <= b1_set;
      replay_way <= b1_way;
      replay_count <= b1_count + 3'(append_filled);
      for (int k = 0; k < 4; k++) begin
        if (append_filled && b1_count[1:0] == 2'(k)) begin
          replay_chain[k] <= {b2_request.op, b2_request.id, b2_request.index, b2_request.update};
        end else begin
          replay_chain[k] <= miss_chain[k];
        end
      end
      replay_dropped <= 1'b0;
      replay_issued <= 3'd0;
      replay_done <= 3'd0;
    end else begin
      if (drop_chain) begin
        replay_dropped <= 1'b1;
      end
      replay_done <= replay_done + commit_chain;
      if (park) begin
        replay_issued <= replay_done;
      end else begin
        replay_issued <= replay_issued + 3'(issue_replay);
      end
    end
  end

  // Reserved and stopped ways of the set, as the table holds them after this
  // edge: a way reserved by the allocation in the decision stage is added, and a
  // victim that leaves now no longer stops its way.
  assign reserved_now = allocate && b2_request.set == b1_request.set ? 4'(1 << choose_way) : 4'd0;
  assign stopped_now = choose_dirty ? reserved_now : 4'd0;
  assign left_now = victim_leave && victim_line[5:0] == b1_request.set ? 4'(1 << victim_leave_way) : 4'd0;

  // Tag stage to decision stage
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      b2_request_valid <= 1'b0;
      b2_victim_valid <= 1'b0;
    end else begin
      b2_request_valid <= b1_request_valid && !park;
      b2_victim_valid <= b1_victim_valid;
    end
  end

  always_ff @(posedge clk) begin
    b2_request <= b1_request;
    b2_from <= b1_from;
    b2_match <= b1_match;
    if (allocate) begin
      b2_match[free_index[ENTRY_BITS-1:0]] <= b1_request.tag == b2_request.tag && b1_request.set == b2_request.set;
    end
    b2_entry <= b1_entry;
    b2_way <= b1_way;
    b2_set <= b1_set;
    b2_hit <= b1_hit;
    b2_tag_corrected <= b1_tag_corrected;
    b2_tag_uncorrectable <= b1_tag_uncorrectable;
    b2_tag_fixed <= b1_tag_fixed;
    b2_line_valid <= line_next_valid;
    b2_reserved <= miss_reserved | reserved_now;
    b2_stopped <= (miss_stopped & ~left_now) | stopped_now;
    b2_line_dirty <= line_next_dirty;
    b2_line_lru <= line_next_lru;
  end

  // ------------------------------------------------------------------
  // Decision stage (cycle 5)

  assign is_hint = b2_request.op[1];
  assign from_chain = b2_from == FROM_CHAIN;
  assign hit_way = first_way(b2_hit);
  assign hit = (b2_hit & ~b2_reserved) != 4'd0;
  assign stop = (b2_hit & b2_stopped) != 4'd0;
  assign touch = b2_request_valid && b2_hit != 4'd0;
  assign pending_entries = b2_match & miss_valid;
  assign pending = pending_entries != '0;
  assign pending_index = first_entry(pending_entries);
  assign pending_closed = miss_filled[pending_index[ENTRY_BITS-1:0]] || miss_count[pending_index] == 3'd4;
  assign free_found = ~miss_valid != '0;
  assign free_index = first_entry(~miss_valid);

  // Victim: first invalid unreserved way, else LRU of the unreserved ways
  assign open_ways = ~b2_reserved;
  assign empty_ways = open_ways & ~b2_line_valid;
  assign right_half = (open_ways[1:0] == 2'd0) || (b2_line_lru[0] && open_ways[3:2] != 2'd0);

  always_comb begin
    if (empty_ways != 4'd0) begin
      choose_way = first_way(empty_ways);
    end else if (right_half) begin
      choose_way = {1'b1, !open_ways[2] || (b2_line_lru[2] && open_ways[3])};
    end else begin
      choose_way = {1'b0, !open_ways[0] || (b2_line_lru[1] && open_ways[1])};
    end
  end

  assign choose_found = open_ways != 4'd0;
  assign choose_valid = b2_line_valid[choose_way];
  assign choose_dirty = b2_line_valid[choose_way] && b2_line_dirty[choose_way];
  assign credit_ok = fill_credits != 4'd0 && (!choose_dirty || victim_credits != 4'd0);
  assign chain_dropped = from_chain && replay_dropped;

  // One outcome per request. A hint is dropped wherever another request would wait.
  always_comb begin
    park = 1'b0;
    answer = 1'b0;
    answer_error = 1'b0;
    allocate = 1'b0;
    append = 1'b0;
    schedule_rewrite = 1'b0;
    invalidate = 1'b0;
    invalidate_ways = 4'(1 << choose_way);
    drop_chain = 1'b0;
    if (b2_request_valid) begin
      if (chain_dropped) begin
        answer_error = 1'b1;
      end else if (b2_tag_uncorrectable != 4'd0 && (from_chain || !pending)) begin
        invalidate = 1'b1;
        invalidate_ways = b2_tag_uncorrectable;
        answer_error = !is_hint;
        drop_chain = from_chain && b2_tag_uncorrectable[replay_way];
      end else if (b2_tag_uncorrectable != 4'd0) begin
        // Older requests of a pending line wait on its entry, so an error
        // answer now would overtake them. The line is being fetched and so is
        // in no corrupt way, and the request goes on as for a pending line.
        invalidate = 1'b1;
        invalidate_ways = b2_tag_uncorrectable;
        park = !is_hint && pending_closed;
        append = !is_hint && !park;
      end else if (b2_tag_corrected != 4'd0) begin
        park = !is_hint;
        schedule_rewrite = !is_hint;
      end else if (stop) begin
        park = !is_hint;
      end else if (hit) begin
        answer = !is_hint;
      end else if (from_chain) begin
        park = 1'b1;
      end else if (pending) begin
        park = !is_hint && pending_closed;
        append = !is_hint && !park;
      end else if (free_found && choose_found && credit_ok) begin
        allocate = 1'b1;
        invalidate = choose_valid && !choose_dirty;
      end else begin
        park = !is_hint;
      end
    end
  end

  assign commit = b2_request_valid && !park;

  // Entry check on both halves of the word read
  assign b2_word = data_rdata[b2_request.index[3:1]];

  for (genvar h = 0; h < 2; h++) begin : g_entry_check
    bank_ecc_decode u_decode (
      .code         (b2_word[32*h +: 32]),
      .fixed        (b2_fixed[32*h +: 32]),
      .corrected    (b2_corrected[h]),
      .uncorrectable(b2_uncorrectable[h])
    );
  end

  // Victim line: the newest copy of each word
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      victim_line_data[64*m +: 64] = buffer_line_found[m] ? buffer_line_word[m] : data_rdata[m];
    end
  end

  assign victim_load = b2_victim_valid;

  // Victim register, split by row like the fill register. Beat 0 (macros 0 to
  // 3) goes out in the cycle after the read's decision and beat 1 in the next.
  always_ff @(posedge victim_clk) begin
    victim_line <= {victim_tag, b2_set};
    victim_north <= victim_line_data[255:0];
    victim_south <= victim_line_data[511:256];
    victim_leave_way <= b2_way;
    victim_leave_entry <= b2_entry;
  end

  assign victim_data = victim_beat ? victim_south : victim_north;

  // The way stays stopped until beat 0 is on the pins, one cycle after its
  // valid bit clears. A request for the line therefore misses no earlier than
  // the cycle of beat 1, and its fetch comes after the whole victim.
  assign victim_leave = victim_valid && !victim_beat;

  always_ff @(posedge clk) begin
    if (allocate) begin
      fetch_data <= {b2_request.tag, b2_request.set, free_index};
    end
  end

  // Output pulses (ungated)
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      req_credit <= 1'b0;
      fetch_valid <= 1'b0;
      victim_valid <= 1'b0;
      victim_beat <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      req_credit <= issue_new;
      fetch_valid <= allocate;
      victim_valid <= b2_victim_valid || victim_leave;
      victim_beat <= victim_leave;
      fill_done <= b1_fill_valid;
    end
  end

  // Decision stage to modify stage
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      b3_valid <= 1'b0;
    end else begin
      b3_valid <= answer || answer_error;
    end
  end

  always_ff @(posedge clk) begin
    b3_update <= answer && b2_request.op == OP_UPDATE;
    b3_error <= answer_error;
    b3_id <= b2_request.id;
    b3_op <= b2_request.op;
    b3_index <= b2_request.index;
    b3_new <= b2_request.update;
    b3_fetched <= from_chain;
    b3_macro <= b2_request.index[3:1];
    b3_address <= {hit_way, b2_request.set};
    b3_word <= b2_fixed;
    b3_status_low <= b2_uncorrectable[0] ? STATUS_UNCORRECTABLE : (b2_corrected[0] ? STATUS_CORRECTED : STATUS_OK);
    b3_status_high <= b2_uncorrectable[1] ? STATUS_UNCORRECTABLE : (b2_corrected[1] ? STATUS_CORRECTED : STATUS_OK);
  end

  // ------------------------------------------------------------------
  // Modify stage (cycle 6)

  // Newest copy of the word: the output stage, then the write buffer and its
  // displaced word, then the macro read. Forwarded words were written back
  // corrected, so only an uncorrectable entry keeps its status.
  assign from_output = b4_valid && b4_update && b4_macro == b3_macro && b4_address == b3_address;

  always_comb begin
    if (from_output) begin
      newest_word = b4_word;
      newest_status_low = b4_uncorrectable[0] ? STATUS_UNCORRECTABLE : STATUS_OK;
      newest_status_high = b4_uncorrectable[1] ? STATUS_UNCORRECTABLE : STATUS_OK;
    end else if (buffer_found) begin
      newest_word = buffer_found_word;
      newest_status_low = buffer_found_uncorrectable[0] ? STATUS_UNCORRECTABLE : STATUS_OK;
      newest_status_high = buffer_found_uncorrectable[1] ? STATUS_UNCORRECTABLE : STATUS_OK;
    end else begin
      newest_word = b3_word;
      newest_status_low = b3_status_low;
      newest_status_high = b3_status_high;
    end
  end

  assign entry_value = b3_index[0] ? newest_word[57:32] : newest_word[25:0];
  assign entry_status = b3_index[0] ? newest_status_high : newest_status_low;

  bank_ecc_encode u_update_encode (
    .data ({4'd0, b3_new}),
    .check(new_check)
  );

  assign new_code = {new_check, 4'd0, b3_new};

  // The neighbour is written back as read when uncorrectable, else corrected
  assign updated_word = b3_index[0] ? {new_code, newest_word[31:0]} : {newest_word[63:32], new_code};
  assign updated_uncorrectable = b3_index[0] ? {1'b0, newest_status_low == STATUS_UNCORRECTABLE} : {newest_status_high == STATUS_UNCORRECTABLE, 1'b0};

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      b4_valid <= 1'b0;
    end else begin
      b4_valid <= b3_valid;
    end
  end

  always_ff @(posedge clk) begin
    b4_update <= b3_valid && b3_update;
    b4_macro <= b3_macro;
    b4_address <= b3_address;
    b4_word <= updated_word;
    b4_uncorrectable <= updated_uncorrectable;
    b4_response[42:35] <= b3_id;
    b4_response[34:33] <= b3_op;
    b4_response[32:31] <= b3_error ? STATUS_UNCORRECTABLE : entry_status;
    b4_response[30:5] <= b3_error ? 26'd0 : entry_value;
    b4_response[4] <= b3_fetched;
    b4_response[3:0] <= b3_index;
  end

  assign rsp_valid = b4_valid;
  assign rsp_data = b4_response;

  // ------------------------------------------------------------------
  // Write buffer

  bank_write_buffer u_write_buffer (
    .clk                (clk),
    .rst_n              (reset_n),
    .load               (b4_valid && b4_update),
    .load_macro         (b4_macro),
    .load_address       (b4_address),
    .load_word          (b4_word),
    .load_uncorrectable (b4_uncorrectable),
    .macro_busy         (buffer_busy),
    .pending            (buffer_pending),
    .drain              (buffer_drain),
    .address            (buffer_address),
    .word               (buffer_word),
    .fill_clear         (b1_fill_valid),
    .fill_address       ({b1_way, b1_set}),
    .victim_clear       (b2_victim_valid),
    .victim_address     ({b2_way, b2_set}),
    .find_macro         (b3_macro),
    .find_address       (b3_address),
    .found              (buffer_found),
    .found_word         (buffer_found_word),
    .found_uncorrectable(buffer_found_uncorrectable),
    .line_found         (buffer_line_found),
    .line_word          (buffer_line_word)
  );

endmodule
