// Invariants of the golden bank, checked from the end of reset
module bank_invariants;

  import bank_pkg::*;

  localparam int ENTRIES = 8;

  // The bank and the top's side are in reset in cycles 1 and 2, and the state
  // is checked from cycle 3
  logic running;

  assign running = bank_proof.u_ports.cycle == 2'd3;

  always_comb begin
    if (bank_proof.u_ports.cycle != 2'd0) begin
      assert (dir_bank.reset_n == bank_proof.u_ports.reset_n);
      assert (dir_bank.reset_n == running);
    end
  end

  // Top side of the fill path
  logic [15:0] fetched;
  logic        fill_register;
  logic        fill_open;

  assign fetched = bank_proof.u_ports.fetched;
  assign fill_register = bank_proof.u_ports.fill_register;
  assign fill_open = bank_proof.u_ports.fill_open;

  // Miss table
  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0]       filled;
  logic [ENTRIES-1:0]       victim_pending;
  logic [ENTRIES-1:0]       victim_issued;
  logic [ENTRIES-1:0][19:0] tag;
  logic [ENTRIES-1:0][5:0]  set;
  logic [ENTRIES-1:0][1:0]  way;
  logic [ENTRIES-1:0]       reserving;

  assign valid = dir_bank.miss_valid;
  assign filled = dir_bank.miss_filled;
  assign victim_pending = dir_bank.miss_victim_pending;
  assign victim_issued = dir_bank.miss_victim_issued;
  assign tag = dir_bank.miss_tag;
  assign set = dir_bank.miss_set;
  assign way = dir_bank.miss_way;
  assign reserving = valid & ~filled;

  // Valid bits and tag words of the tracked set, the only set whose words the
  // macro models keep. Facts about lines are stated for that set alone.
  logic [5:0]       tracked_set;
  logic [3:0]       tracked_valid;
  logic [3:0][27:0] tracked_words;

  assign tracked_set = bank_proof.tracked_set;
  assign tracked_valid = dir_bank.u_line_state.valid[tracked_set];

  for (genvar w = 0; w < 4; w++) begin : g_words
    assign tracked_words[w] = dir_bank.g_tag[w].u_tag.u_ram.word;
  end

  // Tag code words of the replayed line and of the line being filled
  logic [5:0]  replay_check;
  logic [27:0] replay_word;
  logic [19:0] fill_entry_tag;
  logic [5:0]  fill_check;
  logic [27:0] fill_word;

  bank_ecc_encode u_replay_code (
    .data ({6'd0, dir_bank.replay_tag}),
    .check(replay_check)
  );

  assign replay_word = {replay_check, 2'd0, dir_bank.replay_tag};
  assign fill_entry_tag = tag[dir_bank.b1_entry[2:0]];

  bank_ecc_encode u_fill_code (
    .data ({6'd0, fill_entry_tag}),
    .check(fill_check)
  );

  assign fill_word = {fill_check, 2'd0, fill_entry_tag};

  // A stored tag word as the fill writes it: clean, or with fault injection
  function automatic logic written(input logic [27:0] stored, input logic [27:0] clean);
    return stored == clean || stored == (clean ^ 28'd1) || stored == (clean ^ 28'd3);
  endfunction

  // Requests of the replayed chain in the tag and decision stages
  logic b1_chain;
  logic b2_chain;

  assign b1_chain = dir_bank.b1_request_valid && dir_bank.b1_from == FROM_CHAIN;
  assign b2_chain = dir_bank.b2_request_valid && dir_bank.b2_from == FROM_CHAIN;

  // Victim reads on their way to the pins
  logic victim_leaving;

  assign victim_leaving = dir_bank.victim_valid && !dir_bank.victim_beat;

  // Miss entries
  always_comb begin
    if (running) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (!valid[e]) begin
          assert (!victim_pending[e]);
        end
        if (valid[e]) begin
          assert (dir_bank.miss_count[e] <= (dir_bank.u_miss_table.seeded[e] ? 3'd5 : 3'd4));
        end
        if (valid[e] && victim_pending[e]) begin
          assert (!filled[e]);
        end
        if (reserving[e] && !victim_pending[e] && set[e] == tracked_set) begin
          assert (!tracked_valid[way[e]]);
        end
        if (reserving[e] && dir_bank.b2_request_valid && set[e] == dir_bank.b2_request.set) begin
          assert (dir_bank.b2_reserved[way[e]]);
        end
        for (int f = e + 1; f < ENTRIES; f++) begin
          if (reserving[e] && reserving[f]) begin
            assert (set[e] != set[f] || way[e] != way[f]);
          end
        end
      end
    end
  end

  // Entries that no allocation has written since reset. Unlike the rest, the
  // fact below holds from power-up, because the victim-issued mutant is
  // compared from there on, and the marks start clear for that reason.
  logic [ENTRIES-1:0] unallocated = '0;

  always_ff @(posedge dir_bank.clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!dir_bank.reset_n) begin
        unallocated[e] <= 1'b1;
      end else if (dir_bank.allocate && dir_bank.free_index == 4'(e)) begin
        unallocated[e] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (unallocated[e]) begin
        assert (!victim_pending[e]);
      end
    end
  end

  // Victim reads
  always_comb begin
    if (running) begin
      if (dir_bank.b1_victim_valid) begin
        assert (dir_bank.b1_entry < 4'(ENTRIES));
        assert (valid[dir_bank.b1_entry[2:0]] && victim_pending[dir_bank.b1_entry[2:0]]
                && victim_issued[dir_bank.b1_entry[2:0]]);
        assert (dir_bank.b1_set == set[dir_bank.b1_entry[2:0]] && dir_bank.b1_way == way[dir_bank.b1_entry[2:0]]);
      end
      if (dir_bank.b2_victim_valid) begin
        assert (dir_bank.b2_entry < 4'(ENTRIES));
        assert (valid[dir_bank.b2_entry[2:0]] && victim_pending[dir_bank.b2_entry[2:0]]
                && victim_issued[dir_bank.b2_entry[2:0]]);
        assert (dir_bank.b2_set == set[dir_bank.b2_entry[2:0]] && dir_bank.b2_way == way[dir_bank.b2_entry[2:0]]);
      end
      // A read waits while the previous one is in the tag stage
      assert (!(dir_bank.b1_victim_valid && dir_bank.b2_victim_valid));
      assert (!(dir_bank.b2_victim_valid && victim_leaving));
      if (victim_leaving) begin
        assert (dir_bank.victim_leave_entry < 4'(ENTRIES));
        assert (valid[dir_bank.victim_leave_entry[2:0]] && victim_pending[dir_bank.victim_leave_entry[2:0]]
                && victim_issued[dir_bank.victim_leave_entry[2:0]]);
        if (set[dir_bank.victim_leave_entry[2:0]] == tracked_set) begin
          assert (!tracked_valid[way[dir_bank.victim_leave_entry[2:0]]]);
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (victim_pending[e] && victim_issued[e]) begin
          assert ((dir_bank.b1_victim_valid && dir_bank.b1_entry == 4'(e))
                  + (dir_bank.b2_victim_valid && dir_bank.b2_entry == 4'(e))
                  + (victim_leaving && dir_bank.victim_leave_entry == 4'(e)) == 2'd1);
        end
      end
    end
  end

  // Fetches and fills
  always_comb begin
    if (running) begin
      for (int e = 0; e < 16; e++) begin
        if (fetched[e]) begin
          assert (e < ENTRIES && reserving[e % ENTRIES]);
        end
      end
      if (dir_bank.fetch_valid) begin
        assert (dir_bank.fetch_data[3:0] < 4'(ENTRIES) && reserving[dir_bank.fetch_data[2:0]]
                && !fetched[dir_bank.fetch_data[3:0]]);
        assert (!((fill_open || dir_bank.fill_waiting) && dir_bank.fill_index == dir_bank.fetch_data[3:0]));
        assert (!(dir_bank.b1_fill_valid && dir_bank.b1_entry == dir_bank.fetch_data[3:0]));
      end
      if (fill_open || dir_bank.fill_waiting) begin
        assert (dir_bank.fill_index < 4'(ENTRIES) && reserving[dir_bank.fill_index[2:0]]
                && !fetched[dir_bank.fill_index]);
        assert (!(fill_open && dir_bank.fill_waiting));
        assert (!fill_register && !dir_bank.b1_fill_valid && !dir_bank.fill_done);
      end
      if (dir_bank.b1_fill_valid) begin
        assert (dir_bank.b1_entry < 4'(ENTRIES) && reserving[dir_bank.b1_entry[2:0]]
                && !victim_pending[dir_bank.b1_entry[2:0]] && !fetched[dir_bank.b1_entry]);
        assert (dir_bank.b1_set == set[dir_bank.b1_entry[2:0]] && dir_bank.b1_way == way[dir_bank.b1_entry[2:0]]);
        assert (written(dir_bank.fill_tag_word, fill_word));
        assert (!fill_register && !dir_bank.fill_done);
        if (dir_bank.b1_set == tracked_set) begin
          assert (!(dir_bank.rewrite_pending && dir_bank.rewrite_set == tracked_set
                    && dir_bank.rewrite_way == dir_bank.b1_way));
        end
      end
      if (dir_bank.fill_done) begin
        assert (!fill_register);
      end
      if (!fill_register) begin
        assert (fill_open || dir_bank.fill_waiting || dir_bank.b1_fill_valid || dir_bank.fill_done);
      end
    end
  end

  // A way reserved for a fill holds no valid line, so a request that reads it
  // after its victim has left sees no tag there
  always_comb begin
    if (running) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (reserving[e] && !victim_pending[e] && dir_bank.b2_request_valid && set[e] == tracked_set
            && dir_bank.b2_request.set == tracked_set && !(dir_bank.fetch_valid && dir_bank.fetch_data[3:0] == 4'(e))) begin
          assert (!dir_bank.b2_hit[way[e]] && !dir_bank.b2_tag_corrected[way[e]]
                  && !dir_bank.b2_tag_uncorrectable[way[e]]);
        end
      end
    end
  end

  // One issue slot: a stage holds a request, a fill or a victim read
  always_comb begin
    if (running) begin
      assert (!(dir_bank.b1_request_valid && dir_bank.b1_from == 2'd3));
      assert (!(dir_bank.b2_request_valid && dir_bank.b2_from == 2'd3));
      assert (32'(dir_bank.b1_request_valid) + 32'(dir_bank.b1_fill_valid) + 32'(dir_bank.b1_victim_valid) <= 1);
      assert (!(dir_bank.b2_request_valid && dir_bank.b2_victim_valid));
    end
  end

  // Line state seen by the decision stage
  always_comb begin
    if (running && dir_bank.b2_request_valid && dir_bank.b2_request.set == tracked_set) begin
      assert (dir_bank.b2_line_valid == tracked_valid);
    end
  end

  // Tag reads
  always_comb begin
    if (running && dir_bank.b1_request_valid && dir_bank.b1_request.set == tracked_set) begin
      assert (dir_bank.tag_rdata == tracked_words);
    end
  end

  // Replay of a filled entry
  always_comb begin
    if (running) begin
      if (!dir_bank.replay_active) begin
        assert (!b1_chain && !b2_chain);
      end else begin
        assert (dir_bank.replay_entry < 4'(ENTRIES) && valid[dir_bank.replay_entry[2:0]]
                && filled[dir_bank.replay_entry[2:0]]);
        assert (set[dir_bank.replay_entry[2:0]] == dir_bank.replay_set
                && way[dir_bank.replay_entry[2:0]] == dir_bank.replay_way
                && tag[dir_bank.replay_entry[2:0]] == dir_bank.replay_tag);
        assert (dir_bank.replay_done <= dir_bank.replay_issued && dir_bank.replay_issued <= dir_bank.replay_count
                && dir_bank.replay_count <= 3'd5);
        assert (dir_bank.replay_issued - dir_bank.replay_done == 3'(b1_chain) + 3'(b2_chain));
        if (dir_bank.b2_request_valid) begin
          assert (dir_bank.b2_from == FROM_CHAIN);
        end
        if (dir_bank.b1_request_valid && dir_bank.b1_from != FROM_CHAIN) begin
          assert (dir_bank.replay_issued == dir_bank.replay_count);
        end
        if (dir_bank.replay_done == dir_bank.replay_count) begin
          assert (!dir_bank.b1_request_valid && !dir_bank.b2_request_valid);
        end
        for (int e = 0; e < ENTRIES; e++) begin
          if (reserving[e]) begin
            assert (set[e] != dir_bank.replay_set || way[e] != dir_bank.replay_way);
          end
        end
        if (!dir_bank.replay_dropped && dir_bank.replay_set == tracked_set) begin
          assert (tracked_valid[dir_bank.replay_way]);
          assert (written(tracked_words[dir_bank.replay_way], replay_word));
          if (dir_bank.rewrite_pending && dir_bank.rewrite_set == dir_bank.replay_set
              && dir_bank.rewrite_way == dir_bank.replay_way) begin
            assert (dir_bank.rewrite_word == replay_word);
          end
        end
      end
      if (b1_chain) begin
        assert (dir_bank.b1_request.set == dir_bank.replay_set && dir_bank.b1_request.tag == dir_bank.replay_tag);
      end
      if (b2_chain) begin
        assert (dir_bank.b2_request.set == dir_bank.replay_set && dir_bank.b2_request.tag == dir_bank.replay_tag);
        if (!dir_bank.replay_dropped) begin
          assert (!dir_bank.b2_reserved[dir_bank.replay_way]);
        end
        if (!dir_bank.replay_dropped && dir_bank.replay_set == tracked_set) begin
          assert (dir_bank.b2_hit[dir_bank.replay_way] || dir_bank.b2_tag_corrected[dir_bank.replay_way]
                  || dir_bank.b2_tag_uncorrectable[dir_bank.replay_way]);
          if (dir_bank.b2_tag_corrected[dir_bank.replay_way]) begin
            assert (dir_bank.b2_tag_fixed[dir_bank.replay_way] == replay_word);
          end
        end
      end
    end
  end

  // Work keeps the root clock gate open
  always_comb begin
    if (running && (dir_bank.buffer_valid || (dir_bank.retry_ready && dir_bank.retry_armed) || dir_bank.replay_active
                    || dir_bank.rewrite_pending || dir_bank.victim_ready || dir_bank.fill_waiting
                    || dir_bank.b1_request_valid || dir_bank.b1_fill_valid || dir_bank.b1_victim_valid
                    || dir_bank.b2_request_valid || dir_bank.b2_victim_valid || dir_bank.victim_valid)) begin
      assert (dir_bank.busy);
    end
  end

  // Valid-bit bypass of the tag stage. The tag stage's request sees way 1 of
  // its set cleared by the decision stage in the same cycle (bypass_cleared
  // marks it one tick later, beside the decision stage's copy of the bits).
  // The request then finds way 1 reserved, or an uncorrectable tag in the set.
  logic             bypass_clears;
  logic             bypass_cleared;
  logic [3:0][27:0] b2_words;
  logic [3:0]       b2_words_uncorrectable;

  assign bypass_clears = dir_bank.u_line_state.clear && dir_bank.u_line_state.clear_set == dir_bank.b1_request.set
                         && dir_bank.u_line_state.clear_ways[1] && dir_bank.u_line_state.valid[dir_bank.b1_request.set][1]
                         && !(dir_bank.u_line_state.fill && dir_bank.u_line_state.fill_set == dir_bank.b1_request.set
                              && dir_bank.u_line_state.fill_way == 2'd1);

  always_ff @(posedge dir_bank.clk) begin
    bypass_cleared <= bypass_clears;
    b2_words <= dir_bank.tag_rdata;
  end

  for (genvar w = 0; w < 4; w++) begin : g_b2_check
    logic [31:0] fixed;
    logic        corrected;
    logic        uncorrectable;

    bank_ecc_decode u_decode (
      .code         ({b2_words[w][27:22], 4'd0, b2_words[w][21:0]}),
      .fixed        (fixed),
      .corrected    (corrected),
      .uncorrectable(uncorrectable)
    );

    assign b2_words_uncorrectable[w] = uncorrectable || (corrected && fixed[25:22] != 4'd0);
  end

  always_comb begin
    if (running && dir_bank.b2_request_valid) begin
      assert ((dir_bank.b2_tag_uncorrectable & ~b2_words_uncorrectable) == 4'd0);
      if (dir_bank.b1_request_valid && dir_bank.b2_request.set == tracked_set) begin
        assert (b2_words == tracked_words);
      end
    end
  end

  // The two facts that the mutant proofs rest on, here for the tracked set.
  // As the tracked set is any set, they hold for every set.
  logic bypass_covered;
  logic chain_park_arm;

  assign bypass_covered = !(bypass_cleared && dir_bank.b2_request_valid)
                          || dir_bank.b2_reserved[1] || dir_bank.b2_tag_uncorrectable != 4'd0;
  assign chain_park_arm = dir_bank.b2_request_valid && !dir_bank.chain_dropped && dir_bank.b2_tag_uncorrectable == 4'd0
                          && dir_bank.b2_tag_corrected == 4'd0 && !dir_bank.stop && !dir_bank.hit && dir_bank.from_chain;

  always_comb begin
    if (running && dir_bank.b2_request.set == tracked_set) begin
      assert (bypass_covered);
      assert (!chain_park_arm);
    end
  end

  // Cases that a run from reset must reach, so that neither fact holds for
  // want of traffic
  logic bypass_reached;
  logic chain_reached;

  assign bypass_reached = running && bypass_cleared && dir_bank.b2_request_valid
                          && dir_bank.b2_request.set == tracked_set;
  assign chain_reached = running && b2_chain && dir_bank.b2_request.set == tracked_set;

  always_comb begin
    cover (bypass_reached);
    cover (chain_reached);
  end

endmodule

bind dir_bank bank_invariants u_invariants ();
