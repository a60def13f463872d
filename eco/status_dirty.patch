Status-2 dirty-marking fix, RTL and testbench (patch -p1 from the repository root, after the late change's patch)
--- a/model/dir_ref_pkg.sv
+++ b/model/dir_ref_pkg.sv
@@ -228,6 +228,7 @@
     mem_model memory;
     line_record lines[line_t];
     bit tag_fault[line_t];
+    int set_fault[line_t];
     string errors[$];
 
     function line_record record(line_t line);
@@ -263,6 +264,16 @@
         return r.newest();
       end
 
+      // The corrupt tag is in another way of the set, so the line keeps its copy as it was
+      if (set_fault.exists(line_of(address))) begin
+        set_fault[line_of(address)]--;
+        if (set_fault[line_of(address)] == 0)
+          set_fault.delete(line_of(address));
+        status = STATUS_UNCORRECTABLE;
+        entry = '0;
+        return r.newest();
+      end
+
       image = r.current();
       ecc_decode(image[index*32 +: 32], entry, status);
       if (update) begin
@@ -436,10 +447,19 @@
       tag_fault[line] = 1'b1;
     endfunction
 
+    // Each call covers one more access of the line
+    function void expect_set_fault(line_t line);
+      if (set_fault.exists(line))
+        set_fault[line]++;
+      else
+        set_fault[line] = 1;
+    endfunction
+
     // Core reset: every line invalid, dirty data dropped
     function void reset();
       lines.delete();
       tag_fault.delete();
+      set_fault.delete();
     endfunction
   endclass
 
--- a/rtl/bank_line_state.sv
+++ b/rtl/bank_line_state.sv
@@ -12,6 +12,7 @@
   output logic [3:0] next_dirty,
   output logic [2:0] next_lru,
   input  logic       mark_dirty,
+  input  logic [5:0] mark_set,
   input  logic [1:0] mark_way,
 
   // Decision stage
@@ -54,8 +55,9 @@
 
   assign tag_valid = valid[tag_set];
 
-  // Bits of the tag stage's set after this edge. The request's own dirty mark
-  // is left out, because it marks a way that the request hits.
+  // Bits of the tag stage's set after this edge, with the decision stage's
+  // dirty mark. The mark is bypassed after the fill's clear, which never
+  // meets it on one way, since a performed update hits an unreserved way.
   always_comb begin
     next_valid = valid[tag_set];
     next_dirty = dirty[tag_set];
@@ -71,6 +73,9 @@
     if (touch_kept && touch_set == tag_set) begin
       next_lru = touched(next_lru, touch_way);
     end
+    if (mark_dirty && mark_set == tag_set) begin
+      next_dirty[mark_way] = 1'b1;
+    end
   end
 
   // Valid bits
@@ -90,7 +95,7 @@
   // Dirty bits need no reset because every use is gated by the valid bit
   always_ff @(posedge clk) begin
     if (mark_dirty) begin
-      dirty[tag_set][mark_way] <= 1'b1;
+      dirty[mark_set][mark_way] <= 1'b1;
     end
     if (fill) begin
       dirty[fill_set][fill_way] <= 1'b0;
--- a/rtl/dir_bank.sv
+++ b/rtl/dir_bank.sv
@@ -774,8 +774,10 @@
     );
   end
 
-  // Valid, dirty and LRU. An update marks its line dirty here, so that a
-  // victim judged in the next cycle already sees it.
+  // Valid, dirty and LRU. An update marks its line dirty in the decision
+  // stage, once it is answered and so performed. The tag stage's read of its
+  // set sees that mark through the bypass, so a victim judged in the next
+  // cycle already sees it.
   bank_line_state u_line_state (
     .clk       (clk),
     .rst_n     (reset_n),
@@ -784,8 +786,9 @@
     .next_valid(line_next_valid),
     .next_dirty(line_next_dirty),
     .next_lru  (line_next_lru),
-    .mark_dirty(b1_request_valid && b1_request.op == OP_UPDATE && b1_hit != 4'd0),
-    .mark_way  (b1_hit_way),
+    .mark_dirty(answer && b2_request.op == OP_UPDATE),
+    .mark_set  (b2_request.set),
+    .mark_way  (hit_way),
     .touch     (touch),
     .touch_set (b2_request.set),
     .touch_way (hit_way),
--- a/tb/dir_tb.sv
+++ b/tb/dir_tb.sv
@@ -147,7 +147,7 @@
       return;
     errors++;
     $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
-    if (errors >= 25) begin
+    if (errors >= 50) begin
       stopping = 1'b1;
       $display("BENCH FAIL (%0d errors, stopped)", errors);
       $finish;
--- a/tb/dir_tb_tests.svh
+++ b/tb/dir_tb_tests.svh
@@ -728,40 +728,390 @@
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Updates answered with status 2
+  // ---------------------------------------------------------------------------
+
+  // Three clean lines in ways 0 to 2 of the case's set, X the first of them
+  task automatic status_dirty_ways(int bank, output logic [31:0] x);
+    x = case_line(bank);
+    wait_answered(lookup(x | 32'd14));
+    for (int w = 1; w < 3; w++)
+      wait_answered(lookup(case_line(bank) | 32'd14));
+  endtask
+
+  // A hinted line takes way 3 with a double error in its tag
+  task automatic bad_tag_fill(int bank);
+    logic [31:0] bad;
+
+    ring_write(REG_CONTROL, 32'd5);
+    bad = case_line(bank);
+    void'(hint(bad));
+    wait_fill(line_of(bad), 1);
+    ring_write(REG_CONTROL, 32'd1);
+  endtask
+
+  function automatic void expect_status_2(string what, string name, int serial, string request = "update");
+    if (!result_status.exists(serial) || result_status[serial] != 2 || result_entry[serial] != '0)
+      fail($sformatf("%s: the %s of %s was not answered with status 2 and entry zero", what, request, name));
+  endfunction
+
+  function automatic void expect_unchanged(string what, string name, int serial, int status, entry_t entry);
+    if (!result_status.exists(serial))
+      fail($sformatf("%s: the lookup of %s has no answer", what, name));
+    else if (result_status[serial] != status || result_entry[serial] != entry)
+      fail($sformatf("%s: the lookup of %s answered with status %0d entry %h, expected status %0d entry %h as before the status 2 update",
+                     what, name, result_status[serial], result_entry[serial], status, entry));
+  endfunction
+
+  // Four misses replace every line of a set
+  task automatic evict_lines(int bank, int set);
+    for (int i = 0; i < 4; i++)
+      void'(lookup(fresh_address(bank, set)));
+    drain(20000, 4);
+  endtask
+
   // An update of clean X, with an uncorrectable tag in another valid way of its set,
   // is answered with status 2 and is not performed. X must stay clean, so the misses
   // that evict it later write nothing.
-  task automatic test_status_dirty();
+  task automatic status_dirty_clean(int bank);
     logic [31:0] x;
-    logic [31:0] bad;
     int serial;
     string what;
 
-    note("TEST update beside an uncorrectable tag, answered with status 2, then its line evicted, in every bank");
-    for (int bank = 0; bank < 4; bank++) begin
-      case_start();
-      what = $sformatf("status 2 update, bank %0d", bank);
-      x = case_line(bank);
-      wait_answered(lookup(x | 32'd14));
-      for (int w = 1; w < 3; w++)
-        wait_answered(lookup(case_line(bank) | 32'd14));
-      ring_write(REG_CONTROL, 32'd5);
-      bad = case_line(bank);
-      void'(hint(bad));
-      wait_fill(line_of(bad), 1);
-      ring_write(REG_CONTROL, 32'd1);
+    case_start();
+    what = $sformatf("status 2 update, bank %0d", bank);
+    status_dirty_ways(bank, x);
+    bad_tag_fill(bank);
 
-      model.expect_tag_fault(line_of(x));
-      serial = update(x | 32'd3, 1, 0);
-      drain(20000, 4);
-      if (result_status[serial] != 2 || result_entry[serial] != '0)
-        fail($sformatf("%s: the update of X was not answered with status 2 and entry zero", what));
-      for (int i = 0; i < 4; i++)
-        void'(lookup(case_line(bank)));
-      drain(20000, 4);
-      expect_writes(what, x, 0);
-      void'(lookup(x | 32'd3, 1, 1));
+    model.expect_tag_fault(line_of(x));
+    serial = update(x | 32'd3, 1, 0);
+    drain(20000, 4);
+    expect_status_2(what, "X", serial);
+    evict_lines(bank, CASE_SET);
+    expect_writes(what, x, 0);
+    void'(lookup(x | 32'd3, 1, 1));
+    drain(20000, 4);
+  endtask
+
+  // X is already dirty from an update answered with status 0 when the status-2 update
+  // of the same entry comes, so X keeps its mark and is written back once, with the
+  // first value. W and Z are clean lines of the sets on either side, updated one cycle
+  // before and one cycle after the status-2 update. Z is in the tag stage while the
+  // status-2 update is in the decision stage, and must still be marked.
+  task automatic status_dirty_marked(int bank);
+    logic [31:0] x;
+    logic [31:0] w;
+    logic [31:0] z;
+    logic [21:0] value;
+    int serial;
+    string what;
+
+    case_start();
+    what = $sformatf("status 2 update of a dirty line, bank %0d", bank);
+    w = fresh_address(bank, CASE_SET - 1);
+    z = fresh_address(bank, CASE_SET + 1);
+    wait_answered(lookup(w | 32'd14));
+    wait_answered(lookup(z | 32'd14));
+    status_dirty_ways(bank, x);
+    value = random_value();
+    wait_answered(offer(OP_UPDATE, x | 32'd3, value, 1, 0));
+    bad_tag_fill(bank);
+
+    model.expect_set_fault(line_of(x));
+    void'(update(w | 32'd9, 1, 0));
+    serial = update(x | 32'd3, 1, 0);
+    void'(update(z | 32'd9, 1, 0));
+    drain(20000, 4);
+    expect_status_2(what, "X", serial);
+    for (int set = CASE_SET - 1; set <= CASE_SET + 1; set++)
+      evict_lines(bank, set);
+    expect_writes({what, ", X"}, x, 1);
+    expect_writes({what, ", W"}, w, 1);
+    expect_writes({what, ", Z"}, z, 1);
+    serial = lookup(x | 32'd3, 1, 1);
+    void'(lookup(w | 32'd9, 1, 1));
+    void'(lookup(z | 32'd9, 1, 1));
+    drain(20000, 4);
+    expect_entry(what, "X", serial, 1, value);
+  endtask
+
+  // The status-2 update of clean X invalidates the bad way, and an update of the same
+  // entry two cycles behind it no longer sees that way, so it is answered with status 0
+  // and marks X. A lookup of the entry and an update of its neighbour follow at once and
+  // take the new word from the output stage and the write buffer. X is written back
+  // once, with both updates.
+  task automatic status_dirty_after(int bank);
+    logic [31:0] x;
+    logic [21:0] value;
+    logic [21:0] neighbour;
+    int serial;
+    int read;
+    string what;
+
+    case_start();
+    what = $sformatf("update after the bad way is invalidated, bank %0d", bank);
+    status_dirty_ways(bank, x);
+    bad_tag_fill(bank);
+
+    model.expect_set_fault(line_of(x));
+    value = random_value();
+    neighbour = random_value();
+    serial = update(x | 32'd3, 1, 0);
+    void'(offer(OP_UPDATE, x | 32'd3, value, 2, 0));
+    read = lookup(x | 32'd3, 1, 0);
+    void'(offer(OP_UPDATE, x | 32'd2, neighbour, 1, 0));
+    drain(20000, 4);
+    expect_status_2(what, "X", serial);
+    expect_entry(what, "X", read, 0, value);
+    evict_lines(bank, CASE_SET);
+    expect_writes(what, x, 1);
+    serial = lookup(x | 32'd3, 1, 1);
+    read = lookup(x | 32'd2, 1, 1);
+    drain(20000, 4);
+    expect_entry({what, ", after eviction"}, "X", serial, 1, value);
+    expect_entry({what, ", after eviction"}, "X", read, 1, neighbour);
+  endtask
+
+  // Updates of entries 3 and 5 of clean X, the second one or two cycles behind the
+  // first, which is answered with status 2. One cycle behind, the second update reads
+  // the tags before the bad way is invalidated, so it is answered with status 2 too and
+  // X is never written. Two cycles behind, it hits, and X is written back once with it.
+  task automatic status_dirty_behind(int bank, int gap);
+    logic [31:0] x;
+    logic [21:0] value;
+    int first;
+    int second;
+    int serial;
+    string what;
+
+    case_start();
+    if (gap == 1)
+      what = $sformatf("status 2 update one cycle behind another, bank %0d", bank);
+    else
+      what = $sformatf("update two cycles behind a status 2 update, bank %0d", bank);
+    status_dirty_ways(bank, x);
+    bad_tag_fill(bank);
+
+    model.expect_set_fault(line_of(x));
+    if (gap == 1)
+      model.expect_set_fault(line_of(x));
+    value = random_value();
+    first = update(x | 32'd3, 1, 0);
+    second = offer(OP_UPDATE, x | 32'd5, value, gap, 0);
+    drain(20000, 4);
+    expect_status_2(what, "X in entry 3", first);
+    if (gap == 1)
+      expect_status_2(what, "X in entry 5", second);
+    evict_lines(bank, CASE_SET);
+    expect_writes(what, x, gap == 1 ? 0 : 1);
+    serial = lookup(x | 32'd5, 1, 1);
+    void'(lookup(x | 32'd3, 1, 1));
+    drain(20000, 4);
+    if (gap != 1)
+      expect_entry({what, ", after eviction"}, "X", serial, 1, value);
+  endtask
+
+  // A lookup of entry 3 of clean X one or two cycles behind the status-2 update of that
+  // entry. One cycle behind, the lookup reads the tags before the bad way is invalidated,
+  // so it is answered with status 2 too. Two cycles behind, it hits and must read the
+  // entry as it was, because an update answered with status 2 writes no word and leaves
+  // none in the write buffer to forward. X is read back once more and is dropped clean
+  // on eviction.
+  task automatic status_dirty_lookup(int bank, int gap);
+    logic [31:0] x;
+    entry_t original;
+    int status;
+    int first;
+    int read;
+    string what;
+
+    case_start();
+    if (gap == 1)
+      what = $sformatf("lookup one cycle behind a status 2 update, bank %0d", bank);
+    else
+      what = $sformatf("lookup two cycles behind a status 2 update, bank %0d", bank);
+    status_dirty_ways(bank, x);
+    bad_tag_fill(bank);
+
+    model.peek(x | 32'd3, original, status);
+    model.expect_set_fault(line_of(x));
+    if (gap == 1)
+      model.expect_set_fault(line_of(x));
+    first = update(x | 32'd3, 1, 0);
+    read = lookup(x | 32'd3, gap, 0);
+    drain(20000, 4);
+    expect_status_2(what, "X", first);
+    if (gap == 1)
+      expect_status_2(what, "X", read, "lookup");
+    else
+      expect_unchanged(what, "X", read, status, original);
+
+    read = lookup(x | 32'd3, 1, 0);
+    drain(20000, 4);
+    expect_unchanged({what, ", read back"}, "X", read, status, original);
+    evict_lines(bank, CASE_SET);
+    expect_writes(what, x, 0);
+    void'(lookup(x | 32'd3, 1, 1));
+    drain(20000, 4);
+  endtask
+
+  // The update of X parks behind a lookup of P, whose chain is full, and waits in the
+  // retry queue until P's fill. Before that, a hint of B, fetched ahead of them, lands
+  // in way 3 of X's set with a double error in its tag, so the pass of the update that
+  // goes through is answered with status 2. The passes that parked must not mark X.
+  task automatic status_dirty_parked(int bank);
+    logic [31:0] x;
+    logic [31:0] p;
+    logic [31:0] b;
+    int serial;
+    longint start;
+    string what;
+
+    case_start();
+    what = $sformatf("update parked, then answered with status 2, bank %0d", bank);
+    status_dirty_ways(bank, x);
+    p = fresh_address(bank, CASE_SET + 2);
+    b = case_line(bank);
+    memory.hold(line_of(p));
+    memory.hold(line_of(b));
+    ring_write(REG_CONTROL, 32'd5);
+
+    for (int i = 0; i < 4; i++)
+      void'(lookup(p | 32'(i), 1, 1));
+    void'(hint(b));
+    model.expect_set_fault(line_of(x));
+    void'(lookup(p | 32'd4, 1, 0));
+    serial = update(x | 32'd3, 1, 0);
+    wait_accepted();
+    wait_read(b);
+    step(40);
+
+    // B's fill retries the queue, and the lookup of P parks again with the update
+    memory.release_line(line_of(b));
+    start = cycle;
+    while (model.record(line_of(b)).read_outstanding) begin
+      step();
+      if (cycle - start > 3000) begin
+        fail($sformatf("%s: B was never filled", what));
+        break;
+      end
+    end
+    step(40);
+    ring_write(REG_CONTROL, 32'd1);
+    if (result_status.exists(serial))
+      fail($sformatf("%s: the update of X was answered before P was filled", what));
+
+    memory.release_line(line_of(p));
+    drain(20000, 4);
+    expect_status_2(what, "X", serial);
+    evict_lines(bank, CASE_SET);
+    expect_writes(what, x, 0);
+    void'(lookup(x | 32'd3, 1, 1));
+    drain(20000, 4);
+  endtask
+
+  // Fault injection 1 inverts tag bit 0 of T's fill, which gives the tag of T2 in the
+  // same set. An update of T2 matches T's way as read, parks while the tag is
+  // rewritten, then misses and fetches T2. T has no update and must not be written.
+  task automatic status_dirty_alias(int bank);
+    logic [19:0] tag;
+    logic [31:0] t;
+    logic [31:0] t2;
+    logic [21:0] value;
+    int serial;
+    string what;
+
+    case_start();
+    what = $sformatf("update of an aliased tag, bank %0d", bank);
+
+    // T takes an even tag and T2 the next one, which no later line may use
+    tag = fresh_tag();
+    if (tag[0])
+      tag = fresh_tag();
+    void'(fresh_tag());
+    t = make_address(tag, 6'(CASE_SET), 2'(bank), 4'd0);
+    t2 = make_address(tag ^ 20'd1, 6'(CASE_SET), 2'(bank), 4'd0);
+    ring_write(REG_CONTROL, 32'd3);
+    void'(hint(t));
+    wait_fill(line_of(t), 1);
+    ring_write(REG_CONTROL, 32'd1);
+
+    value = random_value();
+    void'(offer(OP_UPDATE, t2 | 32'd3, value, 1, 1));
+    drain(20000, 4);
+    expect_reads({what, ", T2"}, line_of(t2), 1);
+    evict_lines(bank, CASE_SET);
+    expect_writes(what, t, 0);
+    expect_writes({what, ", T2"}, t2, 1);
+    serial = lookup(t2 | 32'd3, 1, 1);
+    void'(lookup(t | 32'd3, 1, 1));
+    drain(20000, 4);
+    expect_entry({what, ", after eviction"}, "T2", serial, 1, value);
+  endtask
+
+  // Clean X is the only open way of its set, the other three reserved by held fetches.
+  // An update of X and a miss of the set one cycle behind it: the miss sees the update's
+  // mark only through the bypass into the tag stage's dirty bits, and must write X back
+  // with the new value. With other_set, the update is of Y in the same way of the next
+  // set, and the miss must drop X clean.
+  task automatic status_dirty_bypass(int bank, bit other_set);
+    logic [31:0] x;
+    logic [31:0] y;
+    logic [21:0] value;
+    int way;
+    int serial;
+    string what;
+
+    case_start();
+
+    // X's way moves with the bank, so that a mark of the way that the miss reads lands elsewhere
+    way = (bank + 1) % 4;
+    what = $sformatf("%s, bank %0d", other_set ? "update beside a miss of the next set" : "update one cycle ahead of a miss", bank);
+    if (other_set) begin
+      for (int w = 0; w < way; w++)
+        wait_answered(lookup(fresh_address(bank, CASE_SET + 1) | 32'd14));
+      y = fresh_address(bank, CASE_SET + 1);
+      wait_answered(lookup(y | 32'd14));
+    end
+    set_full(4'b0000, way, bank);
+    reserve_others(way, bank);
+    x = case_ways[way];
+
+    value = random_value();
+    void'(offer(OP_UPDATE, (other_set ? y : x) | 32'd6, value, 1, 0));
+    void'(lookup(case_line(bank), 1, 1));
+    step(40);
+    release_reserved();
+    drain(20000, 4);
+    expect_writes({what, ", X"}, x, other_set ? 0 : 1);
+    serial = lookup(x | 32'd6, 1, 1);
+    drain(20000, 4);
+    if (!other_set)
+      expect_entry(what, "X", serial, 1, value);
+    else begin
+      evict_lines(bank, CASE_SET + 1);
+      expect_writes({what, ", Y"}, y, 1);
+      serial = lookup(y | 32'd6, 1, 1);
       drain(20000, 4);
+      expect_entry(what, "Y", serial, 1, value);
+    end
+  endtask
+
+  task automatic test_status_dirty();
+    note("TEST updates answered with status 2 for an uncorrectable tag in another way, beside updates answered with status 0, in every bank");
+    for (int bank = 0; bank < 4; bank++) begin
+      status_dirty_clean(bank);
+      status_dirty_marked(bank);
+      status_dirty_after(bank);
+      status_dirty_behind(bank, 1);
+      status_dirty_behind(bank, 2);
+      status_dirty_lookup(bank, 1);
+      status_dirty_lookup(bank, 2);
+      status_dirty_parked(bank);
+      status_dirty_alias(bank);
+      status_dirty_bypass(bank, 1'b0);
+      status_dirty_bypass(bank, 1'b1);
     end
   endtask
 
@@ -1960,11 +2310,11 @@
   // the most recently used. An update of the victim then leaves it the only choice.
   logic [31:0] case_reserved[$];
 
-  task automatic reserve_others(int victim);
+  task automatic reserve_others(int victim, int bank = 0);
     wait_answered(lookup(case_ways[victim] | 32'd14));
     case_reserved.delete();
     for (int i = 0; i < 3; i++) begin
-      case_reserved.push_back(case_line());
+      case_reserved.push_back(case_line(bank));
       memory.hold(line_of(case_reserved[i]));
       void'(lookup(case_reserved[i], 1, 1));
       wait_read(case_reserved[i]);
