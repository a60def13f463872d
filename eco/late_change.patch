Late change to victim choice, RTL and testbench (patch -p1 from the repository root)
--- a/designs/dir_bank.json
+++ b/designs/dir_bank.json
@@ -11,6 +11,7 @@
     "rtl/bank_miss_table.sv",
     "rtl/bank_req_buffer.sv",
     "rtl/bank_retry_queue.sv",
+    "rtl/bank_wait_ways.sv",
     "rtl/bank_write_buffer.sv",
     "rtl/dir_bank.sv"
   ],
--- a/designs/dir_top.json
+++ b/designs/dir_top.json
@@ -14,6 +14,7 @@
     "rtl/bank_miss_table.sv",
     "rtl/bank_req_buffer.sv",
     "rtl/bank_retry_queue.sv",
+    "rtl/bank_wait_ways.sv",
     "rtl/bank_write_buffer.sv",
     "rtl/dir_bank.sv",
     "rtl/top_counter.sv",
--- a/model/dir_ref_pkg.sv
+++ b/model/dir_ref_pkg.sv
@@ -163,6 +163,17 @@
 
   typedef class mem_model;
 
+  // An update that a line's copy in the cache may hold
+  typedef struct {
+    int version;
+    int index;
+    code_t code;
+    longint accepted;
+    bit answered;
+  } update_note_t;
+
+  typedef update_note_t update_notes_t[$];
+
   // Directory contents
   //
   // Each directory line keeps the list of images it has had since the oldest
@@ -180,8 +191,7 @@
     longint last_hit_accept;
     bit read_outstanding;
     int reads;
-    int updates;
-    int updates_at_write;
+    update_note_t updates[$];
 
     function new(image_t image);
       versions.push_back(image);
@@ -194,8 +204,6 @@
       last_hit_accept = -1;
       read_outstanding = 1'b0;
       reads = 0;
-      updates = 0;
-      updates_at_write = 0;
     endfunction
 
     function image_t current();
@@ -233,7 +241,8 @@
     endfunction
 
     // Lookup or update in acceptance order; returns the version it leaves
-    function int access(bit update, logic [31:0] address, logic [21:0] value, output int status, output entry_t entry);
+    function int access(bit update, logic [31:0] address, logic [21:0] value, output int status, output entry_t entry,
+                        input longint accepted = -1);
       line_record r;
       image_t image;
       int index;
@@ -262,7 +271,7 @@
         if (other_status == STATUS_CORRECTED)
           image[neighbour*32 +: 32] = ecc_encode(other);
         r.versions.push_back(image);
-        r.updates++;
+        r.updates.push_back('{version: r.newest(), index: index, code: image[index*32 +: 32], accepted: accepted, answered: 1'b0});
       end
       return r.newest();
     endfunction
@@ -273,6 +282,9 @@
       r = record(line);
       if (version > r.answered)
         r.answered = version;
+      foreach (r.updates[i])
+        if (r.updates[i].version <= version)
+          r.updates[i].answered = 1'b1;
       r.prune();
     endfunction
 
@@ -340,22 +352,45 @@
         r.written = v;
     endfunction
 
-    // Whether an update was accepted since the previous write command of the line
-    function bit updated_since_write(line_t line);
-      line_record r;
-      bit updated;
+    // Updates that the copy now in the cache may hold. An update answered before
+    // the copy's read command was performed on an older copy, and the fetch
+    // drops it from the list.
+    function update_notes_t copy_updates(line_t line);
+      return record(line).updates;
+    endfunction
+
+    // A line is written back only if an update was performed on its copy. Data
+    // equal to memory's prove that none was, unless an update's new code word
+    // is the one memory already holds, since that update changes nothing. An
+    // update that the bank took but did not perform must not make the line
+    // dirty, such as one that waits behind a request parked for a writeback.
+    //
+    // The check leaves out the read half of the rule for such an update: its
+    // line must also stay in its way, and not be dropped and fetched again.
+    // At the ports that read looks the same as one after a request ahead of
+    // the update chose the line as its victim before the update reached the
+    // tag stage, which is allowed (model counterexample P8). The late change's
+    // directed test holds that half. A line that was already dirty when the
+    // update came is written with its older updates, which is left out too.
+    function void check_clean(line_t line, image_t image, image_t stored, update_note_t updates[$]);
+      int waiting;
 
-      r = record(line);
-      updated = r.updates != r.updates_at_write;
-      r.updates_at_write = r.updates;
-      return updated;
-    endfunction
-
-    // A clean line is never written back. Data equal to memory's, with no update
-    // since the line's previous write, can only come from a clean copy.
-    function void check_clean(line_t line, image_t image, image_t stored, bit updated);
-      if (image == stored && !updated)
+      if (image != stored)
+        return;
+      foreach (updates[i])
+        if (stored[updates[i].index*32 +: 32] == updates[i].code)
+          return;
+      waiting = -1;
+      foreach (updates[i])
+        if (!updates[i].answered) begin
+          waiting = i;
+          break;
+        end
+      if (updates.size() == 0)
         errors.push_back($sformatf("victim write of line %h, which had no update since it was filled: a clean line was written back", line));
+      else if (waiting >= 0)
+        errors.push_back($sformatf("victim write of line %h holds none of its updates, while the update accepted in cycle %0d is unanswered: a line was written back unchanged",
+                                   line, updates[waiting].accepted));
     endfunction
 
     // A fetch must not overtake the write of a dirty copy
@@ -374,6 +409,9 @@
       r.last_read_issue = cycle;
       r.read_outstanding = 1'b1;
       r.reads++;
+      for (int i = r.updates.size() - 1; i >= 0; i--)
+        if (r.updates[i].answered)
+          r.updates.delete(i);
     endfunction
 
     function void note_read_done(line_t line, longint cycle);
@@ -413,7 +451,7 @@
     image_t image;
     int floor;
     int number;
-    bit updated;
+    update_note_t updates[$];
   endclass
 
   class read_record;
@@ -457,6 +495,11 @@
     line_t written_lines[$];
     string errors[$];
 
+    // Commands of the lines that a directed test follows, by the names it gives
+    // them, with the test's own marks between them
+    string follow[line_t];
+    string trace[$];
+
     function new(longint seed);
       random = new(seed ^ 64'h6d65_6d6f_7279);
       credit_delay_min = 2;
@@ -571,6 +614,10 @@
         last_write_command[line] = command_count;
       else
         last_read_command[line] = command_count;
+      if (follow.exists(line) && write)
+        trace.push_back({"write ", follow[line]});
+      else if (follow.exists(line))
+        trace.push_back({"read ", follow[line]});
       if (withhold)
         owed++;
       else
@@ -590,7 +637,7 @@
         w.beats = 0;
         w.image = '0;
         w.floor = directory.begin_memory_op(line);
-        w.updated = directory.updated_since_write(line);
+        w.updates = directory.copy_updates(line);
         w.number = write_number;
         write_number++;
         writes.push_back(w);
@@ -636,7 +683,7 @@
       if (w.beats < 2)
         return;
       directory.check_write(w.line, w.image, w.floor);
-      directory.check_clean(w.line, w.image, view(w.line), w.updated);
+      directory.check_clean(w.line, w.image, view(w.line), w.updates);
       directory.end_memory_op(w.line);
       dram[w.line] = w.image;
       void'(writes.pop_front());
--- a/rtl/bank_retry_queue.sv
+++ b/rtl/bank_retry_queue.sv
@@ -13,7 +13,9 @@
   input  logic           issue,
   input  logic           retire,
   output logic           ready,
-  output request_t       issue_request
+  output request_t       issue_request,
+  output logic [1:0]     waiting,
+  output logic [2:1][5:0] waiting_set
 );
 
   localparam int DEPTH = 3;
@@ -61,6 +63,9 @@
   end
 
   assign ready = issued != count;
+  assign waiting = count;
+  assign waiting_set[1] = entry[1].set;
+  assign waiting_set[2] = entry[2].set;
   // The count's code past the last entry never occurs, and reads as zero
   always_comb begin
     issue_request = '0;
--- a/rtl/bank_wait_ways.sv
+++ b/rtl/bank_wait_ways.sv
@@ -0,0 +1,175 @@
+// Ways of the lines that parked updates are waiting for. A request from the
+// input that is parked in the tag stage or at issue reaches the decision
+// stage's registers one or two cycles after its park, while the stage is
+// empty, and its retry entry keeps the way that it hits there. An update whose
+// line is still being fetched keeps the miss entry instead, and takes the way
+// once that entry's fill is written. Entry 0 is the request being retried, so
+// only entries 1 and 2 keep a way. A retried request bars the ways kept by the
+// entries behind it from its victim choice.
+module bank_wait_ways
+  import bank_pkg::*;
+#(
+  parameter int ENTRIES = 8
+) (
+  input  logic                clk,
+  input  logic                rst_n,
+  input  logic                park,
+  input  logic                issue_request,
+  input  logic                b1_request_valid,
+  input  logic [1:0]          b1_from,
+  input  logic [5:0]          b1_set,
+  input  logic [3:0]          b1_hit,
+  input  logic                b2_request_valid,
+  input  logic [1:0]          b2_from,
+  input  logic [1:0]          b2_op,
+  input  logic [3:0]          b2_hit,
+  input  logic [3:0]          b2_reserved,
+  input  logic [3:0]          b2_tag_corrected,
+  input  logic [ENTRIES-1:0]  b2_pending,
+  input  logic                replay_active,
+  input  logic [2:0]          replay_entry,
+  input  logic [1:0]          replay_way,
+  input  logic [1:0]          queue_count,
+  input  logic [2:1][5:0]     queue_set,
+  output logic [3:0]          barred
+);
+
+  logic            park_tag;
+  logic            park_issue;
+  logic            park_issue_late;
+  logic            retire;
+  logic            capture_tag;
+  logic            capture_issue;
+  logic            capture_update;
+  logic            capture_hit;
+  logic            capture_fixed;
+  logic            capture_valid;
+  logic [1:0]      capture_way;
+  logic            capture_pending;
+  logic [2:0]      capture_entry;
+  logic [2:1]      capture_slot;
+  logic [2:1]      kept_valid;
+  logic [2:1][1:0] kept_way;
+  logic [2:1]      kept_pending;
+  logic [2:1][2:0] kept_entry;
+  logic [2:1]      filled;
+  logic [2:1]      entry_valid;
+  logic [2:1][1:0] entry_way;
+  logic            ahead_retry;
+  logic [2:1]      behind;
+  logic [3:0]      barred_ways;
+
+  // Pushes of the park that still need their way. A tag-stage request takes
+  // entry 1 when the decision stage held a queued request, and the request at
+  // issue is the last entry.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      park_tag <= 1'b0;
+      park_issue <= 1'b0;
+      park_issue_late <= 1'b0;
+    end else begin
+      park_tag <= park && b1_request_valid && b1_from == FROM_INPUT && b2_from != FROM_CHAIN;
+      park_issue <= park && issue_request;
+      park_issue_late <= park_issue;
+    end
+  end
+
+  // Way of the parked request now in the decision stage's registers: the way
+  // it hits, or the way whose tag is being corrected, which may hold its line
+  assign capture_tag = park_tag;
+  assign capture_issue = park_issue_late && b2_from == FROM_INPUT && queue_count[1];
+  assign capture_slot[1] = capture_tag || (capture_issue && !queue_count[0]);
+  assign capture_slot[2] = capture_issue && queue_count[0];
+  assign capture_update = b2_op == OP_UPDATE;
+  assign capture_hit = (b2_hit & ~b2_reserved) != 4'd0;
+  assign capture_fixed = b2_tag_corrected != 4'd0;
+  assign capture_valid = capture_update && (capture_hit || capture_fixed);
+  assign capture_way = capture_hit ? first_way(b2_hit) : first_way(b2_tag_corrected);
+  assign capture_pending = capture_update && b2_pending != '0;
+  assign capture_entry = first_entry(b2_pending);
+
+  // The fill of a kept miss entry gives the way, once its replay has begun. A
+  // capture of the same cycle brings its own entry.
+  always_comb begin
+    for (int e = 1; e <= 2; e++) begin
+      if (capture_slot[e]) begin
+        filled[e] = replay_active && capture_pending && capture_entry == replay_entry;
+      end else begin
+        filled[e] = replay_active && kept_pending[e] && kept_entry[e] == replay_entry;
+      end
+    end
+  end
+
+  // Kept ways move with the queue. A capture comes only while the decision
+  // stage is empty, so it never meets a retire. A fill comes last, because a
+  // capture of the same cycle was looked up before the fill was written, and
+  // it ends the wait for its miss entry, which a later miss may take again.
+  assign retire = b2_request_valid && !park && b2_from == FROM_RETRY;
+
+  always_ff @(posedge clk) begin
+    if (retire) begin
+      kept_valid[1] <= kept_valid[2] || filled[2];
+      kept_way[1] <= filled[2] ? replay_way : kept_way[2];
+      kept_pending[1] <= kept_pending[2] && !filled[2];
+      kept_entry[1] <= kept_entry[2];
+    end else begin
+      for (int e = 1; e <= 2; e++) begin
+        if (capture_slot[e]) begin
+          kept_valid[e] <= capture_valid;
+          kept_way[e] <= capture_way;
+          kept_pending[e] <= capture_pending;
+          kept_entry[e] <= capture_entry;
+        end
+        if (filled[e]) begin
+          kept_valid[e] <= 1'b1;
+          kept_way[e] <= replay_way;
+          kept_pending[e] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // The tag stage can hold the head again in the cycle of the last capture,
+  // so the capture is passed on directly
+  always_comb begin
+    for (int e = 1; e <= 2; e++) begin
+      entry_valid[e] = capture_slot[e] ? capture_valid : kept_valid[e];
+      entry_way[e] = capture_slot[e] ? capture_way : kept_way[e];
+    end
+  end
+
+  // Entries behind a retried request in the tag stage. It is entry 1 while
+  // the queued request ahead of it is being decided, and entry 0 otherwise.
+  assign ahead_retry = b2_request_valid && b2_from == FROM_RETRY;
+  assign behind[1] = queue_count[1] && !ahead_retry;
+  assign behind[2] = queue_count == 2'd3;
+
+  always_comb begin
+    barred_ways = 4'd0;
+    for (int e = 1; e <= 2; e++) begin
+      if (b1_from == FROM_RETRY && behind[e] && entry_valid[e] && queue_set[e] == b1_set) begin
+        barred_ways[entry_way[e]] = 1'b1;
+      end
+    end
+  end
+
+  // A barred way joins the reserved ways that the decision stage reads. A way
+  // that the request hits is left open, so that hits are decided as before.
+  assign barred = barred_ways & ~b1_hit;
+
+  function automatic logic [1:0] first_way(input logic [3:0] ways);
+    return ways[0] ? 2'd0 : (ways[1] ? 2'd1 : (ways[2] ? 2'd2 : 2'd3));
+  endfunction
+
+  function automatic logic [2:0] first_entry(input logic [ENTRIES-1:0] entries);
+    logic [2:0] result;
+    result = 3'd0;
+    for (int e = ENTRIES - 1; e >= 0; e--) begin
+      if (entries[e]) begin
+        result = 3'(e);
+      end
+    end
+    return result;
+  endfunction
+
+endmodule
--- a/rtl/dir_bank.sv
+++ b/rtl/dir_bank.sv
@@ -294,6 +294,9 @@
   logic [3:0]               b2_line_dirty;
   logic [2:0]               b2_line_lru;
   logic [3:0]               b2_reserved;
+  logic [3:0]               wait_barred;
+  logic [1:0]               retry_waiting;
+  logic [2:1][5:0]          retry_waiting_set;
   logic [3:0]               b2_stopped;
   logic [3:0]               reserved_now;
   logic [3:0]               stopped_now;
@@ -443,7 +446,36 @@
     .issue        (issue_retry),
     .retire       (commit && b2_from == FROM_RETRY),
     .ready        (retry_ready),
-    .issue_request(retry_request)
+    .issue_request(retry_request),
+    .waiting      (retry_waiting),
+    .waiting_set  (retry_waiting_set)
+  );
+
+  // A victim is never a line that a parked update waits for
+  bank_wait_ways #(
+    .ENTRIES(ENTRIES)
+  ) u_wait_ways (
+    .clk             (clk),
+    .rst_n           (reset_n),
+    .park            (park),
+    .issue_request   (issue_request),
+    .b1_request_valid(b1_request_valid),
+    .b1_from         (b1_from),
+    .b1_set          (b1_request.set),
+    .b1_hit          (b1_hit),
+    .b2_request_valid(b2_request_valid),
+    .b2_from         (b2_from),
+    .b2_op           (b2_request.op),
+    .b2_hit          (b2_hit),
+    .b2_reserved     (b2_reserved),
+    .b2_tag_corrected(b2_tag_corrected),
+    .b2_pending      (pending_entries),
+    .replay_active   (replay_active),
+    .replay_entry    (replay_entry[2:0]),
+    .replay_way      (replay_way),
+    .queue_count     (retry_waiting),
+    .queue_set       (retry_waiting_set),
+    .barred          (wait_barred)
   );
 
   // Parked requests wait for a fill with its replays, a returned credit, a
@@ -845,7 +877,7 @@
     b2_tag_uncorrectable <= b1_tag_uncorrectable;
     b2_tag_fixed <= b1_tag_fixed;
     b2_line_valid <= line_next_valid;
-    b2_reserved <= miss_reserved | reserved_now;
+    b2_reserved <= miss_reserved | reserved_now | wait_barred;
     b2_stopped <= (miss_stopped & ~left_now) | stopped_now;
     b2_line_dirty <= line_next_dirty;
     b2_line_lru <= line_next_lru;
--- a/tb/dir_tb.sv
+++ b/tb/dir_tb.sv
@@ -351,7 +351,7 @@
     last_accept = cycle;
     accepted_total++;
     if (r.op == OP_LOOKUP || r.op == OP_UPDATE) begin
-      version = model.access(r.op == OP_UPDATE, r.address, r.value, status, entry);
+      version = model.access(r.op == OP_UPDATE, r.address, r.value, status, entry, cycle);
       pending[id].valid = 1'b1;
       pending[id].request = r;
       pending[id].accepted = cycle;
@@ -1266,6 +1266,8 @@
       "review": test_review();
       "collide": test_collide();
       "models": test_models();
+      "late_change": late_change();
+      "status_dirty": test_status_dirty();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/dir_tb_tests.svh
+++ b/tb/dir_tb_tests.svh
@@ -728,6 +728,43 @@
     end
   endtask
 
+  // An update of clean X, with an uncorrectable tag in another valid way of its set,
+  // is answered with status 2 and is not performed. X must stay clean, so the misses
+  // that evict it later write nothing.
+  task automatic test_status_dirty();
+    logic [31:0] x;
+    logic [31:0] bad;
+    int serial;
+    string what;
+
+    note("TEST update beside an uncorrectable tag, answered with status 2, then its line evicted, in every bank");
+    for (int bank = 0; bank < 4; bank++) begin
+      case_start();
+      what = $sformatf("status 2 update, bank %0d", bank);
+      x = case_line(bank);
+      wait_answered(lookup(x | 32'd14));
+      for (int w = 1; w < 3; w++)
+        wait_answered(lookup(case_line(bank) | 32'd14));
+      ring_write(REG_CONTROL, 32'd5);
+      bad = case_line(bank);
+      void'(hint(bad));
+      wait_fill(line_of(bad), 1);
+      ring_write(REG_CONTROL, 32'd1);
+
+      model.expect_tag_fault(line_of(x));
+      serial = update(x | 32'd3, 1, 0);
+      drain(20000, 4);
+      if (result_status[serial] != 2 || result_entry[serial] != '0)
+        fail($sformatf("%s: the update of X was not answered with status 2 and entry zero", what));
+      for (int i = 0; i < 4; i++)
+        void'(lookup(case_line(bank)));
+      drain(20000, 4);
+      expect_writes(what, x, 0);
+      void'(lookup(x | 32'd3, 1, 1));
+      drain(20000, 4);
+    end
+  endtask
+
   // ---------------------------------------------------------------------------
   // Victim choice, check code and flow
   // ---------------------------------------------------------------------------
@@ -2485,3 +2522,5 @@
     model_p14();
     set_memory(20, 40);
   endtask
+
+  `include "late_change.svh"
--- a/tb/late_change.svh
+++ b/tb/late_change.svh
@@ -0,0 +1,582 @@
+// Directed test of the late change to victim choice, included in dir_tb
+
+  // Commands of the followed lines, then the fetched flag of the update of X
+  function automatic string late_trace(int update_x);
+    string text;
+
+    text = "";
+    foreach (memory.trace[i])
+      text = {text, memory.trace[i], ", "};
+    if (result_fetched.exists(update_x))
+      return {text, $sformatf("update of X fetched %0d", result_fetched[update_x])};
+    return {text, "update of X unanswered"};
+  endfunction
+
+  function automatic void late_follow(logic [31:0] address, string name);
+    memory.follow[line_of(address)] = name;
+  endfunction
+
+  function automatic void expect_lookup(string what, string name, int serial, int fetched);
+    if (!result_fetched.exists(serial))
+      fail($sformatf("%s: lookup of %s has no answer", what, name));
+    else if (result_fetched[serial] != fetched)
+      fail($sformatf("%s: lookup of %s answered with fetched %0d, expected %0d", what, name, result_fetched[serial], fetched));
+  endfunction
+
+  function automatic void expect_entry(string what, string name, int serial, int fetched, logic [21:0] value);
+    if (!result_fetched.exists(serial))
+      fail($sformatf("%s: lookup of %s has no answer", what, name));
+    else if (result_fetched[serial] != fetched || result_entry[serial] != {4'b0000, value})
+      fail($sformatf("%s: lookup of %s answered with fetched %0d entry %h, expected fetched %0d entry %h",
+                     what, name, result_fetched[serial], result_entry[serial], fetched, {4'b0000, value}));
+  endfunction
+
+  // Four misses replace every line of the case's set in the bank
+  task automatic late_evict(int bank);
+    for (int i = 0; i < 4; i++)
+      void'(lookup(case_line(bank)));
+    drain(20000, 4);
+  endtask
+
+  // A, B, X and D fill ways 0 to 3, B is dirty and least recently used. A miss to C
+  // evicts B, and a lookup or an update of B one cycle behind it finds B's way
+  // stopped and parks. An update of clean X one cycle behind that is in the tag
+  // stage at the park, so it parks too, and its retry entry bars X's way. Once B
+  // has left, the request to B misses and evicts A or D, and the update of X hits.
+  task automatic late_change_case(int bank, bit update_b);
+    logic [31:0] a;
+    logic [31:0] b;
+    logic [31:0] c;
+    logic [31:0] d;
+    logic [31:0] x;
+    logic [21:0] value;
+    int update_x;
+    int serial;
+    string what;
+    string expected;
+
+    case_start();
+    set_full(4'b0010, 1, bank);
+    a = case_ways[0];
+    b = case_ways[1];
+    x = case_ways[2];
+    d = case_ways[3];
+    c = case_line(bank);
+    what = $sformatf("late change, bank %0d, %s of B", bank, update_b ? "update" : "lookup");
+    memory.trace.delete();
+    late_follow(a, "A");
+    late_follow(b, "B");
+    late_follow(x, "X");
+    late_follow(d, "D");
+    late_follow(c, "C");
+
+    value = random_value();
+    void'(lookup(c, 1));
+    void'(offer(update_b ? OP_UPDATE : OP_LOOKUP, b | 32'd6, update_b ? random_value() : '0, 1));
+    update_x = offer(OP_UPDATE, x | 32'd3, value, 1);
+    drain(20000, 4);
+    expected = "read C, write B, read B, update of X fetched 0";
+    if (late_trace(update_x) != expected)
+      fail($sformatf("%s: %s, expected %s", what, late_trace(update_x), expected));
+    memory.follow.delete();
+
+    // X keeps the update, and writes it back once evicted
+    serial = lookup(x | 32'd3);
+    drain(20000, 4);
+    expect_entry(what, "X", serial, 0, value);
+    late_evict(bank);
+    serial = lookup(x | 32'd3);
+    drain(20000, 4);
+    expect_entry({what, ", after eviction"}, "X", serial, 1, value);
+  endtask
+
+  // As above, with every other way closed when the request to B retries: misses to E
+  // and F hold ways 0 and 3 for their fills, C holds B's way, and the update of X
+  // bars way 2. Lookups of B and X between the misses steer E to A's way, F to D's
+  // and C to B's. The request to B waits until E's fill has ended and then evicts E.
+  task automatic late_change_closed(int bank, bit update_b);
+    logic [31:0] a;
+    logic [31:0] b;
+    logic [31:0] c;
+    logic [31:0] d;
+    logic [31:0] e;
+    logic [31:0] f;
+    logic [31:0] x;
+    logic [21:0] value;
+    int request_b;
+    int update_x;
+    int serial;
+    longint start;
+    string what;
+    string expected;
+
+    case_start();
+    set_full(4'b0010, 1, bank);
+    a = case_ways[0];
+    b = case_ways[1];
+    x = case_ways[2];
+    d = case_ways[3];
+    c = case_line(bank);
+    e = case_line(bank);
+    f = case_line(bank);
+    what = $sformatf("late change, bank %0d, %s of B, other ways reserved", bank, update_b ? "update" : "lookup");
+    memory.trace.delete();
+    late_follow(a, "A");
+    late_follow(b, "B");
+    late_follow(x, "X");
+    late_follow(d, "D");
+    late_follow(c, "C");
+    late_follow(e, "E");
+    late_follow(f, "F");
+    memory.hold(line_of(c));
+    memory.hold(line_of(e));
+    memory.hold(line_of(f));
+
+    wait_answered(lookup(b | 32'd14));
+    wait_answered(lookup(x | 32'd14));
+    void'(lookup(e, 1));
+    wait_read(e);
+    wait_answered(lookup(b | 32'd14));
+    void'(lookup(f, 1));
+    wait_read(f);
+    wait_answered(lookup(x | 32'd14));
+
+    value = random_value();
+    void'(lookup(c, 1));
+    request_b = offer(update_b ? OP_UPDATE : OP_LOOKUP, b | 32'd6, update_b ? random_value() : '0, 1);
+    update_x = offer(OP_UPDATE, x | 32'd3, value, 1);
+    wait_accepted();
+
+    // Every way is closed once B has left
+    start = cycle;
+    while (writes_of(line_of(b)) == 0 && cycle - start < 3000)
+      step();
+    step(200);
+
+    // Only the end of a fill opens a way
+    memory.trace.push_back("release E");
+    memory.release_line(line_of(e));
+    wait_answered(request_b);
+    wait_answered(update_x);
+    memory.release_line(line_of(c));
+    memory.release_line(line_of(f));
+    drain(20000, 4);
+    expected = "read E, read F, read C, write B, release E, read B, update of X fetched 0";
+    if (late_trace(update_x) != expected)
+      fail($sformatf("%s: %s, expected %s", what, late_trace(update_x), expected));
+    memory.follow.delete();
+
+    // X keeps the update, E gave its way to B
+    serial = lookup(x | 32'd3);
+    drain(20000, 4);
+    expect_entry(what, "X", serial, 0, value);
+    serial = lookup(e);
+    drain(20000, 4);
+    expect_lookup(what, "E", serial, 1);
+  endtask
+
+  // Commands of the followed lines, then the fetched flags of the named requests
+  function automatic string late_trace_of(int serials[$], string names[$]);
+    string text;
+
+    text = "";
+    foreach (memory.trace[i])
+      text = {text, memory.trace[i], ", "};
+    foreach (serials[i]) begin
+      if (i > 0)
+        text = {text, ", "};
+      if (result_fetched.exists(serials[i]))
+        text = {text, $sformatf("%s fetched %0d", names[i], result_fetched[serials[i]])};
+      else
+        text = {text, names[i], " unanswered"};
+    end
+    return text;
+  endfunction
+
+  // An update of E waits behind the request to B while E is still being fetched, so
+  // its retry entry keeps E's miss entry and takes E's way 0 once E's fill has been
+  // replayed. Misses to E, F and G hold ways 0, 3 and 2 and C holds B's way, so when
+  // E's fill ends, way 0 is the only way that the bar keeps closed. The request to B
+  // then waits for G's fill and evicts G.
+  task automatic late_change_filled(int bank);
+    logic [31:0] b;
+    logic [31:0] c;
+    logic [31:0] e;
+    logic [31:0] f;
+    logic [31:0] g;
+    logic [21:0] value;
+    int lookup_e;
+    int request_b;
+    int update_e;
+    int serial;
+    longint start;
+    string what;
+    string expected;
+    string actual;
+
+    case_start();
+    set_full(4'b0010, 1, bank);
+    b = case_ways[1];
+    c = case_line(bank);
+    e = case_line(bank);
+    f = case_line(bank);
+    g = case_line(bank);
+    what = $sformatf("late change, bank %0d, update filled while parked", bank);
+    memory.trace.delete();
+    late_follow(case_ways[0], "A");
+    late_follow(b, "B");
+    late_follow(case_ways[2], "X");
+    late_follow(case_ways[3], "D");
+    late_follow(c, "C");
+    late_follow(e, "E");
+    late_follow(f, "F");
+    late_follow(g, "G");
+    memory.hold(line_of(c));
+    memory.hold(line_of(e));
+    memory.hold(line_of(f));
+    memory.hold(line_of(g));
+
+    // E to A's way, F to D's, G to X's
+    wait_answered(lookup(b | 32'd14));
+    wait_answered(lookup(case_ways[2] | 32'd14));
+    lookup_e = lookup(e, 1);
+    wait_read(e);
+    wait_answered(lookup(b | 32'd14));
+    void'(lookup(f, 1));
+    wait_read(f);
+    wait_answered(lookup(b | 32'd14));
+    void'(lookup(g, 1));
+    wait_read(g);
+
+    value = random_value();
+    void'(lookup(c, 1));
+    request_b = lookup(b | 32'd6, 1);
+    update_e = offer(OP_UPDATE, e | 32'd3, value, 1);
+    wait_accepted();
+
+    start = cycle;
+    while (writes_of(line_of(b)) == 0 && cycle - start < 3000)
+      step();
+    step(200);
+
+    // E's fill and replay while its update waits
+    memory.trace.push_back("release E");
+    memory.release_line(line_of(e));
+    wait_answered(lookup_e);
+    step(200);
+    memory.trace.push_back("release G");
+    memory.release_line(line_of(g));
+    wait_answered(request_b);
+    wait_answered(update_e);
+    memory.release_line(line_of(c));
+    memory.release_line(line_of(f));
+    drain(20000, 4);
+    expected = "read E, read F, read G, read C, write B, release E, release G, read B, lookup of B fetched 1, update of E fetched 0";
+    actual = late_trace_of('{request_b, update_e}, '{"lookup of B", "update of E"});
+    if (actual != expected)
+      fail($sformatf("%s: %s, expected %s", what, actual, expected));
+    memory.follow.delete();
+
+    // E keeps the update, G gave its way to B
+    serial = lookup(e | 32'd3);
+    drain(20000, 4);
+    expect_entry(what, "E", serial, 0, value);
+    serial = lookup(g);
+    drain(20000, 4);
+    expect_lookup(what, "G", serial, 1);
+  endtask
+
+  // Two updates wait behind the request to B, in retry entries 1 and 2, for lines in
+  // two ways of the set. The request to B must evict the line in the third open way.
+  // The first update is of A (way 0, least recently used) or of D (way 3), the
+  // second of X (way 2), so each entry's bar is needed by one of the two forms.
+  task automatic late_change_two(int bank, bit first_d);
+    logic [31:0] b;
+    logic [31:0] c;
+    logic [31:0] first;
+    logic [31:0] x;
+    logic [21:0] first_value;
+    logic [21:0] x_value;
+    int request_b;
+    int update_first;
+    int update_x;
+    int serial;
+    string first_name;
+    string other_name;
+    string what;
+    string expected;
+    string actual;
+
+    case_start();
+    set_full(4'b0010, 1, bank);
+    b = case_ways[1];
+    x = case_ways[2];
+    first = first_d ? case_ways[3] : case_ways[0];
+    first_name = first_d ? "D" : "A";
+    other_name = first_d ? "A" : "D";
+    c = case_line(bank);
+    what = $sformatf("late change, bank %0d, two parked updates of %s and X", bank, first_name);
+    memory.trace.delete();
+    late_follow(case_ways[0], "A");
+    late_follow(b, "B");
+    late_follow(x, "X");
+    late_follow(case_ways[3], "D");
+    late_follow(c, "C");
+
+    // C's fill is held so that the tree still points at A when B retries. The request
+    // to B comes once B's victim read has left the issue slot, so that the update of X
+    // is at issue when it parks.
+    memory.hold(line_of(c));
+    first_value = random_value();
+    x_value = random_value();
+    void'(lookup(c, 1));
+    request_b = lookup(b | 32'd6, 4);
+    update_first = offer(OP_UPDATE, first | 32'd3, first_value, 1);
+    update_x = offer(OP_UPDATE, x | 32'd3, x_value, 1);
+    wait_accepted();
+    wait_answered(request_b);
+    wait_answered(update_first);
+    wait_answered(update_x);
+    memory.release_line(line_of(c));
+    drain(20000, 4);
+    expected = $sformatf("read C, write B, read B, lookup of B fetched 1, update of %s fetched 0, update of X fetched 0", first_name);
+    actual = late_trace_of('{request_b, update_first, update_x}, '{"lookup of B", {"update of ", first_name}, "update of X"});
+    if (actual != expected)
+      fail($sformatf("%s: %s, expected %s", what, actual, expected));
+    memory.follow.delete();
+
+    // Both lines keep their updates, and the third line was evicted
+    serial = lookup(first | 32'd3);
+    drain(20000, 4);
+    expect_entry(what, first_name, serial, 0, first_value);
+    serial = lookup(x | 32'd3);
+    drain(20000, 4);
+    expect_entry(what, "X", serial, 0, x_value);
+    serial = lookup(first_d ? case_ways[0] : case_ways[3]);
+    drain(20000, 4);
+    expect_lookup(what, other_name, serial, 1);
+  endtask
+
+  // An update of X accepted after a park waits in the request buffer, so nothing bars
+  // X's way. Eight misses to other sets hold every miss entry and fill credit with their
+  // reads, so a miss to Y parks until one of them is released, which we do only once the
+  // update has waited 100 cycles. Y then evicts X, the least recently used line, and the
+  // update fetches X once. X is written back only when an update made it dirty before.
+  task automatic late_change_buffered(int bank, bit x_dirty);
+    logic [31:0] x;
+    logic [31:0] y;
+    logic [31:0] others[$];
+    logic [21:0] value;
+    int request_y;
+    int update_x;
+    int serial;
+    int x_reads;
+    int x_writes;
+    string what;
+    string actual;
+
+    case_start();
+    set_full(x_dirty ? 4'b0100 : 4'b0000, 2, bank);
+    x = case_ways[2];
+    y = case_line(bank);
+    what = $sformatf("late change, bank %0d, update of %s X buffered during the park", bank, x_dirty ? "dirty" : "clean");
+    memory.trace.delete();
+    late_follow(case_ways[0], "A");
+    late_follow(case_ways[1], "B");
+    late_follow(x, "X");
+    late_follow(case_ways[3], "D");
+    late_follow(y, "Y");
+
+    // Every miss entry taken
+    for (int i = 0; i < 8; i++) begin
+      others.push_back(fresh_address(bank, CASE_SET + 1 + i));
+      memory.hold(line_of(others[i]));
+      void'(lookup(others[i], 1));
+    end
+    foreach (others[i])
+      wait_read(others[i]);
+    step(20);
+
+    value = random_value();
+    x_reads = reads_of(line_of(x));
+    x_writes = writes_of(line_of(x));
+    request_y = lookup(y, 1);
+    update_x = offer(OP_UPDATE, x | 32'd3, value, 8);
+    wait_accepted();
+    step(100);
+    if (reads_of(line_of(y)) != 0)
+      fail($sformatf("%s: Y was read before a miss entry was free", what));
+
+    // One fill frees an entry and ends the park
+    memory.trace.push_back("release");
+    memory.release_line(line_of(others[0]));
+    wait_answered(request_y);
+    wait_answered(update_x);
+    foreach (others[i])
+      memory.release_line(line_of(others[i]));
+    drain(20000, 4);
+    actual = late_trace_of('{request_y, update_x}, '{"lookup of Y", "update of X"});
+    if (reads_of(line_of(x)) - x_reads != 1 || writes_of(line_of(x)) - x_writes != int'(x_dirty) ||
+        !result_fetched.exists(update_x) || result_fetched[update_x] != 1)
+      fail($sformatf("%s: %s, expected X read once and written %0d times, and the update fetched 1",
+                     what, actual, int'(x_dirty)));
+    if (x_dirty)
+      expect_write_first(what, x);
+    memory.follow.delete();
+
+    // X holds the update
+    serial = lookup(x | 32'd3);
+    drain(20000, 4);
+    expect_entry(what, "X", serial, 0, value);
+  endtask
+
+  // A lookup of B, a lookup of a new line H and an update of E park together while E is
+  // still being fetched, so the update is entry 2 and keeps E's miss entry. Misses to E,
+  // F and G hold ways 0, 3 and 2 (E and F swapped for way 3) and C holds B's way. G's
+  // fill lets the request to B evict G and leave the queue, and H parks again as the
+  // head with the update in entry 1. E's fill comes before that, so that entry 2 hands
+  // its way over, or after it, so that entry 1 takes the way itself. H must not take
+  // E's way while B, C and F are held, and takes F's way once F is filled.
+  task automatic late_change_handover(int bank, bit fill_late, bit e_way3);
+    logic [31:0] b;
+    logic [31:0] c;
+    logic [31:0] e;
+    logic [31:0] f;
+    logic [31:0] g;
+    logic [31:0] h;
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [21:0] value;
+    int request_b;
+    int lookup_h;
+    int update_e;
+    int serial;
+    longint start;
+    string what;
+    string expected;
+    string actual;
+
+    case_start();
+    set_full(4'b0010, 1, bank);
+    b = case_ways[1];
+    c = case_line(bank);
+    first = case_line(bank);
+    second = case_line(bank);
+    g = case_line(bank);
+    h = case_line(bank);
+    e = e_way3 ? second : first;
+    f = e_way3 ? first : second;
+    what = $sformatf("late change, bank %0d, update of E in way %0d filled %s the head retires", bank,
+                     e_way3 ? 3 : 0, fill_late ? "after" : "before");
+    memory.trace.delete();
+    late_follow(case_ways[0], "A");
+    late_follow(b, "B");
+    late_follow(case_ways[2], "X");
+    late_follow(case_ways[3], "D");
+    late_follow(c, "C");
+    late_follow(e, "E");
+    late_follow(f, "F");
+    late_follow(g, "G");
+    late_follow(h, "H");
+    memory.hold(line_of(c));
+    memory.hold(line_of(e));
+    memory.hold(line_of(f));
+    memory.hold(line_of(g));
+
+    // First miss to A's way, second to D's, G to X's
+    wait_answered(lookup(b | 32'd14));
+    wait_answered(lookup(case_ways[2] | 32'd14));
+    void'(lookup(first, 1));
+    wait_read(first);
+    wait_answered(lookup(b | 32'd14));
+    void'(lookup(second, 1));
+    wait_read(second);
+    wait_answered(lookup(b | 32'd14));
+    void'(lookup(g, 1));
+    wait_read(g);
+
+    // As in the case of two parked updates, the third request is at issue at the park
+    value = random_value();
+    void'(lookup(c, 1));
+    request_b = lookup(b | 32'd6, 4);
+    lookup_h = lookup(h, 1);
+    update_e = offer(OP_UPDATE, e | 32'd3, value, 1);
+    wait_accepted();
+    start = cycle;
+    while (writes_of(line_of(b)) == 0 && cycle - start < 3000)
+      step();
+    step(200);
+
+    // B's read is held, so that its way stays reserved to the end
+    memory.hold(line_of(b));
+
+    // E's fill before or after G's, which lets the request to B go
+    if (!fill_late) begin
+      memory.trace.push_back("release E");
+      memory.release_line(line_of(e));
+      step(200);
+    end
+    memory.trace.push_back("release G");
+    memory.release_line(line_of(g));
+    step(200);
+    if (fill_late) begin
+      memory.trace.push_back("release E");
+      memory.release_line(line_of(e));
+      step(200);
+    end
+
+    // Only F's fill opens a way for H
+    memory.trace.push_back("release F");
+    memory.release_line(line_of(f));
+    wait_answered(lookup_h);
+    wait_answered(update_e);
+    memory.release_line(line_of(b));
+    memory.release_line(line_of(c));
+    drain(20000, 4);
+    expected = {"read ", e_way3 ? "F, read E" : "E, read F", ", read G, read C, write B, ",
+                fill_late ? "release G, read B, release E" : "release E, release G, read B",
+                ", release F, read H, lookup of H fetched 1, update of E fetched 0"};
+    actual = late_trace_of('{lookup_h, update_e}, '{"lookup of H", "update of E"});
+    if (actual != expected)
+      fail($sformatf("%s: %s, expected %s", what, actual, expected));
+    memory.follow.delete();
+
+    // E keeps the update, F gave its way to H
+    serial = lookup(e | 32'd3);
+    drain(20000, 4);
+    expect_entry(what, "E", serial, 0, value);
+    serial = lookup(f);
+    drain(20000, 4);
+    expect_lookup(what, "F", serial, 1);
+  endtask
+
+  task automatic late_change();
+    note("TEST late change: update of a clean line parked behind a request to a dirty victim, in every bank");
+    for (int bank = 0; bank < 4; bank++)
+      for (int update_b = 0; update_b < 2; update_b++)
+        late_change_case(bank, update_b);
+
+    note("TEST late change: the same with the two other ways reserved by outstanding fills");
+    late_change_closed(0, 1'b0);
+    late_change_closed(3, 1'b1);
+
+    note("TEST late change: an update whose line is filled while it waits");
+    late_change_filled(1);
+    late_change_filled(2);
+
+    note("TEST late change: two updates waiting for lines in different ways");
+    for (int bank = 1; bank < 3; bank++)
+      for (int first_d = 0; first_d < 2; first_d++)
+        late_change_two(bank, first_d);
+
+    note("TEST late change: entry 2 takes E's way at its fill and hands it to entry 1 when the head retires");
+    for (int bank = 0; bank < 4; bank++)
+      for (int fill_late = 0; fill_late < 2; fill_late++)
+        for (int e_way3 = 0; e_way3 < 2; e_way3++)
+          late_change_handover(bank, fill_late, e_way3);
+
+    note("TEST late change: an update accepted during the park and still buffered when it ends");
+    for (int bank = 0; bank < 4; bank++)
+      for (int x_dirty = 0; x_dirty < 2; x_dirty++)
+        late_change_buffered(bank, x_dirty);
+  endtask
