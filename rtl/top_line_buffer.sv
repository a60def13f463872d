// Line buffer: 64 slots of two 256-bit beats in two single-port macros, macro k
// holding beat k of every slot. Each macro serves one access per cycle, in this
// order: a read beat from memory, a victim beat of the oldest captured victim, a
// fill beat, a write-beat read. Slots come from a free vector: victims take the
// lowest free slot, fetches the highest, so both can allocate in one cycle. A
// fill leaves once both of its beats are in and its bank's fill register is free,
// and a victim is queued for the memory channel once both beats are written.
module top_line_buffer #(
  parameter int VICTIM_CREDITS = 8
) (
  input  logic              core_clk,
  input  logic              buffer_clk,
  input  logic              test_mode,
  input  logic              rst_n,

  // Victims from the banks, two beats in consecutive cycles
  input  logic [3:0]        victim_valid,
  input  logic [3:0][25:0]  victim_line,
  input  logic [3:0]        victim_beat,
  input  logic [3:0][255:0] victim_data,
  output logic [3:0]        victim_credit,
  output logic [3:0]        victim_credit_next,

  // Fills to the banks, one beat register per row of banks
  output logic [3:0]        fill_valid,
  output logic [3:0][3:0]   fill_entry,
  output logic [3:0]        fill_beat,
  output logic [1:0][255:0] fill_row_data,
  output logic [3:0]        fill_credit,
  output logic [3:0]        fill_valid_next,
  input  logic [3:0]        fill_done,

  // Memory read beats and write beats
  input  logic              mem_rd_valid,
  input  logic [5:0]        mem_rd_slot,
  input  logic              mem_rd_beat,
  input  logic [255:0]      mem_rd_data,
  output logic              mem_wr_valid,
  output logic [255:0]      mem_wr_data,

  // Memory channel side
  output logic [3:0][25:0]  capture_line,
  output logic [3:0]        capture_pending_next,
  output logic [3:0][25:0]  capture_line_next,
  output logic              victim_push,
  output logic [27:0]       victim_push_address,
  output logic [5:0]        victim_push_slot,
  output logic [5:0]        fetch_slot,
  input  logic              fetch_issue,
  input  logic [1:0]        fetch_issue_bank,
  input  logic [3:0]        fetch_issue_entry,
  input  logic              beat_request,
  input  logic [5:0]        beat_slot,
  input  logic              beat_half,
  input  logic [1:0]        beat_bank,
  output logic              beat_grant,
  output logic              busy
);

  // Read beat capture
  logic         read_clk;
  logic         read_valid;
  logic [5:0]   read_slot;
  logic         read_half;
  logic [255:0] read_data;
  logic [1:0]   beat_write;

  // Victim capture
  logic [3:0][1:0]        capture_present;
  logic [3:0]             capture_pending;
  logic [3:0][1:0]        capture_written;
  logic [3:0][1:0][255:0] capture_data;
  logic [3:0][5:0]        capture_slot;
  logic [3:0]             capture_done;
  logic [3:0]             victim_first_beat;
  logic [5:0]             older;
  logic [1:0][3:0]        half_pending;
  logic [1:0][3:0]        half_select;
  logic [1:0][1:0]        half_bank;
  logic [1:0]             half_first;
  logic [1:0]             victim_write;
  logic [1:0][5:0]        victim_slot;
  logic [5:0]             first_free;
  logic [5:0]             last_free;

  // Slots
  logic [63:0]       slot_free;
  logic [63:0][1:0]  slot_beats;
  logic [63:0][1:0]  slot_bank;
  logic [63:0][3:0]  slot_entry;

  // Fill in progress
  logic [3:0]        fill_register_free;
  logic [3:0]        fill_done_seen;
  logic [63:0]       fill_ready_next;
  logic [63:0]       fill_first;
  logic              fill_candidate;
  logic              fill_half;
  logic [5:0]        fill_slot;
  logic [5:0]        fill_slot_next;
  logic [1:0]        fill_bank;
  logic [1:0]        fill_bank_next;
  logic [1:0]        fill_read;
  logic              fill_finish;

  // Victim credits
  logic [3:0][3:0]   victim_credits_held;
  logic [3:0][3:0]   victims_buffered;
  logic [3:0]        victim_written_back;

  // Read pipeline and macros
  logic              fill_pending;
  logic              fill_pending_half;
  logic [1:0]        fill_pending_bank;
  logic [3:0]        fill_pending_entry;
  logic [255:0]      fill_word;
  logic [1:0]        fill_row_clk;
  logic              beat_pending;
  logic              beat_pending_half;
  logic [1:0]        beat_pending_bank;
  logic              write_data_clk;
  logic [1:0]        macro_enable;
  logic [1:0]        macro_write;
  logic [1:0][5:0]   macro_address;
  logic [1:0][255:0] macro_write_data;
  logic [1:0][255:0] macro_read_data;

  // Read beat capture register
  clock_gate u_read_gate (
    .clk        (core_clk),
    .enable     (mem_rd_valid),
    .test_enable(test_mode),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_slot <= mem_rd_slot;
    read_half <= mem_rd_beat;
    read_data <= mem_rd_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= mem_rd_valid;
    end
  end

  assign beat_write[0] = read_valid && !read_half;
  assign beat_write[1] = read_valid && read_half;

  // Victim capture registers, one per bank, a half for each beat
  for (genvar bank = 0; bank < 4; bank++) begin : g_victim

    logic [1:0]   half_clk;
    logic [25:0]  line;
    logic [255:0] first_half;
    logic [255:0] second_half;

    assign victim_first_beat[bank] = victim_valid[bank] && !victim_beat[bank];

    clock_gate u_first_gate (
      .clk        (core_clk),
      .enable     (victim_valid[bank] && !victim_beat[bank]),
      .test_enable(test_mode),
      .gated_clk  (half_clk[0])
    );

    clock_gate u_second_gate (
      .clk        (core_clk),
      .enable     (victim_valid[bank] && victim_beat[bank]),
      .test_enable(test_mode),
      .gated_clk  (half_clk[1])
    );

    always_ff @(posedge half_clk[0]) begin
      line <= victim_line[bank];
      first_half <= victim_data[bank];
    end

    always_ff @(posedge half_clk[1]) begin
      second_half <= victim_data[bank];
    end

    assign capture_line[bank] = line;
    assign capture_data[bank][0] = first_half;
    assign capture_data[bank][1] = second_half;

    // Done once both beats are in and written
    assign capture_done[bank] = capture_present[bank][1]
                              && (capture_written[bank][0] || (victim_write[0] && half_select[0][bank]))
                              && (capture_written[bank][1] || (victim_write[1] && half_select[1][bank]));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        capture_present[bank] <= 2'b00;
      end else if (capture_done[bank]) begin
        capture_present[bank] <= {1'b0, victim_first_beat[bank]};
      end else if (victim_valid[bank]) begin
        capture_present[bank][victim_beat[bank]] <= 1'b1;
      end
    end

    assign capture_pending[bank] = capture_present[bank][0];
    assign capture_pending_next[bank] = capture_done[bank] ? victim_first_beat[bank] : (capture_present[bank][0] || victim_first_beat[bank]);
    assign capture_line_next[bank] = victim_first_beat[bank] ? victim_line[bank] : line;

    always_ff @(posedge buffer_clk) begin
      if (!rst_n || capture_done[bank]) begin
        capture_written[bank] <= 2'b00;
      end else begin
        for (int half = 0; half < 2; half++) begin
          if (victim_write[half] && half_select[half][bank]) begin
            capture_written[bank][half] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge buffer_clk) begin
      if ((victim_write[0] && half_select[0][bank]) || (victim_write[1] && half_select[1][bank])) begin
        if (capture_written[bank] == 2'b00) begin
          capture_slot[bank] <= first_free;
        end
      end
    end

  end

  // Capture order: older[k] for the pair (i, j), i < j, is 1 when i is older. A
  // new victim is younger than every pending one, and victims whose first beats
  // arrive together are ordered by bank number.
  localparam int PAIR_I [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_J [6] = '{1, 2, 3, 2, 3, 3};

  for (genvar pair = 0; pair < 6; pair++) begin : g_age
    always_ff @(posedge buffer_clk) begin
      if (!rst_n) begin
        older[pair] <= 1'b1;
      end else if (victim_first_beat[PAIR_J[pair]]) begin
        older[pair] <= 1'b1;
      end else if (victim_first_beat[PAIR_I[pair]]) begin
        older[pair] <= 1'b0;
      end
    end
  end

  function automatic logic is_older(input logic [5:0] order, input int first, input int second);
    logic result;
    result = 1'b0;
    for (int pair = 0; pair < 6; pair++) begin
      if (PAIR_I[pair] == first && PAIR_J[pair] == second) begin
        result = order[pair];
      end
      if (PAIR_I[pair] == second && PAIR_J[pair] == first) begin
        result = !order[pair];
      end
    end
    return result;
  endfunction

  // Oldest victim with an unwritten beat for each macro. Two victims may not
  // take their slots in one cycle, because only one free slot is offered, so
  // the second macro then waits a cycle.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int bank = 0; bank < 4; bank++) begin
        half_pending[half][bank] = capture_present[bank][half] && !capture_written[bank][half];
      end
      for (int bank = 0; bank < 4; bank++) begin
        half_select[half][bank] = half_pending[half][bank];
        for (int other = 0; other < 4; other++) begin
          if (other != bank && half_pending[half][other] && is_older(older, other, bank)) begin
            half_select[half][bank] = 1'b0;
          end
        end
      end
      half_bank[half] = 2'd0;
      for (int bank = 0; bank < 4; bank++) begin
        if (half_select[half][bank]) begin
          half_bank[half] = 2'(bank);
        end
      end
      half_first[half] = (capture_written[half_bank[half]] == 2'b00);
      victim_slot[half] = half_first[half] ? first_free : capture_slot[half_bank[half]];
    end
    victim_write[0] = !beat_write[0] && (|half_pending[0]);
    victim_write[1] = !beat_write[1] && (|half_pending[1]) && !(victim_write[0] && half_first[0] && half_first[1] && (half_bank[0] != half_bank[1]));
  end

  // Queue a victim for the memory channel when its last beat is written
  always_comb begin
    victim_push = 1'b0;
    victim_push_address = '0;
    victim_push_slot = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (capture_done[bank]) begin
        victim_push = 1'b1;
        victim_push_address = {capture_line[bank], 2'(bank)};
        victim_push_slot = (capture_written[bank] == 2'b00) ? first_free : capture_slot[bank];
      end
    end
  end

  // Free slots: the lowest goes to a victim, the highest to a fetch
  always_comb begin
    first_free = 6'd0;
    for (int slot = 63; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        first_free = 6'(slot);
      end
    end
    last_free = 6'd0;
    for (int slot = 0; slot < 64; slot++) begin
      if (slot_free[slot]) begin
        last_free = 6'(slot);
      end
    end
  end

  assign fetch_slot = last_free;

  // A fill is chosen among the slots with both beats in whose bank's fill
  // register is free, and is held until its second beat is read. The choice is
  // registered to keep the slot search off the macros' address and enable.
  // Beats and fill_done arriving now count one cycle later. The slot of the
  // fill in progress is left out whether or not it finishes now, because the
  // choice is loaded only when it does, and this keeps the macro arbitration
  // off the 64-slot search.
  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      fill_ready_next[slot] = (slot_beats[slot] == 2'b11) && !(fill_candidate && (fill_slot == 6'(slot))) && fill_register_free[slot_bank[slot]];
    end
    fill_first = fill_ready_next & ~(fill_ready_next - 64'd1);
    fill_slot_next = 6'd0;
    fill_bank_next = 2'd0;
    for (int slot = 0; slot < 64; slot++) begin
      if (fill_first[slot]) begin
        fill_slot_next = fill_slot_next | 6'(slot);
        fill_bank_next = fill_bank_next | slot_bank[slot];
      end
    end
  end

  assign fill_read[0] = fill_candidate && !fill_half && !beat_write[0] && !victim_write[0];
  assign fill_read[1] = fill_candidate && fill_half && !beat_write[1] && !victim_write[1];
  assign fill_finish = fill_read[1];

  // The choice runs on the free clock because a beat written in the previous
  // cycle can make it valid while the region is otherwise idle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_candidate <= 1'b0;
      fill_half <= 1'b0;
      fill_slot <= 6'd0;
      fill_bank <= 2'd0;
    end else if (fill_read[0]) begin
      fill_half <= 1'b1;
    end else if (!fill_candidate || fill_finish) begin
      fill_candidate <= |fill_ready_next;
      fill_half <= 1'b0;
      fill_slot <= fill_slot_next;
      fill_bank <= fill_bank_next;
    end
  end

  // Fill register credits, one per bank, taken by a fill's first beat and
  // returned by fill_done
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_done_seen <= 4'd0;
      fill_register_free <= 4'hf;
    end else begin
      fill_done_seen <= fill_done;
      for (int bank = 0; bank < 4; bank++) begin
        if (fill_read[0] && (fill_bank == 2'(bank))) begin
          fill_register_free[bank] <= 1'b0;
        end else if (fill_done_seen[bank]) begin
          fill_register_free[bank] <= 1'b1;
        end
      end
    end
  end

  assign beat_grant = beat_request && !beat_write[beat_half] && !victim_write[beat_half] && !fill_read[beat_half];

  // Slot state
  always_ff @(posedge buffer_clk) begin
    if (!rst_n) begin
      slot_free <= '1;
      slot_beats <= '0;
    end else begin
      if (victim_write[0] && half_first[0]) begin
        slot_free[first_free] <= 1'b0;
      end
      if (victim_write[1] && half_first[1]) begin
        slot_free[first_free] <= 1'b0;
      end
      if (fetch_issue) begin
        slot_free[last_free] <= 1'b0;
      end
      if (fill_finish) begin
        slot_free[fill_slot] <= 1'b1;
        slot_beats[fill_slot] <= 2'b00;
      end
      if (beat_grant && beat_half) begin
        slot_free[beat_slot] <= 1'b1;
      end
      if (read_valid) begin
        slot_beats[read_slot][read_half] <= 1'b1;
      end
    end
  end

  // Fill destination of each slot, written when its read command goes out
  for (genvar slot = 0; slot < 64; slot++) begin : g_slot

    logic       slot_clk;
    logic [1:0] bank;
    logic [3:0] entry;

    clock_gate u_slot_gate (
      .clk        (buffer_clk),
      .enable     (fetch_issue && (last_free == 6'(slot))),
      .test_enable(test_mode),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bank <= fetch_issue_bank;
      entry <= fetch_issue_entry;
    end

    assign slot_bank[slot] = bank;
    assign slot_entry[slot] = entry;

  end

  // Macro ports
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      macro_enable[half] = beat_write[half] || victim_write[half] || fill_read[half] || (beat_grant && (beat_half == 1'(half)));
      macro_write[half] = beat_write[half] || victim_write[half];
      if (beat_write[half]) begin
        macro_address[half] = read_slot;
      end else if (victim_write[half]) begin
        macro_address[half] = victim_slot[half];
      end else if (fill_read[half]) begin
        macro_address[half] = fill_slot;
      end else begin
        macro_address[half] = beat_slot;
      end
      if (beat_write[half]) begin
        macro_write_data[half] = read_data;
      end else begin
        macro_write_data[half] = capture_data[half_bank[half]][half];
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_macro
    sram_line u_sram (
      .clk  (core_clk),
      .ce   (macro_enable[half]),
      .we   (macro_write[half]),
      .addr (macro_address[half]),
      .wdata(macro_write_data[half]),
      .rdata(macro_read_data[half])
    );
  end

  // Read pipeline: the macro answers in the next cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
      beat_pending <= 1'b0;
    end else begin
      fill_pending <= |fill_read;
      beat_pending <= beat_grant;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (|fill_read) begin
      fill_pending_half <= fill_read[1];
      fill_pending_bank <= fill_bank;
      fill_pending_entry <= slot_entry[fill_slot];
    end
    if (beat_grant) begin
      beat_pending_half <= beat_half;
      beat_pending_bank <= beat_bank;
    end
  end

  assign fill_word = fill_pending_half ? macro_read_data[1] : macro_read_data[0];

  // Fill output registers, one beat register per row of banks
  for (genvar row = 0; row < 2; row++) begin : g_row

    logic [255:0]    data;
    logic [1:0][3:0] entry;
    logic [1:0]      beat;

    clock_gate u_fill_gate (
      .clk        (core_clk),
      .enable     (fill_pending && (fill_pending_bank[1] == 1'(row))),
      .test_enable(test_mode),
      .gated_clk  (fill_row_clk[row])
    );

    always_ff @(posedge fill_row_clk[row]) begin
      data <= fill_word;
      entry[fill_pending_bank[0]] <= fill_pending_entry;
      beat[fill_pending_bank[0]] <= fill_pending_half;
    end

    assign fill_row_data[row] = data;
    assign fill_entry[row * 2] = entry[0];
    assign fill_entry[row * 2 + 1] = entry[1];
    assign fill_beat[row * 2] = beat[0];
    assign fill_beat[row * 2 + 1] = beat[1];

  end

  // Victim credits. A bank may hold at most eight victims in the line buffer,
  // counted from the first beat until the last write beat is read. A credit goes
  // back only while the bank holds none and its capture register is empty, so
  // once a bank has spent the credits it starts with, a victim can never arrive
  // at a capture register still in use.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      fill_valid_next[bank] = fill_pending && (fill_pending_bank == 2'(bank));
      victim_written_back[bank] = beat_pending && beat_pending_half && (beat_pending_bank == 2'(bank));
      victim_credit_next[bank] = (victim_credits_held[bank] == 4'd0) && (victims_buffered[bank] != 4'd8) && (capture_present[bank] == 2'b00) && !victim_valid[bank];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        victim_credits_held[bank] <= 4'(VICTIM_CREDITS);
        victims_buffered[bank] <= 4'd0;
      end else begin
        victim_credits_held[bank] <= victim_credits_held[bank] - 4'(victim_first_beat[bank]) + 4'(victim_credit_next[bank]);
        victims_buffered[bank] <= victims_buffered[bank] + 4'(victim_first_beat[bank]) - 4'(victim_written_back[bank]);
      end
    end
  end

  // Fill credits go back with a fill's second beat
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_valid <= 4'd0;
      fill_credit <= 4'd0;
      victim_credit <= 4'd0;
      mem_wr_valid <= 1'b0;
    end else begin
      fill_valid <= fill_valid_next;
      fill_credit <= fill_valid_next & {4{fill_pending_half}};
      victim_credit <= victim_credit_next;
      mem_wr_valid <= beat_pending;
    end
  end

  // Write data register
  clock_gate u_write_gate (
    .clk        (core_clk),
    .enable     (beat_pending),
    .test_enable(test_mode),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    mem_wr_data <= beat_pending_half ? macro_read_data[1] : macro_read_data[0];
  end

  assign busy = read_valid || (|capture_pending) || fill_candidate || fill_pending || beat_request || beat_pending;

endmodule
