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
@@ -0,0 +1,113 @@
+// Ways of the lines that parked updates are waiting for. A request from the
+// input that is parked in the tag stage or at issue reaches the decision
+// stage's registers one or two cycles after its park, while the stage is
+// empty, and its retry entry keeps the way that it hits there. Entry 0 is the
+// request being retried, so only entries 1 and 2 keep a way. A retried request
+// bars the ways kept by the entries behind it from its victim choice.
+module bank_wait_ways
+  import bank_pkg::*;
+(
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
+  logic            capture_valid;
+  logic [1:0]      capture_way;
+  logic [2:1]      capture_slot;
+  logic [2:1]      kept_valid;
+  logic [2:1][1:0] kept_way;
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
+  // Way of the parked request now in the decision stage's registers
+  assign capture_tag = park_tag;
+  assign capture_issue = park_issue_late && b2_from == FROM_INPUT && queue_count[1];
+  assign capture_slot[1] = capture_tag || (capture_issue && !queue_count[0]);
+  assign capture_slot[2] = capture_issue && queue_count[0];
+  assign capture_valid = b2_op == OP_UPDATE && (b2_hit & ~b2_reserved) != 4'd0;
+  assign capture_way = b2_hit[0] ? 2'd0 : (b2_hit[1] ? 2'd1 : (b2_hit[2] ? 2'd2 : 2'd3));
+
+  // Kept ways move with the queue. A capture comes only while the decision
+  // stage is empty, so it never meets a retire.
+  assign retire = b2_request_valid && !park && b2_from == FROM_RETRY;
+
+  always_ff @(posedge clk) begin
+    if (retire) begin
+      kept_valid[1] <= kept_valid[2];
+      kept_way[1] <= kept_way[2];
+    end
+    for (int e = 1; e <= 2; e++) begin
+      if (capture_slot[e]) begin
+        kept_valid[e] <= capture_valid;
+        kept_way[e] <= capture_way;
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
@@ -443,7 +446,29 @@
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
+  bank_wait_ways u_wait_ways (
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
+    .queue_count     (retry_waiting),
+    .queue_set       (retry_waiting_set),
+    .barred          (wait_barred)
   );
 
   // Parked requests wait for a fill with its replays, a returned credit, a
@@ -743,7 +768,10 @@
   end
 
   // Valid, dirty and LRU. An update marks its line dirty here, so that a
-  // victim judged in the next cycle already sees it.
+  // victim judged in the next cycle already sees it. An update that a park in
+  // the decision stage takes out marks nothing, because it has not been
+  // performed, and its line must not be written back unchanged if a request
+  // parked ahead of it evicts the line.
   bank_line_state u_line_state (
     .clk       (clk),
     .rst_n     (reset_n),
@@ -752,7 +780,7 @@
     .next_valid(line_next_valid),
     .next_dirty(line_next_dirty),
     .next_lru  (line_next_lru),
-    .mark_dirty(b1_request_valid && b1_request.op == OP_UPDATE && b1_hit != 4'd0),
+    .mark_dirty(b1_request_valid && b1_request.op == OP_UPDATE && b1_hit != 4'd0 && !park),
     .mark_way  (b1_hit_way),
     .touch     (touch),
     .touch_set (b2_request.set),
@@ -845,7 +873,7 @@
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
@@ -1266,6 +1266,7 @@
       "review": test_review();
       "collide": test_collide();
       "models": test_models();
+      "late_change": late_change();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/dir_tb_tests.svh
+++ b/tb/dir_tb_tests.svh
@@ -1813,6 +1813,7 @@
     case_2();
     case_3();
     stopped_victim_match();
+    late_change();
     fill_beside_victim(1'b0);
     case_4(0);
     case_5();
@@ -2485,3 +2486,5 @@
     model_p14();
     set_memory(20, 40);
   endtask
+
+  `include "late_change.svh"
--- a/tb/late_change.svh
+++ b/tb/late_change.svh
@@ -0,0 +1,33 @@
+// Directed test of the late change to victim choice, included in dir_tb
+
+  // A miss evicts dirty B from way 1. A lookup or an update of B one cycle behind it
+  // finds the way stopped and parks, and an update of clean X one cycle behind that
+  // is in the tag stage at the park, so it is parked too. Once B has left, the
+  // request to B misses and evicts X, which the park left least recently used. No
+  // update of X has been performed by then, so X must not be written to memory.
+  task automatic late_change();
+    logic [31:0] b;
+    logic [31:0] x;
+    string what;
+
+    note("TEST late change: update of a clean line parked behind a request to a dirty victim, in every bank");
+    for (int bank = 0; bank < 4; bank++)
+      for (int op = 0; op < 2; op++) begin
+        case_start();
+        set_full(4'b0010, 1, bank);
+        b = case_ways[1];
+        x = case_ways[2];
+        what = $sformatf("late change, bank %0d, %s of B", bank, op ? "update" : "lookup");
+        void'(lookup(case_line(bank), 1, 1));
+        void'(offer(op ? OP_UPDATE : OP_LOOKUP, b | 32'd6, op ? random_value() : '0, 1, 1));
+        void'(update(x | 32'd3, 1, 1));
+        drain(20000, 4);
+        expect_writes(what, x, 0);
+        expect_writes(what, b, 1);
+        expect_write_first(what, b);
+
+        // X holds the update in the cache
+        void'(lookup(x | 32'd3, 1, 0));
+        drain(20000, 4);
+      end
+  endtask
