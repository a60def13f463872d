// Reference model of the directory cache at its ports, and of the memory controller behind it
`timescale 1ns / 1ps

package dir_ref_pkg;

  typedef logic [25:0]  entry_t;
  typedef logic [31:0]  code_t;
  typedef logic [27:0]  line_t;
  typedef logic [511:0] image_t;

  localparam int STATUS_OK = 0;
  localparam int STATUS_CORRECTED = 1;
  localparam int STATUS_UNCORRECTABLE = 2;

  localparam int MEM_CREDITS = 8;

  // Check code
  //
  // The (32,26) Hsiao code of an entry. Data bit j has column c(j): the 20
  // weight-3 columns of six bits come first, then the six weight-5 columns,
  // each group in increasing order of its bit positions. Check bit i is the
  // XOR of the data bits whose column has bit i set, so every row covers 15
  // data bits. Every odd-weight syndrome names one bit (weight 1 a check bit),
  // and every nonzero even-weight syndrome is uncorrectable.
  //
  //   data bit   0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25
  //   column    07 0b 13 23 0d 15 25 19 29 31 0e 16 26 1a 2a 32 1c 2c 34 38 1f 2f 37 3b 3d 3e

  function automatic logic [25:0][5:0] ecc_build_columns();
    logic [25:0][5:0] columns;
    int n;

    columns = '0;
    n = 0;
    for (int a = 0; a < 6; a++)
      for (int b = a + 1; b < 6; b++)
        for (int c = b + 1; c < 6; c++) begin
          columns[n] = 6'((1 << a) | (1 << b) | (1 << c));
          n++;
        end
    for (int skip = 5; skip >= 0; skip--) begin
      columns[n] = 6'h3f ^ 6'(1 << skip);
      n++;
    end
    return columns;
  endfunction

  localparam logic [25:0][5:0] ECC_COLUMNS = ecc_build_columns();

  function automatic logic [5:0][25:0] ecc_build_masks();
    logic [5:0][25:0] masks;

    masks = '0;
    for (int i = 0; i < 6; i++)
      for (int j = 0; j < 26; j++)
        masks[i][j] = ECC_COLUMNS[j][i];
    return masks;
  endfunction

  localparam logic [5:0][25:0] ECC_MASKS = ecc_build_masks();

  function automatic logic [5:0] ecc_check(entry_t data);
    logic [5:0] check;

    for (int i = 0; i < 6; i++)
      check[i] = ^(data & ECC_MASKS[i]);
    return check;
  endfunction

  function automatic code_t ecc_encode(entry_t data);
    return {ecc_check(data), data};
  endfunction

  function automatic void ecc_decode(input code_t word, output entry_t data, output int status);
    logic [5:0] syndrome;

    syndrome = word[31:26] ^ ecc_check(word[25:0]);
    data = word[25:0];
    status = STATUS_OK;
    if (syndrome == 6'd0)
      return;
    if (!(^syndrome)) begin
      status = STATUS_UNCORRECTABLE;
      return;
    end
    status = STATUS_CORRECTED;
    for (int j = 0; j < 26; j++)
      if (ECC_COLUMNS[j] == syndrome)
        data[j] = ~data[j];
  endfunction

  // Address fields
  function automatic logic [31:0] make_address(logic [19:0] tag, logic [5:0] set, logic [1:0] bank, logic [3:0] index);
    return {tag, set, bank, index};
  endfunction

  function automatic line_t line_of(logic [31:0] address);
    return address[31:4];
  endfunction

  // Pseudo-random numbers
  //
  // The bench and the models draw from their own generator rather than from
  // the simulator, so that a seed gives the same traffic in every simulator.
  class rng;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 64'd0)
        state = 64'd1;
    endfunction

    function logic [31:0] next();
      logic [63:0] product;

      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_f491_4f6c_dd1d;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      logic [31:0] span;

      if (high <= low)
        return low;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 32'd100) < percent;
    endfunction
  endclass

  // Memory contents after reset
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;

    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic image_t initial_image(line_t line);
    image_t image;
    logic [31:0] hash;
    logic [1:0] state;

    for (int e = 0; e < 16; e++) begin
      hash = mix32({line, 4'(e)} ^ 32'h5bd1_e995);
      state = (hash[21:20] == 2'd3) ? 2'd2 : hash[21:20];
      image[e*32 +: 32] = ecc_encode({4'b0000, state, hash[19:0]});
    end
    return image;
  endfunction

  typedef class mem_model;

  // Directory contents
  //
  // Each directory line keeps the list of images it has had since the oldest
  // one that the memory can still legally hold. An update appends an image.
  // The versions are numbered from the last core reset of the line's record.
  class line_record;
    image_t versions[$];
    int base;
    int answered;
    int written;
    int memory_ops;
    int order[$];
    longint last_read_issue;
    longint last_read_done;
    longint last_hit_accept;
    bit read_outstanding;
    int reads;
    int updates;
    int updates_at_write;

    function new(image_t image);
      versions.push_back(image);
      base = 0;
      answered = 0;
      written = 0;
      memory_ops = 0;
      last_read_issue = -1;
      last_read_done = -1;
      last_hit_accept = -1;
      read_outstanding = 1'b0;
      reads = 0;
      updates = 0;
      updates_at_write = 0;
    endfunction

    function image_t current();
      return versions[versions.size() - 1];
    endfunction

    function int newest();
      return base + versions.size() - 1;
    endfunction

    function void prune();
      if (memory_ops != 0)
        return;
      while (base < answered && versions.size() > 1) begin
        void'(versions.pop_front());
        base++;
      end
    endfunction
  endclass

  class dir_model;
    mem_model memory;
    line_record lines[line_t];
    bit tag_fault[line_t];
    string errors[$];

    function line_record record(line_t line);
      line_record r;

      if (!lines.exists(line)) begin
        r = new(memory.view(line));
        lines[line] = r;
      end
      return lines[line];
    endfunction

    // Lookup or update in acceptance order; returns the version it leaves
    function int access(bit update, logic [31:0] address, logic [21:0] value, output int status, output entry_t entry);
      line_record r;
      image_t image;
      int index;
      int neighbour;
      entry_t other;
      int other_status;

      r = record(line_of(address));
      index = int'(address[3:0]);
      neighbour = index ^ 1;

      // A valid way with an uncorrectable tag is dropped, dirty or not
      if (tag_fault.exists(line_of(address))) begin
        tag_fault.delete(line_of(address));
        status = STATUS_UNCORRECTABLE;
        entry = '0;
        r.versions.push_back(memory.view(line_of(address)));
        return r.newest();
      end

      image = r.current();
      ecc_decode(image[index*32 +: 32], entry, status);
      if (update) begin
        ecc_decode(image[neighbour*32 +: 32], other, other_status);
        image[index*32 +: 32] = ecc_encode({4'b0000, value});
        if (other_status == STATUS_CORRECTED)
          image[neighbour*32 +: 32] = ecc_encode(other);
        r.versions.push_back(image);
        r.updates++;
      end
      return r.newest();
    endfunction

    function void answer(line_t line, int version);
      line_record r;

      r = record(line);
      if (version > r.answered)
        r.answered = version;
      r.prune();
    endfunction

    // The entry as a lookup would now see it
    function void peek(logic [31:0] address, output entry_t entry, output int status);
      line_record r;
      image_t image;

      r = record(line_of(address));
      image = r.current();
      ecc_decode(image[int'(address[3:0])*32 +: 32], entry, status);
    endfunction

    function int begin_memory_op(line_t line);
      line_record r;

      r = record(line);
      r.memory_ops++;
      return r.answered;
    endfunction

    function void end_memory_op(line_t line);
      line_record r;

      if (!lines.exists(line))
        return;
      r = lines[line];
      if (r.memory_ops > 0)
        r.memory_ops--;
      r.prune();
    endfunction

    // Newest version at or after floor that equals the image, else -1
    function int match(line_record r, image_t image, int floor);
      for (int v = r.newest(); v >= floor && v >= r.base; v--)
        if (r.versions[v - r.base] == image)
          return v;
      return -1;
    endfunction

    function string describe(line_record r, image_t image);
      string text;
      image_t expected;

      expected = r.current();
      text = "";
      for (int e = 0; e < 16; e++)
        if (image[e*32 +: 32] != expected[e*32 +: 32])
          text = {text, $sformatf(" entry %0d %h (newest %h)", e, image[e*32 +: 32], expected[e*32 +: 32])};
      return text;
    endfunction

    // A victim write must hold every update answered before its command
    function void check_write(line_t line, image_t image, int floor);
      line_record r;
      int v;

      r = record(line);
      v = match(r, image, floor);
      if (v < 0)
        errors.push_back($sformatf("victim write of line %h holds data that no answered state of the line had:%s", line, describe(r, image)));
      else if (v < r.written)
        errors.push_back($sformatf("victim write of line %h is older than an earlier write of the line", line));
      else
        r.written = v;
    endfunction

    // Whether an update was accepted since the previous write command of the line
    function bit updated_since_write(line_t line);
      line_record r;
      bit updated;

      r = record(line);
      updated = r.updates != r.updates_at_write;
      r.updates_at_write = r.updates;
      return updated;
    endfunction

    // A clean line is never written back. Data equal to memory's, with no update
    // since the line's previous write, can only come from a clean copy.
    function void check_clean(line_t line, image_t image, image_t stored, bit updated);
      if (image == stored && !updated)
        errors.push_back($sformatf("victim write of line %h, which had no update since it was filled: a clean line was written back", line));
    endfunction

    // A fetch must not overtake the write of a dirty copy
    function void check_fetch(line_t line, image_t image, int floor);
      line_record r;

      r = record(line);
      if (match(r, image, floor) < 0)
        errors.push_back($sformatf("fetch of line %h returns memory data older than answered updates, so it overtook a dirty copy:%s", line, describe(r, image)));
    endfunction

    function void note_read_issue(line_t line, longint cycle);
      line_record r;

      r = record(line);
      r.last_read_issue = cycle;
      r.read_outstanding = 1'b1;
      r.reads++;
    endfunction

    function void note_read_done(line_t line, longint cycle);
      line_record r;

      if (!lines.exists(line))
        return;
      r = lines[line];
      r.last_read_done = cycle;
      r.read_outstanding = 1'b0;
    endfunction

    // The line becomes what the memory holds
    function void drop_line(line_t line);
      line_record r;

      r = record(line);
      r.versions.push_back(memory.view(line));
    endfunction

    function void expect_tag_fault(line_t line);
      tag_fault[line] = 1'b1;
    endfunction

    // Core reset: every line invalid, dirty data dropped
    function void reset();
      lines.delete();
      tag_fault.delete();
    endfunction
  endclass

  // Memory controller
  class write_record;
    line_t line;
    int slot;
    int beats;
    image_t image;
    int floor;
    int number;
    bit updated;
  endclass

  class read_record;
    line_t line;
    int slot;
    longint issue;
    int after_number;
    bit taken;
    image_t image;
    longint due[2];
    bit sent[2];
    int floor;
  endclass

  class mem_model;
    dir_model directory;
    rng random;
    image_t dram[line_t];
    write_record writes[$];
    read_record reads[$];
    int write_number;
    int block_credits;
    int owed;
    longint credit_due[$];
    bit withhold;
    int credit_delay_min;
    int credit_delay_max;
    int latency_min;
    int latency_max;
    int slow_bank;
    int slow_latency;
    int line_latency[line_t];
    bit held[line_t];
    int command_count;
    int last_write_command[line_t];
    int last_read_command[line_t];
    int read_commands;
    int write_commands;
    int reads_of[line_t];
    int writes_of[line_t];
    line_t written_lines[$];
    string errors[$];

    function new(longint seed);
      random = new(seed ^ 64'h6d65_6d6f_7279);
      credit_delay_min = 2;
      credit_delay_max = 8;
      latency_min = 20;
      latency_max = 40;
      slow_bank = -1;
      slow_latency = 0;
      withhold = 1'b0;
      command_count = 0;
      reset();
    endfunction

    // Memory contents of a line with every completed write
    function image_t view(line_t line);
      image_t image;

      if (dram.exists(line))
        image = dram[line];
      else
        image = initial_image(line);
      return image;
    endfunction

    // Flip code word bits of a line that the block has not seen since reset
    function void inject(line_t line, int entry, code_t flips);
      image_t image;

      image = view(line);
      image[entry*32 +: 32] = image[entry*32 +: 32] ^ flips;
      dram[line] = image;
    endfunction

    function void reset();
      held.delete();
      writes.delete();
      reads.delete();
      credit_due.delete();
      owed = 0;
      block_credits = MEM_CREDITS;
      write_number = 0;
    endfunction

    function void release_credits(longint now);
      withhold = 1'b0;
      while (owed > 0) begin
        credit_due.push_back(now + random.range(credit_delay_min, credit_delay_max));
        owed--;
      end
    endfunction

    // One withheld credit goes back now
    function void give_credit(longint now);
      if (owed == 0)
        return;
      owed--;
      credit_due.push_back(now);
    endfunction

    // Beats of a held line wait until it is released
    function void hold(line_t line);
      held[line] = 1'b1;
    endfunction

    function void release_line(line_t line);
      held.delete(line);
    endfunction

    function int outstanding();
      return writes.size() + reads.size();
    endfunction

    function bit quiet();
      return writes.size() == 0 && reads.size() == 0 && credit_due.size() == 0 && owed == 0;
    endfunction

    function void take(read_record r, longint now);
      int first;

      for (int i = 0; i < writes.size(); i++)
        if (writes[i].line == r.line && writes[i].number < r.after_number)
          return;
      r.taken = 1'b1;
      r.image = view(r.line);
      directory.check_fetch(r.line, r.image, r.floor);
      directory.end_memory_op(r.line);
      first = random.range(0, 1);
      r.due[first] = now + random.range(latency_min, latency_max);
      r.due[1 - first] = r.due[first] + random.range(0, 6);
      if (r.issue + latency_min > r.due[first])
        r.due[first] = r.issue + latency_min;
      if (int'(r.line[1:0]) == slow_bank) begin
        r.due[first] = r.issue + slow_latency;
        r.due[1 - first] = r.due[first] + 1;
      end
      if (line_latency.exists(r.line)) begin
        r.due[first] = r.issue + line_latency[r.line];
        r.due[1 - first] = r.due[first] + 1;
      end
    endfunction

    // A command seen on the channel
    function void command(longint now, bit write, line_t line, int slot);
      write_record w;
      read_record r;

      if (block_credits <= 0)
        errors.push_back($sformatf("memory command (write %0d, line %h, slot %0d) sent without a credit", write, line, slot));
      block_credits--;
      command_count++;
      if (write)
        last_write_command[line] = command_count;
      else
        last_read_command[line] = command_count;
      if (withhold)
        owed++;
      else
        credit_due.push_back(now + random.range(credit_delay_min, credit_delay_max));

      for (int i = 0; i < reads.size(); i++)
        if (reads[i].slot == slot)
          errors.push_back($sformatf("slot %0d reused by line %h while the read of line %h is outstanding", slot, line, reads[i].line));
      for (int i = 0; i < writes.size(); i++)
        if (writes[i].slot == slot)
          errors.push_back($sformatf("slot %0d reused by line %h before the write beats of line %h", slot, line, writes[i].line));

      if (write) begin
        w = new();
        w.line = line;
        w.slot = slot;
        w.beats = 0;
        w.image = '0;
        w.floor = directory.begin_memory_op(line);
        w.updated = directory.updated_since_write(line);
        w.number = write_number;
        write_number++;
        writes.push_back(w);
        write_commands++;
        written_lines.push_back(line);
        if (!writes_of.exists(line))
          writes_of[line] = 0;
        writes_of[line]++;
      end else begin
        for (int i = 0; i < reads.size(); i++)
          if (reads[i].line == line)
            errors.push_back($sformatf("line %h fetched again while its first read is outstanding", line));
        r = new();
        r.line = line;
        r.slot = slot;
        r.issue = now;
        r.after_number = write_number;
        r.taken = 1'b0;
        r.sent[0] = 1'b0;
        r.sent[1] = 1'b0;
        r.floor = directory.begin_memory_op(line);
        reads.push_back(r);
        read_commands++;
        if (!reads_of.exists(line))
          reads_of[line] = 0;
        reads_of[line]++;
        directory.note_read_issue(line, now);
        take(r, now);
      end
    endfunction

    // A write beat seen on the channel
    function void write_beat(longint now, logic [255:0] data);
      write_record w;

      if (writes.size() == 0) begin
        errors.push_back("write beat with no write command waiting for it");
        return;
      end
      w = writes[0];
      w.image[w.beats*256 +: 256] = data;
      w.beats++;
      if (w.beats < 2)
        return;
      directory.check_write(w.line, w.image, w.floor);
      directory.check_clean(w.line, w.image, view(w.line), w.updated);
      directory.end_memory_op(w.line);
      dram[w.line] = w.image;
      void'(writes.pop_front());
      for (int i = 0; i < reads.size(); i++)
        if (!reads[i].taken)
          take(reads[i], now);
    endfunction

    // Inputs of the channel for this cycle
    function void drive(longint now, output bit credit, output bit beat_valid, output logic [5:0] slot, output bit beat, output logic [255:0] data);
      int candidates[$];
      int pick;
      int which;
      read_record r;

      credit = 1'b0;
      for (int i = 0; i < credit_due.size(); i++)
        if (credit_due[i] <= now) begin
          credit_due.delete(i);
          credit = 1'b1;
          block_credits++;
          if (block_credits > MEM_CREDITS)
            errors.push_back("controller model returned more credits than commands");
          break;
        end

      beat_valid = 1'b0;
      slot = '0;
      beat = 1'b0;
      data = '0;
      for (int i = 0; i < reads.size(); i++)
        if (reads[i].taken && !held.exists(reads[i].line) && ((!reads[i].sent[0] && reads[i].due[0] <= now) || (!reads[i].sent[1] && reads[i].due[1] <= now)))
          candidates.push_back(i);
      if (candidates.size() == 0)
        return;
      pick = candidates[random.range(0, candidates.size() - 1)];
      r = reads[pick];
      if (!r.sent[0] && r.due[0] <= now && (r.sent[1] || r.due[1] > now || random.chance(50)))
        which = 0;
      else
        which = 1;
      r.sent[which] = 1'b1;
      beat_valid = 1'b1;
      slot = 6'(r.slot);
      beat = which[0];
      data = r.image[which*256 +: 256];
      if (r.sent[0] && r.sent[1]) begin
        directory.note_read_done(r.line, now);
        reads.delete(pick);
      end
    endfunction
  endclass

endpackage
