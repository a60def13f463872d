Late change to victim choice, RTL and testbench (patch -p1 from the repository root)
--- a/rtl/dir_bank.sv
+++ b/rtl/dir_bank.sv
@@ -743,7 +743,10 @@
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
@@ -752,7 +755,7 @@
     .next_valid(line_next_valid),
     .next_dirty(line_next_dirty),
     .next_lru  (line_next_lru),
-    .mark_dirty(b1_request_valid && b1_request.op == OP_UPDATE && b1_hit != 4'd0),
+    .mark_dirty(b1_request_valid && b1_request.op == OP_UPDATE && b1_hit != 4'd0 && !park),
     .mark_way  (b1_hit_way),
     .touch     (touch),
     .touch_set (b2_request.set),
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
--- /dev/null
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
