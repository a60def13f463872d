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

  // Every case runs in set 5 of bank 0, from an empty cache after a core reset
  localparam int CASE_SET = 5;

  logic [31:0] case_ways[4];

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

  // Ring writes taken at several distances before a core reset of several lengths are never performed
  task automatic ring_write_reset_sweep();
    int ticket;
    int status;
    logic [31:0] value;
    int lengths[3];

    note("TEST ring writes taken 1 to 26 ns before core resets of 2, 8 and 30 cycles");
    lengths = '{2, 8, 30};
    for (int offset = 1; offset <= 26; offset += 5)
      foreach (lengths[i]) begin
        reset_offset_ns = real'(offset);
        ticket = ring_send(1'b1, REG_SCRATCH, 32'h5c00_0000 | 32'(offset * 256 + lengths[i]), 1'b1);
        while (core_rst_n === 1'b1)
          step();
        step(lengths[i]);
        release_core_reset();
        ring_wait(ticket, status, value);
        ring_read(REG_SCRATCH, value);
        step(random.range(5, 30));
      end
    reset_offset_ns = 1.0;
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
    int step_gap;

    note("TEST finding 1: updates and lookups to entries 2m and 2m+1, and to one entry twice, at gaps 1 to 3");
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++) begin
        lines.push_back(fresh_address(b, 1 + i));
        others.push_back(fresh_address((b + 1) % 4, 5 + i));
        void'(lookup(lines[lines.size() - 1]));
        void'(lookup(others[others.size() - 1]));
      end
    drain();
    for (int b = 0; b < 4; b++)
      for (int filled = 0; filled < 2; filled++)
        for (int gap = 1; gap <= 3; gap++)
          for (int pattern = 0; pattern < 6; pattern++) begin
            base = {line_of(lines[4 * b + random.range(0, 3)]), 4'd0};
            m = random.range(0, 7);
            step_gap = filled == 1 ? 1 : gap;
            void'(update(base | 32'(2 * m)));
            // The gap is either idle or filled with requests to another bank
            if (filled == 1)
              for (int g = 1; g < gap; g++)
                void'(lookup({line_of(others[4 * b + random.range(0, 3)]), 4'(random.range(0, 15))}));
            case (pattern)
              0: void'(update(base | 32'(2 * m + 1), step_gap));
              1: void'(lookup(base | 32'(2 * m + 1), step_gap));
              2: void'(update(base | 32'(2 * m), step_gap));
              3: void'(lookup(base | 32'(2 * m), step_gap));
              4: begin
                void'(update(base | 32'(2 * m + 1), step_gap));
                void'(update(base | 32'(2 * m), gap));
                void'(lookup(base | 32'(2 * m + 1), gap));
              end
              default: begin
                void'(lookup(base | 32'(2 * m + 1), step_gap));
                void'(update(base | 32'(2 * m + 1), gap));
                void'(update(base | 32'(2 * m), gap));
              end
            endcase
            step(12);
            void'(lookup(base | 32'(2 * m)));
            void'(lookup(base | 32'(2 * m + 1)));
            drain(20000, 4);
          end
  endtask

  task automatic finding_2();
    logic [31:0] address;
    logic [31:0] lines[$];
    int serials[$];

    note("TEST finding 2: a second request to a missing line one to three cycles later chains on the first fetch");
    for (int b = 0; b < 4; b++)
      for (int gap = 1; gap <= 3; gap++) begin
        address = fresh_address(b, 10 + gap);
        void'(lookup(address, 1, 1));
        void'(lookup(address | 32'd1, gap, 1));
        drain(20000, 4);
        expect_reads("lookup then lookup", line_of(address), 1);

        address = fresh_address(b, 20 + gap);
        void'(hint(address));
        void'(lookup(address | 32'd7, gap, 1));
        drain(20000, 4);
        expect_reads("hint then lookup", line_of(address), 1);

        address = fresh_address(b, 24 + gap, 4);
        void'(update(address, 1, 1));
        void'(update(address, gap, 1));
        void'(lookup(address, gap, 1));
        drain(20000, 4);
        expect_reads("update then update", line_of(address), 1);
      end

    // Chains on every miss entry of every bank, twice, so that each entry is used again after a
    // full chain
    set_memory(100, 150);
    for (int round = 0; round < 2; round++) begin
      serials.delete();
      lines.delete();
      for (int i = 0; i < 16; i++)
        for (int b = 0; b < 4; b++) begin
          address = fresh_address(b, 32 + i, i);
          lines.push_back(address);
          serials.push_back(lookup(address, 1, 1));
          for (int k = 1; k < 4; k++)
            serials.push_back(lookup(address | 32'(k), 1, 1));
        end
      drain(40000);
      foreach (serials[i])
        expect_fetched("request chained on a busy miss table", serials[i], 1);
      foreach (lines[i])
        expect_reads("chains on every miss entry", line_of(lines[i]), 1);
    end

    // A later request finds a pending line through the miss table alone, for the line in
    // each of the first seven miss entries. Seven waiting misses leave one response credit.
    set_memory(150, 150);
    for (int entry = 0; entry < 7; entry++) begin
      lines.delete();
      for (int i = 0; i < 7; i++)
        for (int b = 0; b < 4; b++) begin
          lines.push_back(fresh_address(b, 48 + i, i));
          void'(lookup(lines[lines.size() - 1]));
        end
      step(20);
      for (int b = 0; b < 4; b++)
        void'(lookup(lines[4 * entry + b] | 32'd6, 1, 1));
      drain(40000, 4);
      foreach (lines[i])
        expect_reads("a request through the miss table", line_of(lines[i]), 1);
    end
    set_memory(20, 40);

    // More than four requests on one fetch
    for (int b = 0; b < 4; b++) begin
      address = fresh_address(b, 30);
      serials.delete();
      for (int i = 0; i < 8; i++)
        if (i % 3 == 1)
          serials.push_back(update(address | 32'(i % 2)));
        else
          serials.push_back(lookup(address | 32'(i % 2)));
      drain(20000, 4);
      expect_reads("eight requests to one missing line", line_of(address), 1);
      for (int i = 0; i < 4; i++)
        expect_fetched("chained request", serials[i], 1);
    end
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
    for (int i = 0; i < 17; i++)
      for (int b = 0; b < 4; b++) begin
        misses.push_back(fresh_address(b, 30 + i, i % 16));
        if (i % 2 == 0)
          void'(lookup(misses[misses.size() - 1]));
        else
          void'(update(misses[misses.size() - 1]));
      end
    for (int i = 0; i < 8; i++)
      void'(update({line_of(present[i % 4]), 4'(i)}));
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 5; i++) begin
        misses.push_back(fresh_address(b, 12, i));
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
    for (int n = 0; n < 8; n++) begin
      a = fresh_address(n % 4, 40);
      b = fresh_address(n % 4, 41);
      readers.delete();
      for (int i = 0; i < 8; i++) begin
        readers.push_back(fresh_address(n % 4, 42 + i));
        void'(lookup(readers[i]));
      end
      void'(lookup(a));
      void'(lookup(b));
      drain(20000, 4);
      m = random.range(0, 7);
      void'(update(a | 32'(2 * m)));
      void'(update(b | 32'(2 * m + n / 4)));
      for (int i = 0; i < 20; i++)
        void'(lookup({line_of(readers[random.range(0, 7)]), 4'(2 * m + random.range(0, 1))}));
      void'(lookup(a | 32'(2 * m)));
      void'(lookup(b | 32'(2 * m + n / 4)));
      drain(20000, 4);
    end

    // Response credits under a hold-off
    holdoff_until = cycle + 50;
    for (int i = 0; i < 60; i++)
      void'(lookup({line_of(readers[random.range(0, 7)]), 4'(random.range(0, 15))}));
    drain();
  endtask

  task automatic finding_6();
    logic [31:0] victims[$];
    logic [31:0] fills[$];
    logic [31:0] readers[$];
    logic [31:0] v;
    int m;
    int set;
    int bank;

    note("TEST finding 6: an updated line evicted at gaps 0 to 8, with and without reads of its macro");
    set_memory(15, 25);
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 6; i++) begin
        readers.push_back(fresh_address(b, 50 + i));
        void'(lookup(readers[readers.size() - 1]));
      end
    drain();
    for (int reading = 0; reading < 2; reading++)
      for (int gap = 0; gap <= 8; gap++) begin
        bank = (gap + reading) % 4;
        set = 20 + 9 * reading + gap;
        victims.delete();
        fills.delete();
        for (int i = 0; i < 4; i++) begin
          victims.push_back(fresh_address(bank, set));
          fills.push_back(fresh_address(bank, set));
          void'(lookup(victims[i]));
        end
        drain(20000, 4);
        v = victims[random.range(0, 3)];
        m = random.range(0, 7);
        void'(update(v | 32'(2 * m)));
        for (int i = 0; i < 4; i++) begin
          void'(lookup(fills[i], i == 0 ? gap + 1 : 1));
          if (reading == 1)
            void'(lookup({line_of(readers[6 * bank + random.range(0, 5)]), 4'(2 * m + random.range(0, 1))}));
        end
        if (reading == 1)
          for (int i = 0; i < 20; i++)
            void'(lookup({line_of(readers[6 * bank + random.range(0, 5)]), 4'(2 * m + random.range(0, 1))}));
        drain();
        void'(lookup(v | 32'(2 * m)));
        for (int i = 0; i < 4; i++)
          void'(lookup(fills[i] | 32'(2 * m)));
        drain(20000, 4);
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
    logic [31:0] pool[$];
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    int gap;

    note("TEST second review case 1: an update displaced from the write buffer by another update to its macro");
    for (int bank = 0; bank < 4; bank++) begin
      pool.delete();
      for (int i = 0; i < 4; i++) begin
        pool.push_back(fresh_address(bank, 20));
        void'(lookup(pool[i]));
      end
      c = fresh_address(bank, 21);
      void'(lookup(c));
      drain(20000, 4);
      for (int m = 0; m < 8; m++)
        for (int way = 0; way < 4; way++)
          for (int n = 0; n < 4; n++) begin
            gap = n < 2 ? 1 : random.range(2, 3);
            a = pool[way];
            b = pool[(way + random.range(1, 3)) % 4];
            void'(update(a | 32'(2 * m)));
            void'(update(b | 32'(2 * m), gap));
            void'(lookup(c | 32'(2 * ((m + 1) % 8)), gap));
            if (n % 2 == 0)
              void'(lookup(a | 32'(2 * m), gap));
            else
              void'(update(a | 32'(2 * m + 1), gap));
            step(12);
            void'(lookup(a | 32'(2 * m)));
            void'(lookup(a | 32'(2 * m + 1)));
            void'(lookup(b | 32'(2 * m)));
            drain(20000, 4);
          end
    end
  endtask

  task automatic case_2();
    logic [31:0] clean[$];
    logic [31:0] misses[$];
    int set;

    note("TEST second review case 2: updates to a clean line chosen as victim");
    for (int delay = 0; delay < 8; delay++) begin
      set = 40 + delay;
      clean.delete();
      misses.delete();
      for (int i = 0; i < 4; i++) begin
        clean.push_back(fresh_address(delay % 4, set, i));
        misses.push_back(fresh_address(delay % 4, set, i));
      end
      set_memory(20, 40);
      for (int i = 0; i < 4; i++)
        void'(lookup(clean[i]));
      drain(20000, 4);
      set_memory(100, 120);
      for (int i = 0; i < 4; i++)
        void'(lookup(misses[i]));
      // Updates to the clean lines follow while their ways are being refilled
      for (int i = 0; i < 4; i++)
        void'(update(clean[i] | 32'(2 * i), i == 0 ? 1 + 2 * (delay / 4) + delay % 4 : 1));
      drain();
      set_memory(20, 40);
      for (int i = 0; i < 4; i++)
        void'(lookup(clean[i] | 32'(2 * i)));
      drain(20000, 4);

      // Four more misses empty the set, so the updates are read back from memory
      for (int i = 0; i < 4; i++)
        void'(lookup(fresh_address(delay % 4, set)));
      drain(20000, 4);
      for (int i = 0; i < 4; i++)
        void'(lookup(clean[i] | 32'(2 * i), 1, 1));
      drain(20000, 4);
    end
  endtask

  task automatic case_3();
    logic [31:0] dirty[$];
    logic [31:0] miss;
    logic [31:0] victim;
    int set;

    note("TEST second review case 3: a lookup of a dirty line just chosen as victim");
    for (int bank = 0; bank < 4; bank++)
      for (int gap = 1; gap <= 4; gap++) begin
        set = 50 + gap;
        dirty.delete();
        for (int i = 0; i < 4; i++) begin
          dirty.push_back(fresh_address(bank, set, i));
          void'(update(dirty[i]));
          void'(update(dirty[i] | 32'd8));
        end
        drain(20000, 4);
        miss = fresh_address(bank, set);
        void'(lookup(miss));
        for (int i = 0; i < 4; i++)
          void'(lookup(dirty[i], i == 0 ? gap : 1));
        drain();
        foreach (dirty[i])
          void'(lookup(dirty[i] | 32'd8));
        drain(20000, 4);
      end

    // Victim in every way beside clean lines
    for (int bank = 0; bank < 4; bank++)
      for (int way = 0; way < 4; way++)
        for (int gap = 1; gap <= 4; gap++)
          for (int write = 0; write < 2; write++) begin
            case_start(2, 8);
            set_full(4'(1 << way), way, bank);
            victim = case_ways[way];
            void'(lookup(case_line(bank), 1, 1));
            if (write)
              void'(update(victim | 32'd6, gap, 1));
            else
              void'(lookup(victim | 32'd6, gap, 1));
            drain(20000, 4);
            void'(lookup(victim, 1, 0));
            void'(lookup(victim | 32'd6, 1, 0));
            drain(20000, 4);
            expect_writes("case 3", victim, 1);
            expect_write_first("case 3", victim);
          end
    set_memory(20, 40);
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
    int word;
    int n;

    note("TEST second review case 5: the neighbour of an updated entry with one and two bit errors, forwarded at gaps 1 to 3");
    n = 0;
    for (int bits = 1; bits <= 2; bits++)
      for (int gap = 1; gap <= 3; gap++)
        for (int neighbour = 0; neighbour < 2; neighbour++) begin
          address = fresh_address(n % 4, 50 + gap, 0);
          word = random.range(0, 7);
          n++;
          flips = bits == 1 ? (32'd1 << random.range(0, 31)) : (32'd1 << random.range(0, 25)) | (32'd1 << random.range(26, 31));
          memory.inject(line_of(address), 2 * word + neighbour, flips);
          void'(lookup(address | 32'(2 * ((word + 1) % 8))));
          drain(20000, 4);
          void'(update(address | 32'(2 * word + (neighbour ^ 1))));
          void'(lookup(address | 32'(2 * word + neighbour), gap));
          void'(lookup(address | 32'(2 * word + neighbour), 1));
          drain(20000, 4);
          void'(lookup(address | 32'(2 * word + neighbour)));
          drain(20000, 4);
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
  // Victim choice, check code and flow
  // ---------------------------------------------------------------------------

  // Way of the tree's victim after every way was touched in the given order. The root points
  // away from the last way touched, and each pair points away from its last way touched.
  function automatic int tree_victim(int order[4]);
    int last;
    int position[4];

    for (int i = 0; i < 4; i++)
      position[order[i]] = i;
    last = order[3];
    if (last >= 2)
      return position[0] < position[1] ? 0 : 1;
    return position[2] < position[3] ? 2 : 3;
  endfunction

  // Needs an empty cache: lines fill ways 0 to 3 of each set in the order of their misses
  task automatic victim_choice();
    logic [31:0] lines[$];
    logic [31:0] address;
    int order[4];
    int expected[int];
    int swap;
    int k;
    int set_index;
    int found;

    note("TEST victim choice: first invalid way, then the tree's least recently used way, in every set");
    for (int b = 0; b < 4; b++)
      for (int set = 0; set < 64; set++)
        for (int w = 0; w < 4; w++) begin
          lines.push_back(fresh_address(b, set, w));
          void'(update(lines[lines.size() - 1]));
        end
    drain(40000);

    // Touch the four ways of each set in a random order
    for (int n = 0; n < 256; n++) begin
      for (int i = 0; i < 4; i++)
        order[i] = i;
      for (int i = 3; i > 0; i--) begin
        k = random.range(0, i);
        swap = order[i];
        order[i] = order[k];
        order[k] = swap;
      end
      for (int i = 0; i < 4; i++)
        void'(lookup(lines[4 * n + order[i]] | 32'd9));
      expected[n] = 4 * n + tree_victim(order);
    end
    drain(40000);

    // One miss in each set; its dirty victim shows in the write command
    memory.written_lines.delete();
    for (int n = 0; n < 256; n++) begin
      address = fresh_address(n / 64, n % 64);
      void'(lookup(address));
    end
    drain(40000);
    for (int n = 0; n < 256; n++) begin
      found = 0;
      foreach (memory.written_lines[i])
        if (memory.written_lines[i] == line_of(lines[expected[n]]))
          found++;
      if (found != 1)
        fail($sformatf("victim choice: bank %0d set %0d did not evict its least recently used line %h (written %0d times)",
                       n / 64, n % 64, line_of(lines[expected[n]]), found));
    end
    expect_equal("victim writes after one miss in every set", memory.written_lines.size(), 256);
  endtask

  // Needs an empty cache. Four hints fill ways 0 to 3 of a set and return in a
  // random order. A hint has no chain, so no replay touches its way after the
  // fill, and the tree holds the fills' order alone.
  task automatic fill_order_choice();
    logic [31:0] lines[4][4];
    int order[4][4];
    int victim[4];
    int swap;
    int k;
    int writes_before;
    longint start;
    bit waiting;

    note("TEST victim choice after fills alone: four hints returning in a random order, then a miss, in every set");
    set_memory(20, 40);
    for (int set = 0; set < 64; set++) begin
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 4; i++)
          order[b][i] = i;
        for (int i = 3; i > 0; i--) begin
          k = random.range(0, i);
          swap = order[b][i];
          order[b][i] = order[b][k];
          order[b][k] = swap;
        end
        for (int w = 0; w < 4; w++)
          lines[b][w] = fresh_address(b, set, w);
        for (int i = 0; i < 4; i++)
          memory.line_latency[line_of(lines[b][order[b][i]])] = 40 + 16 * i + 4 * b;
        for (int w = 0; w < 4; w++)
          void'(hint(lines[b][w]));
      end

      // Every fill written before the miss decides
      start = cycle;
      waiting = 1'b1;
      while (waiting) begin
        step();
        waiting = memory.outstanding() != 0 || offers.size() != 0 || presenting;
        for (int b = 0; b < 4; b++)
          for (int w = 0; w < 4; w++)
            if (reads_of(line_of(lines[b][w])) == 0)
              waiting = 1'b1;
        if (cycle - start > 2000) begin
          fail($sformatf("fill order: hints of set %0d not all fetched", set));
          return;
        end
      end
      step(30);

      for (int b = 0; b < 4; b++) begin
        victim[b] = tree_victim(order[b]);
        void'(lookup(fresh_address(b, set), 1, 1));
      end
      drain(20000, 4);

      // The kept lines hit, the victim is fetched again
      for (int b = 0; b < 4; b++)
        for (int w = 0; w < 4; w++)
          if (w != victim[b])
            void'(lookup(lines[b][w] | 32'(random.range(0, 15)), 1, 0));
      for (int b = 0; b < 4; b++)
        void'(lookup(lines[b][victim[b]] | 32'(random.range(0, 15)), 1, 1));
      drain(20000, 4);

      // Four misses take every way of the clean set, and nothing is written
      writes_before = memory.write_commands;
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 4; i++)
          void'(lookup(fresh_address(b, set), 1, 1));
      drain(20000, 4);
      expect_equal($sformatf("fill order: memory writes after evicting the clean lines of set %0d", set),
                   memory.write_commands - writes_before, 0);
      for (int b = 0; b < 4; b++)
        for (int w = 0; w < 4; w++)
          memory.line_latency.delete(line_of(lines[b][w]));
    end
  endtask

  // A lookup of a dirty victim decided up to 4 cycles behind the miss that chose it
  // finds the way stopped, parks, and makes the way most recently used. Its own miss
  // later evicts way 2, the older way of the other pair, and not way 0. Held misses in
  // other sets put the allocation in miss entries 0 to 2, since every entry reports
  // the stopped way of its own set.
  task automatic stopped_victim_match();
    logic [31:0] held[$];

    note("TEST a lookup of a dirty victim 1 to 4 cycles behind the miss that chose it, the miss in entries 0 to 2");
    for (int entry = 0; entry < 3; entry++)
      for (int gap = 1; gap <= 4; gap++) begin
        case_start();
        set_full(4'b0010, 1);
        held.delete();
        for (int i = 0; i < entry; i++) begin
          held.push_back(fresh_address(0, 20 + i));
          memory.hold(line_of(held[i]));
          void'(lookup(held[i], 1, 1));
          wait_read(held[i]);
        end
        void'(lookup(case_line(), 1, 1));
        void'(lookup(case_ways[1] | 32'd6, gap, 1));
        wait_accepted();
        step(20);
        foreach (held[i])
          memory.release_line(line_of(held[i]));
        drain(20000, 4);

        // Hits first, so that the expected miss evicts nothing that is checked
        void'(lookup(case_ways[0], 1, 0));
        void'(lookup(case_ways[3], 1, 0));
        void'(lookup(case_ways[2], 1, 1));
        drain(20000, 4);
      end
  endtask

  // One fill in entry 0 and a held miss in entry 1, and optionally a miss with the
  // dirty victim of way 1 in entry 2, placed so that it decides `offset` cycles before
  // the fill is ready. Returns the cycles from the fill's read command to its chained
  // answer. With rewrite set, a lookup right behind the miss finds a correctable tag.
  task automatic fill_and_victim(bit rewrite, bit miss, int offset, int undisturbed, output int answered);
    logic [31:0] fill;
    logic [31:0] held;
    logic [31:0] victim_miss;
    logic [31:0] fault;
    int serial;
    longint accepted;
    longint read_issue;
    longint target;
    line_record record;

    case_start();
    set_full(4'b0010, 1);
    if (rewrite) begin
      ring_write(REG_CONTROL, 32'd3);
      fault = fresh_address(0, 7);
      void'(hint(fault));
      wait_fill(line_of(fault), 1);
      ring_write(REG_CONTROL, 32'd1);
    end

    fill = fresh_address(0, 9);
    memory.line_latency[line_of(fill)] = 40;
    serial = lookup(fill, 1, 1);
    wait_accepted();
    accepted = last_accept;
    wait_read(fill);
    record = model.record(line_of(fill));
    read_issue = record.last_read_issue;
    held = fresh_address(0, 11);
    memory.hold(line_of(held));
    void'(lookup(held, 1, 1));
    wait_read(held);

    // A hit is answered 9 cycles after it is accepted and decides 2 cycles after its
    // issue. A replay issues 2 cycles after its fill and then takes the same stages.
    // A request accepted 13 + offset cycles before the undisturbed answer therefore
    // decides offset cycles before the fill is ready.
    if (miss) begin
      target = read_issue + undisturbed - 13 - offset;
      while (cycle + 1 < target)
        step();
      if (cycle + 1 > target)
        fail($sformatf("fill beside a victim: the miss for offset %0d could not be placed", offset));
      victim_miss = case_line();
      memory.hold(line_of(victim_miss));
      void'(lookup(victim_miss, 1, 1));
      if (rewrite)
        void'(lookup(fresh_address(0, 7), 1, 1));
      wait_accepted();
    end
    wait_answered(serial);
    answered = int'(accepted + result_latency[serial] - read_issue);
    memory.release_line(line_of(held));
    if (miss)
      memory.release_line(line_of(victim_miss));
    drain(20000, 4);
    memory.line_latency.delete(line_of(fill));
  endtask

  // A fill ready from one cycle before to one cycle after the decision of a miss with
  // a dirty victim answers one cycle late. The victim read takes the issue slot in the
  // cycle after the allocation, or after the empty slot behind the fill, ahead of the
  // fill and of its replay. A fill waits for the victim of its own entry only, so the
  // victim of entry 2 holds the fill of entry 0 no longer. With the rewrite of a lookup
  // that parks right behind the miss, the rewrite goes first as well, and takes a slot
  // of its own apart from the victim read.
  task automatic fill_beside_victim(bit rewrite);
    int expected[6];
    int undisturbed;
    int answered;

    if (rewrite) begin
      note("TEST a fill ready -1 to 4 cycles after a miss with a dirty victim, a tag rewrite parked behind the miss");
      expected = '{1, 2, 2, 1, 0, 0};
    end else begin
      note("TEST a fill ready -1 to 4 cycles after a miss with a dirty victim in another entry");
      expected = '{1, 1, 1, 0, 0, 0};
    end
    fill_and_victim(rewrite, 1'b0, 0, 0, undisturbed);
    for (int offset = -1; offset <= 4; offset++) begin
      fill_and_victim(rewrite, 1'b1, offset, undisturbed, answered);
      expect_equal($sformatf("fill ready %0d cycles after a miss with a dirty victim%s: cycles its answer is late",
                             offset, rewrite ? " and a tag rewrite" : ""), answered - undisturbed, expected[offset + 1]);
    end
  endtask

  // A fresh address whose tag code has the given check bits
  function automatic logic [31:0] address_with_check(int bank, int set, logic [5:0] check);
    logic [19:0] tag;

    for (int i = 0; i < 4096; i++) begin
      tag = fresh_tag();
      if (ecc_check({6'd0, tag}) == check)
        break;
    end
    return make_address(tag, 6'(set), 2'(bank), 4'd0);
  endfunction

  // Wait until every line of the list has been sent to memory, or also returned
  task automatic wait_reads(logic [31:0] lines[$], bit returned, string what);
    longint start;
    bit waiting;
    line_record record;

    start = cycle;
    waiting = 1'b1;
    while (waiting) begin
      step();
      waiting = offers.size() != 0 || presenting;
      foreach (lines[i]) begin
        record = model.record(line_of(lines[i]));
        if (reads_of(line_of(lines[i])) == 0 || (returned && record.read_outstanding))
          waiting = 1'b1;
      end
      if (cycle - start > 4000) begin
        fail($sformatf("%s: lines not fetched", what));
        return;
      end
    end
  endtask

  // A fill with a one-bit tag error into every way of every bank. Each way gets two
  // tags whose check bits are complements, so the rewritten word has each check bit
  // at both values.
  task automatic tag_rewrite_ways();
    logic [31:0] faulty[$];
    logic [31:0] address;
    logic [5:0] check;
    int set;

    note("TEST tag rewrite in every way of every bank");
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 4; w++)
        for (int k = 0; k < 2; k++) begin
          set = 36 + 2 * w + k;
          for (int i = 0; i < w; i++)
            void'(lookup(fresh_address(b, set, i)));
        end
    drain(20000, 4);
    ring_write(REG_CONTROL, 32'd3);
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 4; w++) begin
        check = 6'(random.next());
        for (int k = 0; k < 2; k++) begin
          address = address_with_check(b, 36 + 2 * w + k, k == 0 ? check : ~check);
          faulty.push_back(address);
          void'(lookup(address | 32'(w), 1, 1));
        end
      end
    drain(20000, 4);
    ring_write(REG_CONTROL, 32'd1);
    foreach (faulty[i])
      void'(lookup(faulty[i] | 32'd9, 1, 0));
    drain(20000, 4);
  endtask

  // A request finds a correctable tag in the cycle that a fill of its set issues,
  // so the rewrite must wait for the fill's tag write. The fill's arrival at the
  // bank is not seen at the ports, so the lookup is swept over 21 cycles around
  // the last read beat.
  task automatic rewrite_beside_fill();
    int sets[$];
    logic [31:0] fetched[$];
    logic [31:0] hinted[$];
    longint target[$];
    bit sent[$];
    int latency;
    int slot;
    bit waiting;
    line_record record;

    note("TEST a correctable tag found as a fill of its set issues, at 21 offsets in every bank");
    for (int s = 0; s < 12; s++)
      sets.push_back(s);
    for (int s = 27; s < 36; s++)
      sets.push_back(s);
    set_memory(20, 40);
    ring_write(REG_CONTROL, 32'd3);
    for (int round = 0; round < 7; round++) begin
      fetched.delete();
      hinted.delete();
      target.delete();
      sent.delete();
      for (int b = 0; b < 4; b++)
        for (int j = 0; j < 3; j++) begin
          fetched.push_back(fresh_address(b, sets[3 * round + j]));
          memory.line_latency[line_of(fetched[fetched.size() - 1])] = 160 + 40 * j + 10 * b;
          void'(lookup(fetched[fetched.size() - 1], 1, 1));
        end
      wait_reads(fetched, 1'b0, "rewrite beside a fill");
      foreach (fetched[i]) begin
        hinted.push_back(fresh_address(int'(fetched[i][5:4]), int'(fetched[i][11:6])));
        void'(hint(hinted[i]));
      end
      wait_reads(hinted, 1'b1, "rewrite beside a fill");
      step(20);

      // Lookups of the hinted lines, each at its offset from its set's last read beat
      foreach (fetched[i]) begin
        slot = 3 * round + i % 3;
        latency = memory.line_latency[line_of(fetched[i])];
        record = model.record(line_of(fetched[i]));
        target.push_back(record.last_read_issue + latency + 1 + slot - 10);
        sent.push_back(1'b0);
      end
      waiting = 1'b1;
      while (waiting) begin
        waiting = 1'b0;
        foreach (hinted[i])
          if (!sent[i]) begin
            if (cycle + 1 >= target[i]) begin
              void'(lookup(hinted[i] | 32'd3, 1, 0));
              sent[i] = 1'b1;
            end else
              waiting = 1'b1;
          end
        step();
      end
      drain(20000, 4);
      foreach (fetched[i])
        memory.line_latency.delete(line_of(fetched[i]));
    end
    ring_write(REG_CONTROL, 32'd1);
  endtask

  // An uncorrectable tag appears in the set of a line that is being fetched. A
  // request to the line with room in its chain joins it, and one whose chain is
  // full is parked, in both cases after the bad way is dropped.
  task automatic bad_tag_beside_pending();
    logic [31:0] open_line[4];
    logic [31:0] full_line[4];
    logic [31:0] lines[$];
    logic [31:0] bad[$];
    line_record record;

    note("TEST an uncorrectable tag in the set of a line being fetched, with its chain open and with it full");
    for (int b = 0; b < 4; b++) begin
      open_line[b] = fresh_address(b, 44);
      full_line[b] = fresh_address(b, 44);
      memory.line_latency[line_of(open_line[b])] = 1500;
      memory.line_latency[line_of(full_line[b])] = 1500;
      lines.push_back(open_line[b]);
      lines.push_back(full_line[b]);
      void'(lookup(open_line[b], 1, 1));
      for (int i = 0; i < 4; i++)
        void'(lookup(full_line[b] | 32'(i), 1, 1));
    end
    while (offers.size() != 0 || presenting)
      step();
    step(20);
    ring_write(REG_CONTROL, 32'd5);
    for (int b = 0; b < 4; b++) begin
      bad.push_back(fresh_address(b, 44));
      void'(hint(bad[b]));
    end
    while (offers.size() != 0 || presenting)
      step();
    step(100);
    ring_write(REG_CONTROL, 32'd1);
    foreach (lines[i]) begin
      record = model.record(line_of(lines[i]));
      if (reads_of(line_of(lines[i])) != 1 || !record.read_outstanding)
        fail("bad tag beside a pending line: the line is not being fetched when the requests come");
    end
    for (int b = 0; b < 4; b++) begin
      void'(lookup(open_line[b] | 32'd5, 1, 1));
      void'(lookup(full_line[b] | 32'd5, 1, 0));
    end
    drain(20000, 4);
    foreach (bad[i])
      expect_reads("a hint filled with an uncorrectable tag", line_of(bad[i]), 1);
    foreach (lines[i])
      memory.line_latency.delete(line_of(lines[i]));
  endtask

  // Single errors in every bit of entries of both parities, in every bank
  task automatic error_sweep();
    logic [31:0] address;
    logic [31:0] singles[$];
    logic [31:0] doubles[$];

    note("TEST error sweep: single errors in every code word bit of even and odd entries, in every bank");
    for (int b = 0; b < 4; b++)
      for (int parity = 0; parity < 2; parity++)
        for (int group = 0; group < 4; group++) begin
          address = fresh_address(b, 16 + 2 * group + parity);
          singles.push_back(address);
          for (int k = 0; k < 8; k++)
            memory.inject(line_of(address), 2 * k + parity, 32'd1 << (8 * group + k));
          for (int e = 0; e < 16; e++)
            void'(lookup({line_of(address), 4'(e)}));
          for (int k = 0; k < 8; k++)
            void'(update({line_of(address), 4'(2 * k + 1 - parity)}));
          for (int e = 0; e < 16; e++)
            void'(lookup({line_of(address), 4'(e)}));
        end
    drain();

    note("TEST error sweep: double errors kept by updates of the neighbour, in every bank");
    for (int b = 0; b < 4; b++) begin
      address = fresh_address(b, 26);
      doubles.push_back(address);
      for (int e = 0; e < 16; e++)
        memory.inject(line_of(address), e, (32'd1 << random.range(0, 15)) | (32'd1 << random.range(16, 31)));
      for (int e = 0; e < 16; e++)
        void'(lookup({line_of(address), 4'(e)}));
      for (int k = 0; k < 8; k++)
        void'(update({line_of(address), 4'(2 * k + random.range(0, 1))}));
    end
    drain();
    read_back(doubles);

    // Every write buffer now holds a word of the double-error lines, so these
    // lookups read the macros. A forwarded word reports status 0 whatever the
    // macro holds.
    note("TEST error sweep: single-error lines read back from the macros");
    read_back(singles);
  endtask

  // Lines evicted dirty and looked up again while their victims wait for command credits
  task automatic refetch_queued_victims();
    logic [31:0] dirty[$];
    logic [31:0] misses[$];
    int reads_before;
    longint start;

    note("TEST fetch of lines queued as victims, with command credits given one at a time");
    set_memory(10, 20, 1, 4);
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++) begin
        dirty.push_back(fresh_address(b, 60, i));
        void'(update(dirty[dirty.size() - 1]));
      end
    drain();
    memory.withhold = 1'b1;
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++) begin
        misses.push_back(fresh_address(b, 60, i));
        void'(lookup(misses[misses.size() - 1]));
      end
    step(30);
    foreach (dirty[i])
      void'(lookup(dirty[i] | 32'd1));
    start = cycle;
    while (outstanding_count > 0 || offers.size() > 0 || presenting) begin
      if (memory.block_credits == 0 && memory.credit_due.size() == 0 && random.chance(20))
        memory.give_credit(cycle + 1);
      step();
      if (cycle - start > 20000) begin
        fail("fetch of queued victims: requests still waiting");
        break;
      end
    end
    memory.release_credits(cycle);
    drain();
    read_back(dirty);
  endtask

  // Hits in every cycle never fill a bank's queue
  task automatic hit_stream();
    longint stalled_start;
    line_t line;

    note("TEST hit stream: lookups in every cycle to one bank and then to all banks, trk_req_ready never falls");
    for (int b = 0; b <= 4; b++) begin
      drain(20000, 10);
      for (int i = 0; i < 300; i++) begin
        line = working[random.range(0, working.size() - 1)];
        if (b < 4)
          line[1:0] = 2'(b);
        void'(lookup({line, 4'(random.range(0, 15))}));
      end
      step(2);
      stalled_start = stalled_cycles;
      while (offers.size() > 0)
        step();
      if (stalled_cycles != stalled_start)
        fail($sformatf("hit stream to %s: trk_req_ready low in %0d cycles", b < 4 ? $sformatf("bank %0d", b) : "all banks",
                       stalled_cycles - stalled_start));
    end
    drain();
  endtask

  // Every bank has steering, credits and merge of its own, all alike, so the
  // same stall must give the same acceptance and response cycles in each bank.
  // The stall uses up the bank's request credits, and its end returns them one
  // per cycle, each usable in the cycle it arrives.
  task automatic stall_every_bank();
    int serials[$];
    longint start;
    longint accepted[4][$];
    longint answered[4][$];

    note("TEST the same response stall in each bank alone, compared cycle by cycle");
    for (int b = 0; b < 4; b++) begin
      drain();
      serials.delete();
      start = cycle;
      holdoff_until = cycle + 60;
      for (int i = 0; i < 30; i++)
        serials.push_back(lookup({working[4 * (i % 24) + b], 4'(i % 16)}));
      foreach (serials[i])
        wait_answered(serials[i]);
      foreach (serials[i]) begin
        accepted[b].push_back(result_accepted[serials[i]] - start);
        answered[b].push_back(result_accepted[serials[i]] + result_latency[serials[i]] - start);
      end
    end

    for (int b = 1; b < 4; b++)
      foreach (accepted[0][i])
        if (accepted[b][i] != accepted[0][i] || answered[b][i] != answered[0][i]) begin
          fail($sformatf("stall in bank %0d: request %0d accepted in cycle %0d and answered in %0d, in bank 0 in %0d and %0d",
                         b, i, accepted[b][i], answered[b][i], accepted[0][i], answered[0][i]));
          break;
        end
    drain();
  endtask

  // Back-to-back accesses to the node among heavy traffic for other nodes
  task automatic ring_stress();
    int tickets[$];
    int status;
    logic [31:0] value;
    logic [7:0] register;

    note("TEST ring stress: accesses to the node back to back among packets for other nodes");
    ring_background_percent = 60;
    ring_ready_percent = 50;
    for (int i = 0; i < 120; i++) begin
      case (random.range(0, 5))
        0: register = REG_ID;
        1: register = REG_SCRATCH;
        2: register = REG_CONTROL;
        3: register = REG_RESPONSES;
        4: register = REG_FETCHED;
        default: register = 8'(4 * random.range(7, 63));
      endcase
      if (register == REG_SCRATCH && random.chance(50))
        tickets.push_back(ring_send(1'b1, register, random.next()));
      else if (register == REG_CONTROL && random.chance(30))
        tickets.push_back(ring_send(1'b1, register, 32'd1));
      else
        tickets.push_back(ring_send(1'b0, register, '0));
      if (random.chance(30))
        step(random.range(1, 40));
    end
    foreach (tickets[i])
      ring_wait(tickets[i], status, value);
    ring_background_percent = 5;
    ring_ready_percent = 80;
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
    ring_write_reset_sweep();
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
    ring_stress();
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
      result_accepted.delete();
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

    hit_stream();
    stall_every_bank();

    note("TEST response hold-off of 50 cycles in mid-traffic");
    traffic = TRAFFIC_WORKLOAD;
    step(300);
    holdoff_until = cycle + 50;
    step(350);

    // The banks' response credits, request buffers and the top's queues hold
    // fewer than 150 requests, so a longer hold-off must stop the channel
    note("TEST response hold-off of 150 cycles in mid-traffic");
    ready_fell = 1'b0;
    holdoff_until = cycle + 150;
    step(150);
    if (!ready_fell)
      fail("trk_req_ready stayed high through a 150-cycle response hold-off");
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
    refetch_queued_victims();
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

    error_sweep();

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

    tag_rewrite_ways();
    rewrite_beside_fill();
    fill_beside_victim(1'b1);
    bad_tag_beside_pending();

    note("TEST tag fault injection of two bits");
    case_6();
    case_5();
  endtask

  task automatic test_review();
    victim_choice();
    core_reset_pulse(10);
    step(20);
    fill_order_choice();
    core_reset_pulse(10);
    step(20);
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
    stopped_victim_match();
    fill_beside_victim(1'b0);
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

  // ---------------------------------------------------------------------------
  // Protocol model counterexamples
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] case_line(int bank = 0);
    return fresh_address(bank, CASE_SET);
  endfunction

  task automatic case_start(int latency_min = 20, int latency_max = 40);
    memory.release_credits(cycle);
    drain(20000, 4);
    core_reset_pulse(10);
    step(20);
    set_memory(latency_min, latency_max);
  endtask

  task automatic wait_read(logic [31:0] address, int count = 1);
    longint start;

    start = cycle;
    while (reads_of(line_of(address)) < count) begin
      step();
      if (cycle - start > 3000) begin
        fail($sformatf("line %h: read command %0d never sent", line_of(address), count));
        return;
      end
    end
  endtask

  task automatic wait_accepted();
    while (offers.size() > 0 || presenting)
      step();
  endtask

  function automatic void expect_writes(string what, logic [31:0] address, int expected);
    if (writes_of(line_of(address)) != expected)
      fail($sformatf("%s: line %h written %0d times to memory, expected %0d", what, line_of(address), writes_of(line_of(address)), expected));
  endfunction

  function automatic void expect_write_first(string what, logic [31:0] address);
    line_t line;

    line = line_of(address);
    if (!memory.last_write_command.exists(line) || !memory.last_read_command.exists(line))
      fail($sformatf("%s: line %h has no write or no read command", what, line));
    else if (memory.last_write_command[line] > memory.last_read_command[line])
      fail($sformatf("%s: the read of line %h was sent before its write", what, line));
  endfunction

  // Lookups leave three lines in ways 0 to 2 and way 3 invalid
  task automatic one_way_free();
    for (int w = 0; w < 3; w++)
      wait_answered(lookup(case_line() | 32'd14));
  endtask

  // Four lines in ways 0 to 3, updates of entry 0 make some dirty, and lookups of the
  // victim's pair partner and of the other pair leave the victim least recently used
  task automatic set_full(logic [3:0] dirty, int victim, int bank = 0);
    for (int w = 0; w < 4; w++) begin
      case_ways[w] = case_line(bank);
      wait_answered(lookup(case_ways[w] | 32'd14));
    end
    for (int w = 0; w < 4; w++)
      if (dirty[w])
        wait_answered(update(case_ways[w]));
    wait_answered(lookup(case_ways[victim ^ 1] | 32'd14));
    wait_answered(lookup(case_ways[victim ^ 2] | 32'd14));
    step(20);
  endtask

  // Three misses whose reads are held reserve every way but the victim's, which a lookup made
  // the most recently used. An update of the victim then leaves it the only choice.
  logic [31:0] case_reserved[$];

  task automatic reserve_others(int victim);
    wait_answered(lookup(case_ways[victim] | 32'd14));
    case_reserved.delete();
    for (int i = 0; i < 3; i++) begin
      case_reserved.push_back(case_line());
      memory.hold(line_of(case_reserved[i]));
      void'(lookup(case_reserved[i], 1, 1));
      wait_read(case_reserved[i]);
    end
    step(10);
    expect_writes("ways reserved", case_ways[victim], 0);
  endtask

  task automatic release_reserved();
    foreach (case_reserved[i])
      memory.release_line(line_of(case_reserved[i]));
  endtask

  // Four misses replace every line of the set
  task automatic evict_set();
    for (int i = 0; i < 4; i++)
      void'(lookup(case_line()));
    drain(20000, 4);
  endtask

  task automatic model_m1();
    logic [31:0] a;
    logic [31:0] c;
    int update_c;
    int lookup_a;

    note("TEST M1: update of an absent line, then a miss after its read command, with one way free");
    for (int delay = 0; delay < 3; delay++) begin
      case_start();
      one_way_free();
      a = case_line();
      c = case_line();
      memory.hold(line_of(c));
      memory.hold(line_of(a));
      update_c = update(c, 1, 1);
      wait_read(c);
      step(4 * delay);
      lookup_a = lookup(a, 1, 1);
      wait_read(a);
      memory.release_line(line_of(c));
      wait_answered(update_c, 3000);
      memory.release_line(line_of(a));
      wait_answered(lookup_a, 3000);
      void'(lookup(c, 1, 0));
      void'(lookup(a, 1, 0));
      drain(20000, 4);
      evict_set();
      void'(lookup(c, 1, 1));
      drain(20000, 4);
    end
  endtask

  task automatic model_m2();
    logic [31:0] b;
    logic [31:0] c;
    int lookup_c;
    int update_b;

    note("TEST M2: update of a clean victim while the miss that chose it waits for memory");
    case_start();
    set_full(4'b0000, 1);
    b = case_ways[1];
    c = case_line();
    memory.hold(line_of(c));
    lookup_c = lookup(c, 1, 1);
    wait_read(c);
    update_b = update(b, 1, 1);
    wait_answered(update_b, 3000);
    memory.release_line(line_of(c));
    wait_answered(lookup_c, 3000);
    void'(lookup(b, 1, 0));
    void'(lookup(c, 1, 0));
    drain(20000, 4);
  endtask

  task automatic model_m3();
    logic [31:0] a;

    note("TEST M3: lookup of a dirty victim 1 to 4 cycles behind the miss, reads answered at once");
    for (int gap = 1; gap <= 4; gap++) begin
      case_start(1, 1);
      set_full(4'b0001, 0);
      a = case_ways[0];
      void'(lookup(case_line(), 1, 1));
      void'(lookup(a, gap, 1));
      drain(20000, 4);
      expect_writes("M3", a, 1);
      expect_write_first("M3", a);
    end
  endtask

  // The victim's write is held in the top by withheld command credits while its line is fetched again
  task automatic model_m4(bit burst);
    logic [31:0] b;
    logic [31:0] c;
    int lookup_c;
    bit queued;

    if (burst)
      note("TEST M5: as M4, with the withheld credits returned back to back, and the read of B answered at once");
    else
      note("TEST M4: fetch of a dirty victim still queued in the top, with credits given one at a time");
    case_start();
    set_full(4'b0010, 1);
    b = case_ways[1];
    c = case_line();

    // Every command credit is spent on reads of bank 1, and the controller keeps them
    memory.withhold = 1'b1;
    for (int i = 0; i < MEM_CREDITS; i++)
      void'(lookup(fresh_address(1, 10 + i)));
    drain();

    // One credit, which C's fetch takes ahead of B's victim
    lookup_c = lookup(c, 1, 1);
    wait_accepted();
    memory.give_credit(cycle);
    wait_answered(lookup_c, 3000);
    queued = writes_of(line_of(b)) == 0;
    if (burst)
      memory.line_latency[line_of(b)] = 1;
    void'(lookup(b, 1, 1));
    step(40);
    if (burst) begin
      memory.credit_delay_min = 0;
      memory.credit_delay_max = 0;
      memory.release_credits(cycle);
    end else
      while (memory.owed > 0) begin
        memory.give_credit(cycle);
        step(10);
      end
    drain(20000, 4);
    set_memory(20, 40);
    expect_writes(burst ? "M5" : "M4", b, 1);
    expect_write_first(burst ? "M5" : "M4", b);
    note($sformatf("%s: the write of B was %s when B was looked up", burst ? "M5" : "M4", queued ? "still queued" : "already sent"));
  endtask

  task automatic model_m6();
    logic [31:0] lines[$];
    int serial;

    note("TEST M6: eight hints hold every fill credit, a ninth miss parks, the eight fills return in a burst");
    case_start();
    for (int i = 0; i < 8; i++) begin
      lines.push_back(fresh_address(0, 20 + i));
      memory.hold(line_of(lines[i]));
      void'(hint(lines[i]));
    end
    foreach (lines[i])
      wait_read(lines[i]);
    serial = lookup(fresh_address(0, 30), 1, 1);
    step(50);
    foreach (lines[i])
      memory.release_line(line_of(lines[i]));
    wait_answered(serial, 3000);
    drain();
    foreach (lines[i])
      void'(lookup(lines[i], 1, 0));
    drain(20000, 4);
  endtask

  task automatic model_m7();
    logic [31:0] b;
    logic [31:0] c;

    note("TEST M7: update of a dirty victim's word just ahead of the miss, the other ways reserved, fill at the shortest read latency");
    for (int gap = 1; gap <= 3; gap++) begin
      case_start(1, 1);
      set_full(4'b0010, 1);
      reserve_others(1);
      b = case_ways[1];
      c = case_line();
      void'(update(b | 32'd1, 1, 0));
      void'(lookup(c, gap, 1));
      step(40);
      release_reserved();
      drain(20000, 4);
      expect_writes("M7", b, 1);
      void'(lookup(c, 1, 0));
      void'(lookup(b, 1, 1));
      void'(lookup(b | 32'd1, 1, 1));
      drain(20000, 4);
    end
  endtask

  task automatic model_p1();
    logic [31:0] b;

    note("TEST P1: update then lookup of one entry and of its neighbour, gaps 1 to 3");
    case_start();
    b = case_line();
    wait_answered(lookup(b | 32'd14));
    for (int gap = 1; gap <= 3; gap++)
      for (int neighbour = 0; neighbour < 2; neighbour++) begin
        void'(update(b, 1, 0));
        void'(lookup(b | 32'(neighbour), gap, 0));
        drain(20000, 4);
      end
  endtask

  task automatic model_p2();
    logic [31:0] c;

    note("TEST P2: two lookups of an absent line one cycle apart");
    case_start();
    one_way_free();
    c = case_line();
    void'(lookup(c, 1, 1));
    void'(lookup(c, 1, 1));
    drain(20000, 4);
    expect_reads("P2", line_of(c), 1);
  endtask

  task automatic model_p3();
    logic [31:0] a;
    logic [31:0] c;

    note("TEST P3: update of an absent line, then a miss to another line 3 cycles later, read latency 2 to 8");
    for (int latency = 2; latency <= 8; latency++) begin
      case_start(latency, latency);
      one_way_free();
      c = case_line();
      a = case_line();
      void'(update(c, 1, 1));
      void'(lookup(a, 3, 1));
      drain(20000, 4);
      void'(lookup(c, 1, 0));
      void'(lookup(a, 1, 0));
      drain(20000, 4);
    end
  endtask

  task automatic model_p4();
    logic [31:0] c;

    note("TEST P4: five lookups of an absent line in consecutive cycles, its fill after the fifth");
    case_start();
    one_way_free();
    c = case_line();
    memory.hold(line_of(c));
    for (int i = 0; i < 5; i++)
      void'(lookup(c, 1, i < 4 ? 1 : -1));
    wait_accepted();
    step(20);
    memory.release_line(line_of(c));
    drain(20000, 4);
    expect_reads("P4", line_of(c), 1);
  endtask

  task automatic model_p5();
    logic [31:0] a;
    logic [31:0] b;

    note("TEST P5: updates of one macro in two ways, then a lookup of the first 4 cycles later");
    case_start();
    for (int m = 0; m < 8; m += 3) begin
      a = case_line();
      b = case_line();
      wait_answered(lookup(a | 32'd14));
      wait_answered(update(b | 32'd15));
      step(20);
      void'(update(a | 32'(2 * m), 1, 0));
      void'(update(b | 32'(2 * m), 1, 0));
      void'(lookup(a | 32'(2 * m), 3, 0));
      drain(20000, 4);
      void'(lookup(a | 32'(2 * m), 1, 0));
      void'(lookup(b | 32'(2 * m), 1, 0));
      drain(20000, 4);
      evict_set();
      void'(lookup(a | 32'(2 * m), 1, 1));
      void'(lookup(b | 32'(2 * m), 1, 1));
      drain(20000, 4);
    end
  endtask

  task automatic model_p6();
    logic [31:0] a;

    note("TEST P6: update of a clean victim one cycle behind the miss, read latency 1 to 4");
    for (int latency = 1; latency <= 4; latency++) begin
      case_start(latency, latency);
      set_full(4'b0010, 0);
      a = case_ways[0];
      void'(lookup(case_line(), 1, 1));
      void'(update(a, 1));
      drain(20000, 4);
      note($sformatf("P6: A written %0d times, read %0d times", writes_of(line_of(a)), reads_of(line_of(a))));
      void'(lookup(a));
      drain(20000, 4);
    end
  endtask

  task automatic model_p7();
    logic [31:0] a;
    logic [31:0] b;

    note("TEST P7: update of A, update of B in the same macro, lookup of A two cycles later, with and without a request between");
    case_start();
    a = case_line();
    b = case_line();
    wait_answered(update(a | 32'd15));
    wait_answered(lookup(b | 32'd14));
    step(20);
    for (int m = 0; m < 8; m++) begin
      void'(update(a | 32'(2 * m), 1, 0));
      void'(update(b | 32'(2 * m), 1, 0));
      if (m % 2 == 0)
        void'(lookup(a | 32'(2 * m), 2, 0));
      else begin
        void'(lookup(a | 32'(2 * ((m + 1) % 8)), 1, 0));
        void'(lookup(a | 32'(2 * m), 1, 0));
      end
      drain(20000, 4);
    end
    evict_set();
    read_back_line(a);
  endtask

  task automatic model_p8();
    logic [31:0] a;

    note("TEST P8: update of a clean victim two cycles behind the miss, read latency 1 to 8");
    for (int latency = 1; latency <= 8; latency++) begin
      case_start(latency, latency);
      set_full(4'b0000, 0);
      a = case_ways[0];
      void'(lookup(case_line(), 1, 1));
      void'(update(a, 2, 1));
      drain(20000, 4);
      void'(lookup(a, 1, 0));
      drain(20000, 4);
    end
  endtask

  task automatic model_p9();
    logic [31:0] a;

    note("TEST P9: update of a clean victim one cycle behind the miss, and one cycle ahead of it with the other ways reserved");
    for (int ahead = 0; ahead < 2; ahead++) begin
      case_start();
      set_full(4'b0000, 0);
      a = case_ways[0];
      if (ahead) begin
        reserve_others(0);
        void'(update(a, 1, 0));
        void'(lookup(case_line(), 1, 1));
        step(40);
        release_reserved();
      end else begin
        void'(lookup(case_line(), 1, 1));
        void'(update(a, 1));
      end
      drain(20000, 4);
      if (ahead)
        expect_writes("P9", a, 1);
      else
        note($sformatf("P9: A written %0d times, read %0d times", writes_of(line_of(a)), reads_of(line_of(a))));
      void'(lookup(a, 1, ahead ? 1 : -1));
      drain(20000, 4);
    end
  endtask

  task automatic model_p10();
    logic [31:0] a;

    note("TEST P10: lookup of a dirty victim two cycles behind the miss, read latency 1 to 7");
    for (int latency = 1; latency <= 7; latency++) begin
      case_start(latency, latency);
      set_full(4'b0001, 0);
      a = case_ways[0];
      void'(lookup(case_line(), 1, 1));
      void'(lookup(a, 2, 1));
      drain(20000, 4);
      expect_write_first("P10", a);
    end
  endtask

  // Victims of bank 0 are held in the top by withheld command credits, fetches get a credit each
  task automatic model_p11();
    logic [31:0] sets[7][4];
    logic [31:0] misses[$];
    logic [31:0] a;
    logic [31:0] b;
    int lookup_b;
    int update_a;
    longint start;
    int writes_before;
    int held;

    note("TEST P11: a miss parked for the victim credit of a line with an update behind it, while no fill is outstanding");
    case_start(10, 20);
    for (int s = 0; s < 7; s++)
      for (int w = 0; w < 4; w++) begin
        sets[s][w] = fresh_address(0, 40 + s);
        void'(update(sets[s][w]));
      end
    drain(20000, 4);
    set_full(4'b0010, 1);
    a = case_ways[0];
    b = case_ways[1];
    step(20);

    memory.withhold = 1'b1;
    for (int i = 0; i < MEM_CREDITS; i++)
      void'(lookup(fresh_address(1, 10 + i)));
    drain();

    // Each miss gets a credit once its fetch can be in the top, ahead of its victim
    writes_before = memory.write_commands;
    for (int s = 0; s < 8; s++) begin
      misses.push_back(s < 7 ? fresh_address(0, 40 + s) : case_line());
      void'(lookup(misses[s], 1, 1));
      wait_accepted();
      step(8);
      start = cycle;
      while (reads_of(line_of(misses[s])) == 0 && cycle - start < 400) begin
        if (memory.owed > 0 && memory.block_credits == 0 && memory.credit_due.size() == 0)
          memory.give_credit(cycle);
        step();
      end
    end
    while (outstanding_count > 0)
      step();
    held = 8 - (memory.write_commands - writes_before);

    lookup_b = lookup(b, 1, 1);
    update_a = update(a, 1);
    step(200);
    note($sformatf("P11: %0d victims of bank 0 held in the top, lookup of B %s after 200 cycles", held,
                   result_status.exists(lookup_b) ? "answered" : "waiting"));
    memory.release_credits(cycle);
    drain();
    for (int s = 0; s < 7; s++)
      for (int w = 0; w < 4; w++)
        void'(lookup(sets[s][w]));
    void'(lookup(a));
    void'(lookup(b));
    drain(20000, 4);
  endtask

  task automatic model_p12();
    logic [31:0] c;

    note("TEST P12: hint, then lookups of its line 3 and 5 cycles later, read latency 1 to 14");
    for (int latency = 1; latency <= 14; latency++) begin
      case_start(latency, latency);
      one_way_free();
      c = case_line();
      void'(hint(c));
      void'(lookup(c, 3));
      void'(lookup(c, 2));
      drain(20000, 4);
      expect_reads("P12", line_of(c), 1);
    end
  endtask

  task automatic model_p13();
    logic [31:0] c;

    note("TEST P13: five lookups of an absent line at gaps 2, 1, 1 and 1, read latency 1 to 14");
    for (int latency = 1; latency <= 14; latency++) begin
      case_start(latency, latency);
      one_way_free();
      c = case_line();
      void'(lookup(c, 1, 1));
      void'(lookup(c, 2));
      void'(lookup(c, 1));
      void'(lookup(c, 1));
      void'(lookup(c, 1));
      drain(20000, 4);
      expect_reads("P13", line_of(c), 1);
    end
  endtask

  // The error enters the data macro with the fill, since the bench cannot reach the macro
  task automatic model_p14();
    logic [31:0] b;

    note("TEST P14: update of B.1 and lookup of B.0 one cycle later, B.0 with a single error, and with a double error in a dirty line");
    for (int bits = 1; bits <= 2; bits++) begin
      case_start();
      b = case_line();
      if (bits == 1)
        memory.inject(line_of(b), 0, 32'd1 << random.range(0, 31));
      else
        memory.inject(line_of(b), 0, (32'd1 << random.range(0, 25)) | (32'd1 << random.range(26, 31)));
      wait_answered(lookup(b | 32'd2));
      if (bits == 2)
        wait_answered(update(b | 32'd15));
      step(20);
      void'(update(b | 32'd1, 1, 0));
      void'(lookup(b, 1, 0));
      drain(20000, 4);
      evict_set();
      void'(lookup(b, 1, 1));
      void'(lookup(b | 32'd1, 1, 1));
      drain(20000, 4);
    end
  endtask

  // Runs first, while the tag macros still hold their power-up contents
  task automatic model_p15();
    logic [31:0] address;
    int serial;

    note("TEST P15: a miss in every set of every bank before any fill, then one and two bit tag faults in a valid way");
    for (int bank = 0; bank < 4; bank++)
      for (int set = 0; set < 64; set++)
        void'(lookup(fresh_address(bank, set), 1, 1));
    drain();

    for (int bits = 1; bits <= 2; bits++) begin
      case_start();
      address = case_line();
      ring_write(REG_CONTROL, bits == 1 ? 32'd3 : 32'd5);
      void'(hint(address));
      wait_fill(line_of(address), 1);
      ring_write(REG_CONTROL, 32'd1);
      if (bits == 2)
        model.expect_tag_fault(line_of(address));
      serial = lookup(address, 1, 0);
      drain(20000, 4);
      if (bits == 2 && (result_status[serial] != 2 || result_entry[serial] != '0))
        fail("P15: the lookup of a line with an uncorrectable tag was not answered with status 2 and entry zero");
      void'(lookup(address | 32'd1, 1, bits == 2 ? 1 : 0));
      drain(20000, 4);
    end
  endtask

  task automatic test_models();
    note("models: counterexamples of the message model (M1 to M7) and the pipeline model (P1 to P15)");
    model_p15();
    model_m1();
    model_m2();
    model_m3();
    model_m4(1'b0);
    model_m4(1'b1);
    model_m6();
    model_m7();
    model_p1();
    model_p2();
    model_p3();
    model_p4();
    model_p5();
    model_p6();
    model_p7();
    model_p8();
    model_p9();
    model_p10();
    model_p11();
    model_p12();
    model_p13();
    model_p14();
    set_memory(20, 40);
  endtask
