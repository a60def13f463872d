// Tests of the directory cache testbench, included in dir_tb

  // Check code against the table of the interface
  function automatic void check_code_table();
    logic [25:0] table_masks [6];
    code_t word;
    entry_t data;
    entry_t decoded;
    int status;

    table_masks = '{26'h1f003ff, 26'h2f0fc0f, 26'h3771c71, 26'h3bb6592, 26'h3ddaaa4, 26'h3eed348};
    for (int i = 0; i < 6; i++)
      if (ECC_MASKS[i] != table_masks[i])
        fail($sformatf("check bit %0d covers %h, the interface gives %h", i, ECC_MASKS[i], table_masks[i]));

    // Every single error is corrected and every double error is caught
    for (int n = 0; n < 3; n++) begin
      data = 26'(random.next());
      word = ecc_encode(data);
      for (int i = 0; i < 32; i++) begin
        ecc_decode(word ^ (32'd1 << i), decoded, status);
        if (status != STATUS_CORRECTED || decoded != data)
          fail($sformatf("decoder: bit %0d of %h not corrected", i, word));
        for (int j = i + 1; j < 32; j++) begin
          ecc_decode(word ^ (32'd1 << i) ^ (32'd1 << j), decoded, status);
          if (status != STATUS_UNCORRECTABLE)
            fail($sformatf("decoder: bits %0d and %0d of %h not caught", i, j, word));
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Helpers of the directed tests
  // ---------------------------------------------------------------------------

  function automatic void expect_reads(string what, line_t line, int expected);
    if (reads_of(line) != expected)
      fail($sformatf("%s: line %h read %0d times from memory, expected %0d", what, line, reads_of(line), expected));
  endfunction

  function automatic void expect_fetched(string what, int serial, int expected);
    if (!result_fetched.exists(serial))
      fail($sformatf("%s: request %0d has no answer", what, serial));
    else if (result_fetched[serial] != expected)
      fail($sformatf("%s: request %0d answered with fetched %0d, expected %0d", what, serial, result_fetched[serial], expected));
  endfunction

  // Read back every entry of some lines
  task automatic read_back(logic [31:0] addresses[$]);
    foreach (addresses[i])
      for (int e = 0; e < 16; e++)
        void'(lookup({line_of(addresses[i]), 4'(e)}));
    drain();
  endtask

  task automatic read_back_line(logic [31:0] address);
    for (int e = 0; e < 16; e++)
      void'(lookup({line_of(address), 4'(e)}));
    drain();
  endtask

  task automatic core_reset_pulse(int cycles);
    assert_core_reset();
    step(cycles);
    release_core_reset();
  endtask

  // A ring write to SCRATCH is taken by the node, and the core reset follows in that ring cycle.
  // A lookup of the given address waits through the reset and returns its serial number.
  task automatic core_reset_with_ring_write(int cycles, logic [31:0] address, output int serial);
    int ticket;
    int status;
    logic [31:0] value;
    longint start;

    ticket = ring_send(1'b1, REG_SCRATCH, 32'hc0de_0000 | 32'(random.range(0, 65535)), 1'b1);
    start = cycle;
    while (core_rst_n === 1'b1) begin
      step();
      if (cycle - start > 2000) begin
        fail("the ring write that starts the core reset was never taken");
        finish_run();
      end
    end
    traffic = TRAFFIC_NONE;
    offers.delete();
    step(2);
    serial = lookup(address, 1, 1);
    step(cycles);
    release_core_reset();
    ring_wait(ticket, status, value);
    if (status != 1)
      fail($sformatf("ring write taken as the core reset was asserted answered with status %0d, expected 1", status));
  endtask

  task automatic wait_fill(line_t line, int reads);
    longint start;

    start = cycle;
    while (reads_of(line) < reads || memory.outstanding() != 0) begin
      step();
      if (cycle - start > 5000) begin
        fail($sformatf("line %h never fetched", line));
        return;
      end
    end
    step(60);
  endtask

  // Burst, response hold-off and idle, round after round
  task automatic rounds(int count);
    logic [31:0] address;

    if (working.size() == 0) begin
      build_working_set(16);
      preload(working);
    end

    for (int r = 0; r < count; r++) begin
      for (int i = random.range(1, 6); i > 0; i--) begin
        address = {working[random.range(0, working.size() - 1)], 4'(random.range(0, 15))};
        if (random.chance(5))
          address = fresh_address(random.range(0, 3), random.range(0, 63), random.range(0, 15));
        if (random.chance(50))
          void'(update(address));
        else
          void'(lookup(address));
      end
      step(random.range(0, 3));
      holdoff_until = cycle + random.range(3, 20);
      while (offers.size() > 0 || presenting)
        step();
      step(random.range(10, 25));
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Design review findings
  // ---------------------------------------------------------------------------

  task automatic finding_1();
    logic [31:0] lines[$];
    logic [31:0] others[$];
    logic [31:0] base;
    int m;

    note("TEST finding 1: updates and lookups to entries 2m and 2m+1, and to one entry twice, at gaps 1 to 3");
    for (int i = 0; i < 4; i++) begin
      lines.push_back(fresh_address(0, 1 + i));
      others.push_back(fresh_address(1, 1 + i));
    end
    read_back(lines);
    read_back(others);
    for (int filled = 0; filled < 2; filled++)
      for (int gap = 1; gap <= 3; gap++)
        for (int pattern = 0; pattern < 6; pattern++) begin
          base = {line_of(lines[random.range(0, 3)]), 4'd0};
          m = random.range(0, 7);
          void'(update(base | 32'(2 * m)));
          // The gap is either idle or filled with requests to another bank
          if (filled == 1)
            for (int g = 1; g < gap; g++)
              void'(lookup({line_of(others[random.range(0, 3)]), 4'(random.range(0, 15))}));
          case (pattern)
            0: void'(update(base | 32'(2 * m + 1), filled == 1 ? 1 : gap));
            1: void'(lookup(base | 32'(2 * m + 1), filled == 1 ? 1 : gap));
            2: void'(update(base | 32'(2 * m), filled == 1 ? 1 : gap));
            3: void'(lookup(base | 32'(2 * m), filled == 1 ? 1 : gap));
            4: begin
              void'(update(base | 32'(2 * m + 1), filled == 1 ? 1 : gap));
              void'(update(base | 32'(2 * m), gap));
              void'(lookup(base | 32'(2 * m + 1), gap));
            end
            default: begin
              void'(lookup(base | 32'(2 * m + 1), filled == 1 ? 1 : gap));
              void'(update(base | 32'(2 * m + 1), gap));
              void'(update(base | 32'(2 * m), gap));
            end
          endcase
          step(12);
          void'(lookup(base | 32'(2 * m)));
          void'(lookup(base | 32'(2 * m + 1)));
          drain();
        end
  endtask

  task automatic finding_2();
    logic [31:0] address;
    int serials[$];

    note("TEST finding 2: a second request to a missing line one to three cycles later chains on the first fetch");
    for (int gap = 1; gap <= 3; gap++) begin
      address = fresh_address(2, 10 + gap);
      serials.delete();
      serials.push_back(lookup(address, 1, 1));
      serials.push_back(lookup(address | 32'd1, gap, 1));
      drain();
      expect_reads("lookup then lookup", line_of(address), 1);

      address = fresh_address(2, 20 + gap);
      void'(hint(address));
      serials.push_back(lookup(address | 32'd7, gap, 1));
      drain();
      expect_reads("hint then lookup", line_of(address), 1);

      address = fresh_address(3, 20 + gap, 4);
      void'(update(address, 1, 1));
      void'(update(address, gap, 1));
      void'(lookup(address, gap, 1));
      drain();
      expect_reads("update then update", line_of(address), 1);
    end

    // More than four requests on one fetch
    address = fresh_address(1, 30);
    serials.delete();
    for (int i = 0; i < 8; i++)
      if (i % 3 == 1)
        serials.push_back(update(address | 32'(i % 2)));
      else
        serials.push_back(lookup(address | 32'(i % 2)));
    drain();
    expect_reads("eight requests to one missing line", line_of(address), 1);
    for (int i = 0; i < 4; i++)
      expect_fetched("chained request", serials[i], 1);
  endtask

  task automatic finding_3();
    logic [31:0] lines[$];

    note("TEST finding 3: two and then five misses to one set within the fill latency after reset");
    set_memory(60, 80);
    for (int i = 0; i < 7; i++)
      lines.push_back(fresh_address(1, 7, i));
    void'(update(lines[0]));
    void'(update(lines[1]));
    void'(update(lines[0] | 32'd8, 2));
    step(10);
    for (int i = 2; i < 7; i++)
      void'(update(lines[i]));
    drain();
    set_memory(20, 40);
    read_back(lines);
  endtask

  task automatic finding_4();
    logic [31:0] misses[$];
    logic [31:0] present[$];

    note("TEST finding 4: misses beyond the miss table and the fill credits, and a fifth line in a set with every way reserved");
    for (int b = 0; b < 4; b++)
      present.push_back(fresh_address(b, 62));
    read_back(present);
    set_memory(200, 300);
    for (int i = 0; i < 17; i++) begin
      misses.push_back(fresh_address(2, 30 + i, i % 16));
      if (i % 2 == 0)
        void'(lookup(misses[i]));
      else
        void'(update(misses[i]));
    end
    for (int i = 0; i < 8; i++)
      void'(update({line_of(present[i % 4]), 4'(i)}));
    for (int i = 0; i < 5; i++) begin
      misses.push_back(fresh_address(3, 12, i));
      void'(update(misses[misses.size() - 1]));
    end
    void'(lookup(misses[0] | 32'd3));
    drain(40000);
    set_memory(20, 40);
    read_back(misses);
  endtask

  task automatic finding_5();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] readers[$];
    int m;

    note("TEST finding 5: updates to two words of one macro, then lookups that read the macro every cycle");
    a = fresh_address(1, 40);
    b = fresh_address(1, 41);
    readers.push_back(a);
    readers.push_back(b);
    for (int i = 0; i < 8; i++)
      readers.push_back(fresh_address(1, 42 + i));
    for (int i = 0; i < readers.size(); i++)
      void'(lookup(readers[i]));
    drain();
    for (int n = 0; n < 4; n++) begin
      m = random.range(0, 7);
      void'(update(a | 32'(2 * m)));
      void'(update(b | 32'(2 * m + n % 2)));
      for (int i = 0; i < 20; i++)
        void'(lookup({line_of(readers[2 + random.range(0, 7)]), 4'(2 * m + random.range(0, 1))}));
      void'(lookup(a | 32'(2 * m)));
      void'(lookup(b | 32'(2 * m + n % 2)));
      drain();
    end

    // Response credits under a hold-off
    holdoff_until = cycle + 50;
    for (int i = 0; i < 60; i++)
      void'(lookup({line_of(readers[random.range(0, 9)]), 4'(random.range(0, 15))}));
    drain();
  endtask

  task automatic finding_6();
    logic [31:0] victims[$];
    logic [31:0] fills[$];
    logic [31:0] readers[$];
    logic [31:0] v;
    int m;
    int set;

    note("TEST finding 6: an updated line evicted at gaps 0 to 8, with and without reads of its macro");
    set_memory(15, 25);
    for (int i = 0; i < 6; i++)
      readers.push_back(fresh_address(2, 50 + i));
    read_back(readers);
    for (int reading = 0; reading < 2; reading++)
      for (int gap = 0; gap <= 8; gap++) begin
        set = 20 + 9 * reading + gap;
        victims.delete();
        fills.delete();
        for (int i = 0; i < 4; i++) begin
          victims.push_back(fresh_address(2, set));
          fills.push_back(fresh_address(2, set));
          void'(lookup(victims[i]));
        end
        drain();
        v = victims[random.range(0, 3)];
        m = random.range(0, 7);
        void'(update(v | 32'(2 * m)));
        for (int i = 0; i < 4; i++) begin
          void'(lookup(fills[i], i == 0 ? gap + 1 : 1));
          if (reading == 1)
            void'(lookup({line_of(readers[random.range(0, 5)]), 4'(2 * m + random.range(0, 1))}));
        end
        if (reading == 1)
          for (int i = 0; i < 20; i++)
            void'(lookup({line_of(readers[random.range(0, 5)]), 4'(2 * m + random.range(0, 1))}));
        drain();
        void'(lookup(v | 32'(2 * m)));
        for (int i = 0; i < 4; i++)
          void'(lookup(fills[i] | 32'(2 * m)));
        drain();
      end
    set_memory(20, 40);
  endtask

  task automatic finding_7();
    logic [31:0] address;
    int serial;

    note("TEST finding 7: a gated bank is reset, and its line is looked up in the first cycle after release");
    address = fresh_address(3, 17, 5);
    void'(update(address));
    void'(lookup(address));
    drain();
    step(400);
    serial = lookup(address, 1, 1);
    core_reset_pulse(20);
    wait_answered(serial);
    drain();
  endtask

  task automatic finding_8(int count);
    note($sformatf("TEST finding 8: %0d rounds of burst, response hold-off and idle", count));
    rounds(count);
  endtask

  task automatic finding_12();
    logic [31:0] address;
    logic [31:0] value;
    int serial;

    note("TEST finding 12: a ring write in the cycle the core reset is asserted, and a fill with a tag error");
    address = fresh_address(0, 33);
    void'(update(address));
    drain();
    core_reset_with_ring_write(30, address, serial);
    wait_answered(serial);
    ring_read(REG_SCRATCH, value);

    ring_write(REG_CONTROL, 32'd3);
    address = fresh_address(1, 34);
    void'(hint(address));
    wait_fill(line_of(address), 1);
    ring_write(REG_CONTROL, 32'd1);
    void'(lookup(address | 32'd2, 1, 0));
    void'(update(address | 32'd3));
    void'(lookup(address | 32'd3));
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Second review
  // ---------------------------------------------------------------------------

  task automatic case_1();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    int m;

    note("TEST second review case 1: an update displaced from the write buffer by another update to its macro");
    a = fresh_address(1, 20);
    b = fresh_address(1, 21);
    c = fresh_address(1, 22);
    void'(lookup(a));
    void'(lookup(b));
    void'(lookup(c));
    drain();
    for (int gap = 1; gap <= 3; gap++)
      for (int last = 0; last < 2; last++) begin
        m = random.range(0, 7);
        void'(update(a | 32'(2 * m)));
        void'(update(b | 32'(2 * m), gap));
        void'(lookup(c | 32'(2 * ((m + 1) % 8)), gap));
        if (last == 0)
          void'(lookup(a | 32'(2 * m), gap));
        else
          void'(update(a | 32'(2 * m + 1), gap));
        step(15);
        void'(lookup(a | 32'(2 * m)));
        void'(lookup(a | 32'(2 * m + 1)));
        void'(lookup(b | 32'(2 * m)));
        drain();
      end
  endtask

  task automatic case_2();
    logic [31:0] clean[$];
    logic [31:0] misses[$];
    int set;

    note("TEST second review case 2: updates to a clean line chosen as victim");
    for (int delay = 0; delay < 4; delay++) begin
      set = 40 + delay;
      clean.delete();
      misses.delete();
      for (int i = 0; i < 4; i++) begin
        clean.push_back(fresh_address(3, set, i));
        misses.push_back(fresh_address(3, set, i));
      end
      set_memory(20, 40);
      for (int i = 0; i < 4; i++)
        void'(lookup(clean[i]));
      drain();
      set_memory(100, 120);
      for (int i = 0; i < 4; i++)
        void'(lookup(misses[i]));
      // Updates to the clean lines follow while their ways are being refilled
      for (int i = 0; i < 4; i++)
        void'(update(clean[i] | 32'(2 * i), i == 0 ? 1 + 3 * delay : 1));
      drain();
      set_memory(20, 40);
      for (int i = 0; i < 4; i++)
        void'(lookup(clean[i] | 32'(2 * i)));
      drain();
    end
  endtask

  task automatic case_3();
    logic [31:0] dirty[$];
    logic [31:0] miss;
    int set;

    note("TEST second review case 3: a lookup of a dirty line just chosen as victim");
    for (int gap = 1; gap <= 4; gap++) begin
      set = 50 + gap;
      dirty.delete();
      for (int i = 0; i < 4; i++) begin
        dirty.push_back(fresh_address(0, set, i));
        void'(update(dirty[i]));
        void'(update(dirty[i] | 32'd8));
      end
      drain();
      miss = fresh_address(0, set);
      void'(lookup(miss));
      for (int i = 0; i < 4; i++)
        void'(lookup(dirty[i], i == 0 ? gap : 1));
      drain();
      read_back(dirty);
    end
  endtask

  // Victims held in the top while the bank has no fill outstanding
  task automatic case_4(int bank);
    logic [31:0] held[$];
    logic [31:0] misses[$];
    int serials[$];
    int writes_before;
    int fetched;
    longint start;

    note("TEST second review case 4: a request parked for a victim credit while no fill is outstanding");
    set_memory(10, 20, 1, 4);
    for (int s = 0; s < 9; s++)
      for (int w = 0; w < 4; w++) begin
        held.push_back(fresh_address(bank, 48 + s, w));
        void'(update(held[held.size() - 1]));
      end
    drain();

    // The block spends its command credits on reads of another bank, and the controller keeps them
    memory.withhold = 1'b1;
    for (int i = 0; i < MEM_CREDITS; i++)
      void'(lookup(fresh_address((bank + 1) % 4, 10 + i)));
    drain();
    expect_equal("command credits held by the block", memory.block_credits, 0);

    // Eight misses with dirty victims; credits are given one at a time until every fetch is out
    writes_before = memory.write_commands;
    for (int s = 0; s < 8; s++) begin
      misses.push_back(fresh_address(bank, 48 + s, 1));
      serials.push_back(lookup(misses[s]));
    end
    start = cycle;
    fetched = 0;
    while (fetched < 8) begin
      if (memory.block_credits == 0 && memory.credit_due.size() == 0)
        memory.give_credit(cycle + 1);
      step();
      fetched = 0;
      foreach (misses[i])
        fetched += reads_of(line_of(misses[i]));
      if (cycle - start > 4000) begin
        fail($sformatf("case 4: only %0d of 8 fetches sent", fetched));
        break;
      end
    end
    foreach (serials[i])
      wait_answered(serials[i]);
    note($sformatf("case 4: %0d of 8 victims still held in the top with every fill returned",
                   8 - (memory.write_commands - writes_before)));

    // The ninth miss needs a victim credit
    misses.push_back(fresh_address(bank, 56, 1));
    void'(lookup(misses[8]));
    void'(lookup(misses[0] | 32'd5));
    void'(lookup(held[35] | 32'd5));
    step(300);
    memory.release_credits(cycle);
    drain();
    read_back(held);
    set_memory(20, 40);
  endtask

  task automatic case_5();
    logic [31:0] address;
    code_t flips;

    note("TEST second review case 5: the neighbour of an updated entry with one and two bit errors, forwarded at gaps 1 to 3");
    for (int bits = 1; bits <= 2; bits++)
      for (int gap = 1; gap <= 3; gap++)
        for (int neighbour = 0; neighbour < 2; neighbour++) begin
          address = fresh_address(1, 50 + gap, 0);
          flips = bits == 1 ? (32'd1 << random.range(0, 31)) : (32'd1 << random.range(0, 25)) | (32'd1 << random.range(26, 31));
          memory.inject(line_of(address), 4 + neighbour, flips);
          void'(lookup(address | 32'd9));
          drain();
          void'(update(address | 32'(4 + (neighbour ^ 1))));
          void'(lookup(address | 32'(4 + neighbour), gap));
          void'(lookup(address | 32'(4 + neighbour), 1));
          drain();
          void'(lookup(address | 32'(4 + neighbour)));
          drain();
        end
  endtask

  task automatic case_6();
    logic [31:0] address;
    int serial;

    note("TEST second review case 6: a valid way with an uncorrectable tag");
    for (int first = 0; first < 2; first++) begin
      ring_write(REG_CONTROL, 32'd5);
      address = fresh_address(2, 60 + first, 3);
      void'(hint(address));
      wait_fill(line_of(address), 1);
      ring_write(REG_CONTROL, 32'd1);
      model.expect_tag_fault(line_of(address));
      if (first == 0)
        serial = lookup(address, 1, 0);
      else
        serial = update(address, 1, 0);
      drain();
      if (result_status[serial] != 2 || result_entry[serial] != '0)
        fail("case 6: the access to a line with an uncorrectable tag was not answered with status 2 and entry zero");
      void'(lookup(address, 1, 1));
      void'(lookup(address | 32'd1));
      drain();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Interface outcomes
  // ---------------------------------------------------------------------------

  task automatic slot_sharing();
    int serials[$];

    note("TEST line-buffer slots: eight slow fills of one bank do not hold the fills of another");
    set_memory(20, 40);
    memory.slow_bank = 0;
    memory.slow_latency = 1500;
    for (int i = 0; i < 8; i++)
      void'(lookup(fresh_address(0, 20 + i)));
    step(40);
    for (int i = 0; i < 8; i++)
      serials.push_back(lookup(fresh_address(1, 20 + i), 1, 1));
    foreach (serials[i]) begin
      wait_answered(serials[i]);
      if (result_latency[serials[i]] > 400)
        fail($sformatf("a miss of bank 1 took %0d cycles while bank 0 waited for its fills", result_latency[serials[i]]));
    end
    memory.slow_bank = -1;
    drain();
  endtask

  task automatic hint_rules();
    logic [31:0] address;

    note("TEST hints: fetched once, dropped when present, pending, disabled or reserved");
    address = fresh_address(0, 44);
    void'(offer(OP_RESERVED, address, '0));
    step(200);
    expect_reads("reserved op", line_of(address), 0);
    ring_write(REG_CONTROL, 32'd0);
    address = fresh_address(0, 45);
    void'(hint(address));
    step(200);
    expect_reads("hint while hints are disabled", line_of(address), 0);
    ring_write(REG_CONTROL, 32'd1);
    address = fresh_address(0, 46);
    void'(hint(address));
    void'(hint(address | 32'd3));
    void'(hint(address | 32'd5, 3));
    wait_fill(line_of(address), 1);
    void'(hint(address));
    step(100);
    expect_reads("hints to one line", line_of(address), 1);
    void'(lookup(address, 1, 0));
    drain();
  endtask

  task automatic register_rules();
    int status;
    logic [31:0] value;

    note("TEST registers: reset values, read-only and unlisted addresses, counter clear");
    ring_read(REG_ID, value);
    ring_access(1'b1, REG_ID, 32'h1234_5678, status, value);
    ring_read(REG_ID, value);
    ring_access(1'b0, 8'h1c, '0, status, value);
    ring_access(1'b1, 8'h1c, 32'hffff_ffff, status, value);
    ring_access(1'b0, 8'h05, '0, status, value);
    ring_access(1'b0, 8'hfc, '0, status, value);
    ring_access(1'b1, REG_RESPONSES, 32'h0, status, value);
    ring_read(REG_RESPONSES, value);
    ring_write(REG_CORRECTED, 32'h1);
    ring_write(REG_UNCORRECTABLE, 32'h0);
    ring_read(REG_CORRECTED, value);
    ring_read(REG_UNCORRECTABLE, value);
    ring_write(REG_SCRATCH, 32'ha5a5_5a5a);
    ring_read(REG_SCRATCH, value);
    ring_read(REG_CONTROL, value);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    longint window_start;
    longint accepted_start;
    longint stalled_start;
    logic [31:0] value;

    note("workload: 384 working lines, prefetch hints, misses with dirty victims, a request offered every cycle");
    set_memory(24, 48, 2, 6);
    build_working_set(96);
    foreach (working[i])
      void'(lookup({working[i], 4'(random.range(0, 15))}));
    drain();
    traffic = TRAFFIC_WORKLOAD;
    offer_percent = 100;
    step(500);
    window_start = cycle;
    accepted_start = accepted_total;
    stalled_start = stalled_cycles;
    while (cycle < window_start + 3000) begin
      ring_read(REG_RESPONSES, value);
      step(random.range(100, 200));
    end
    note($sformatf("%0d requests accepted in %0d cycles, trk_req_ready low in %0d of them",
                   accepted_total - accepted_start, cycle - window_start, stalled_cycles - stalled_start));
    $display("FIGURE accepted_per_kcycle %0d", (accepted_total - accepted_start) * 1000 / (cycle - window_start));
    traffic = TRAFFIC_NONE;
  endtask

  task automatic test_latency();
    logic [31:0] lines[$];
    int serial;

    note("latency: isolated hits, lookups and updates, in every bank");
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++)
        lines.push_back(fresh_address(b, 8 * i + b));
    read_back(lines);
    for (int i = 0; i < 64; i++) begin
      if (i % 2 == 0)
        serial = offer(OP_LOOKUP, lines[random.range(0, 15)] | 32'(random.range(0, 15)), '0, 1, 0, 9);
      else
        serial = offer(OP_UPDATE, lines[random.range(0, 15)] | 32'(random.range(0, 15)), random_value(), 1, 0, 9);
      wait_answered(serial);
      step(i % 16 == 15 ? 400 : random.range(20, 40));
    end
    $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
  endtask

  task automatic test_idle();
    real idle_start;
    real idle_end;

    note("idle: traffic, 2,000 cycles without requests, traffic");
    set_memory(24, 48, 2, 6);
    build_working_set(64);
    preload(working);
    run_traffic(TRAFFIC_WORKLOAD, 1500);
    drain();
    ring_background_percent = 0;
    while (ring_offers.size() > 0 || ring_presenting || ring_expected.size() > 0)
      step();
    expect_quiet = 1'b1;
    idle_start = $realtime;
    step(2000);
    idle_end = $realtime;
    expect_quiet = 1'b0;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    ring_background_percent = 5;
    run_traffic(TRAFFIC_WORKLOAD, 1000);
  endtask

  task automatic test_core_reset();
    logic [31:0] address;
    logic [31:0] value;
    int serial;
    int ticket;
    int status;

    note("core_reset: core reset alone in mid-traffic, ring accesses during it, an access in the first cycle after");
    set_memory(20, 60, 2, 8);
    build_working_set(16);
    preload(working);
    ring_write(REG_SCRATCH, 32'h1357_9bdf);

    // Mid-traffic, started by a ring write that must not be performed
    address = {working[3], 4'd6};
    void'(update(address));
    traffic = TRAFFIC_WORKLOAD;
    step(300);
    ticket = ring_send(1'b1, REG_SCRATCH, 32'hdead_beef, 1'b1);
    while (core_rst_n === 1'b1)
      step();
    traffic = TRAFFIC_NONE;
    offers.delete();
    junk_beats_in_reset = 1'b1;
    step(2);
    for (int i = 0; i < 3; i++) begin
      ring_wait(ring_send(i == 1, i == 0 ? REG_ID : REG_SCRATCH, 32'h0bad_0bad, 1'b0), status, value);
      if (status != 1)
        fail($sformatf("ring access during the core reset answered with status %0d", status));
    end
    ring_wait(ticket, status, value);
    serial = lookup(address, 1, 1);
    step(20);
    junk_beats_in_reset = 1'b0;
    release_core_reset();
    wait_answered(serial);
    ring_read(REG_SCRATCH, value);
    ring_read(REG_CONTROL, value);
    ring_read(REG_RESPONSES, value);
    run_traffic(TRAFFIC_WORKLOAD, 500);
    drain();

    // A short pulse in mid-traffic
    traffic = TRAFFIC_WORKLOAD;
    step(200);
    assert_core_reset();
    step(2);
    traffic = TRAFFIC_NONE;
    offers.delete();
    serial = lookup({working[5], 4'd1}, 1, 1);
    release_core_reset();
    wait_answered(serial);
    run_traffic(TRAFFIC_WORKLOAD, 300);
    drain();

    finding_7();
    run_traffic(TRAFFIC_WORKLOAD, 300);
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    int ticket;
    int status;

    note("ring_reset: ring reset alone in mid-traffic, a ring access in the first cycle after");
    set_memory(20, 50, 2, 8);
    build_working_set(32);
    preload(working);
    ring_background_percent = 30;
    ring_write(REG_SCRATCH, 32'h2468_ace0);
    traffic = TRAFFIC_WORKLOAD;
    step(300);
    for (int i = 0; i < 3; i++)
      void'(ring_send(1'b0, REG_RESPONSES, '0));
    step(random.range(20, 60));
    ring_rst_n = 1'b0;
    step(8);
    ticket = ring_send(1'b0, REG_SCRATCH, '0);
    step(60);
    ring_rst_n = 1'b1;
    ring_wait(ticket, status, value);
    if (status != 0 || value != 32'h2468_ace0)
      fail($sformatf("ring read after the ring reset: status %0d value %h", status, value));
    step(500);
    ring_read(REG_RESPONSES, value);
    traffic = TRAFFIC_NONE;
    drain();

    // Hits in every cycle carry the counters past 65,536
    note("TEST counters past 65,536 responses");
    while (responses_sent < 67000) begin
      repeat (500)
        if (random.chance(70))
          void'(lookup({working[random.range(0, working.size() - 1)], 4'(random.range(0, 15))}));
        else
          void'(update({working[random.range(0, working.size() - 1)], 4'(random.range(0, 15))}));
      while (offers.size() > 0)
        step();
      result_fetched.delete();
      result_status.delete();
      result_entry.delete();
      result_latency.delete();
    end
    drain();
    ring_read(REG_RESPONSES, value);
    ring_read(REG_FETCHED, value);
    ring_background_percent = 5;
  endtask

  task automatic test_backpressure();
    logic [31:0] lines[$];

    note("backpressure: response hold-off, full miss table, reserved set, withheld credits, rounds of burst and idle");
    set_memory(24, 48, 2, 6);
    build_working_set(32);
    preload(working);

    note("TEST response hold-off of 50 cycles in mid-traffic");
    traffic = TRAFFIC_WORKLOAD;
    step(300);
    ready_fell = 1'b0;
    holdoff_until = cycle + 50;
    step(50);
    if (!ready_fell)
      fail("trk_req_ready stayed high through a 50-cycle response hold-off");
    step(300);
    drain();

    note("TEST full miss table and slow memory");
    set_memory(250, 350);
    for (int i = 0; i < 20; i++) begin
      lines.push_back(fresh_address(2, 40 + i, i % 16));
      if (i % 3 == 0)
        void'(update(lines[i]));
      else
        void'(lookup(lines[i]));
    end
    for (int i = 0; i < 12; i++)
      void'(lookup({working[random.range(0, working.size() - 1)], 4'(i)}));
    drain(40000);

    note("TEST every way of a set reserved");
    lines.delete();
    set_memory(100, 150);
    for (int i = 0; i < 6; i++) begin
      lines.push_back(fresh_address(1, 33, i));
      void'(update(lines[i]));
      void'(lookup(lines[i]));
    end
    drain(40000);
    set_memory(24, 48, 2, 6);
    read_back(lines);

    case_4(3);
    slot_sharing();

    note("TEST slow credits and memory under traffic");
    set_memory(80, 200, 20, 60);
    run_traffic(TRAFFIC_WORKLOAD, 1500);
    drain(40000);
    set_memory(10, 30, 1, 4);
    finding_8(1000);
  endtask

  task automatic test_ecc();
    logic [31:0] address;
    logic [31:0] fills[$];
    logic [31:0] hinted;
    logic [31:0] missed;
    logic [31:0] value;

    note("ecc: entry errors from memory, neighbours, counters, tag fault injection");
    set_memory(20, 40);

    note("TEST entry errors in one line");
    address = fresh_address(0, 12);
    memory.inject(line_of(address), 0, 32'h0000_0020);
    memory.inject(line_of(address), 2, 32'h1000_0000);
    memory.inject(line_of(address), 3, 32'h0002_0008);
    memory.inject(line_of(address), 4, 32'h0200_0000);
    memory.inject(line_of(address), 5, 32'h4000_0001);
    memory.inject(line_of(address), 7, 32'h8000_0000);
    memory.inject(line_of(address), 10, 32'h0c00_0000);
    memory.inject(line_of(address), 11, 32'h0000_1000);
    memory.inject(line_of(address), 13, 32'h0001_8000);
    memory.inject(line_of(address), 14, 32'h0000_0400);
    read_back_line(address);
    read_back_line(address);
    void'(update(address | 32'd1));
    void'(update(address | 32'd2));
    void'(update(address | 32'd4));
    void'(update(address | 32'd3));
    void'(update(address | 32'd11));
    void'(update(address | 32'd14));
    void'(update(address | 32'd15));
    drain();
    read_back_line(address);

    // Evict the line and fetch it again
    for (int i = 0; i < 4; i++) begin
      fills.push_back(fresh_address(0, 12));
      void'(lookup(fills[i]));
    end
    drain();
    read_back_line(address);

    note("TEST counters: read and clear");
    ring_read(REG_CORRECTED, value);
    ring_read(REG_UNCORRECTABLE, value);
    ring_write(REG_CORRECTED, 32'h0);
    ring_write(REG_UNCORRECTABLE, 32'hffff_ffff);
    ring_read(REG_CORRECTED, value);
    ring_read(REG_UNCORRECTABLE, value);
    read_back_line(address);
    ring_read(REG_CORRECTED, value);
    ring_read(REG_UNCORRECTABLE, value);

    note("TEST tag fault injection of one bit, by a hint and by a miss");
    ring_write(REG_CONTROL, 32'd3);
    hinted = fresh_address(1, 14);
    void'(hint(hinted));
    wait_fill(line_of(hinted), 1);
    missed = fresh_address(3, 14);
    void'(lookup(missed, 1, 1));
    void'(lookup(missed | 32'd1, 1, 1));
    drain();
    ring_write(REG_CONTROL, 32'd1);
    void'(lookup(hinted | 32'd9, 1, 0));
    void'(update(hinted | 32'd1));
    void'(lookup(hinted | 32'd1));
    void'(lookup(missed | 32'd2, 1, 0));
    drain();

    note("TEST tag fault injection of two bits under a chain of lookups");
    ring_write(REG_CONTROL, 32'd5);
    missed = fresh_address(2, 15);
    for (int i = 0; i < 7; i++) begin
      offers.push_back(make_request(OP_LOOKUP, missed | 32'(i), '0));
      offers[offers.size() - 1].tag_fault_allowed = 1'b1;
    end
    drain();
    ring_write(REG_CONTROL, 32'd1);
    read_back_line(missed);

    note("TEST tag fault injection of two bits");
    case_6();
    case_5();
  endtask

  task automatic test_review();
    finding_3();
    finding_1();
    finding_2();
    finding_4();
    finding_5();
    finding_6();
    finding_7();
    finding_8(100);
    finding_12();
    case_1();
    case_2();
    case_3();
    case_4(0);
    case_5();
    case_6();
    hint_rules();
    register_rules();
  endtask

  task automatic test_collide();
    logic [31:0] value;

    note("collide: random traffic on eleven lines in four sets");
    build_collide_set();
    rsp_ready_percent = 85;
    ring_background_percent = 20;
    for (int segment = 0; segment < 16; segment++) begin
      set_memory(random.range(3, 20), random.range(25, 90), random.range(1, 4), random.range(5, 20));
      traffic = TRAFFIC_COLLIDE;
      offer_percent = random.range(30, 100);
      step(600);
      if (random.chance(50)) begin
        holdoff_until = cycle + random.range(10, 50);
        step(100);
      end
      if (random.chance(50)) begin
        memory.withhold = 1'b1;
        step(random.range(50, 200));
        memory.release_credits(cycle);
      end
      step(600);
      ring_read(REG_RESPONSES, value);
    end
    traffic = TRAFFIC_NONE;
    rsp_ready_percent = 100;
  endtask
