Ring node and miss chain fixes, RTL and testbench (patch -p1 from the repository root)
--- a/designs/dir_top.json
+++ b/designs/dir_top.json
@@ -80,7 +80,10 @@
       "+test=collide +seed=1",
       "+test=collide +seed=2",
       "+test=collide +seed=3",
-      "+test=models"
+      "+test=models",
+      "+test=ring_refused",
+      "+test=ring_reset_edge",
+      "+test=chain_five"
     ]
   },
   "spec": "doc/specification.rst",
--- a/rtl/bank_miss_table.sv
+++ b/rtl/bank_miss_table.sv
@@ -1,7 +1,8 @@
 // Miss table: one entry per outstanding fetch. An entry holds its line, the way
-// it reserves, the dirty victim that must leave before the fill, and up to four
-// requests chained on the fetch. Every entry is compared with the request being
-// issued, and with the set in the tag stage to find its reserved ways.
+// it reserves, the dirty victim that must leave before the fill, and the requests
+// chained on the fetch: the missing request and up to four later ones, or up to
+// four after a hint. Every entry is compared with the request being issued, and
+// with the set in the tag stage to find its reserved ways.
 module bank_miss_table
   import bank_pkg::*;
 #(
@@ -26,6 +27,7 @@
   output logic [ENTRIES-1:0]         victim_pending,
   output logic [ENTRIES-1:0]         victim_issued,
   output logic [ENTRIES-1:0][2:0]    count,
+  output logic [ENTRIES-1:0]         full,
   output logic [ENTRIES-1:0][19:0]   tag,
   output logic [ENTRIES-1:0][5:0]    set,
   output logic [ENTRIES-1:0][1:0]    way,
@@ -59,10 +61,11 @@
 
   // Chain of the entry being filled
   input  logic [$clog2(ENTRIES)-1:0] chain_entry,
-  output chained_t [3:0]             chain_request
+  output chained_t [4:0]             chain_request
 );
 
-  chained_t chain [ENTRIES][4];
+  chained_t chain [ENTRIES][5];
+  logic [ENTRIES-1:0] seeded;
 
   // Line match and set status
   always_comb begin
@@ -88,12 +91,14 @@
         victim_pending[e] <= 1'b0;
         victim_issued[e] <= 1'b0;
         count[e] <= 3'd0;
+        seeded[e] <= 1'b0;
       end else if (allocate && allocate_entry == 4'(e)) begin
         valid[e] <= 1'b1;
         filled[e] <= 1'b0;
         victim_pending[e] <= allocate_victim;
         victim_issued[e] <= 1'b0;
         count[e] <= 3'(allocate_chain);
+        seeded[e] <= allocate_chain;
       end else begin
         if (release_entry && release_index == 4'(e)) begin
           valid[e] <= 1'b0;
@@ -125,13 +130,21 @@
         chain[e][0] <= allocate_request;
       end
       if (append && append_entry == 4'(e)) begin
-        chain[e][count[e][1:0]] <= append_request;
+        chain[e][count[e]] <= append_request;
       end
     end
   end
 
+  // Chain full: five with the missing request, four after a hint. The flag is
+  // formed per entry from flops, so the decision stage only selects one bit.
   always_comb begin
-    for (int k = 0; k < 4; k++) begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      full[e] = count[e][2] && (count[e][0] || !seeded[e]);
+    end
+  end
+
+  always_comb begin
+    for (int k = 0; k < 5; k++) begin
       chain_request[k] = chain[chain_entry][k];
     end
   end
--- a/rtl/dir_bank.sv
+++ b/rtl/dir_bank.sv
@@ -163,11 +163,12 @@
   logic [ENTRIES-1:0]       miss_victim_pending;
   logic [ENTRIES-1:0]       miss_victim_issued;
   logic [ENTRIES-1:0][2:0]  miss_count;
+  logic [ENTRIES-1:0]       miss_full;
   logic [ENTRIES-1:0][19:0] miss_tag;
   logic [ENTRIES-1:0][5:0]  miss_set;
   logic [ENTRIES-1:0][1:0]  miss_way;
   logic [ENTRIES-1:0][19:0] miss_victim_tag;
-  chained_t [3:0]           miss_chain;
+  chained_t [4:0]           miss_chain;
 
   // Replay of a filled entry
   logic           replay_active;
@@ -176,7 +177,7 @@
   logic [5:0]     replay_set;
   logic [1:0]     replay_way;
   logic [2:0]     replay_count;
-  chained_t [3:0] replay_chain;
+  chained_t [4:0] replay_chain;
   chained_t       replay_next;
   logic           replay_dropped;
   logic [2:0]     replay_issued;
@@ -520,6 +521,7 @@
     .victim_pending     (miss_victim_pending),
     .victim_issued      (miss_victim_issued),
     .count              (miss_count),
+    .full               (miss_full),
     .tag                (miss_tag),
     .set                (miss_set),
     .way                (miss_way),
@@ -598,7 +600,7 @@
   assign fill_ready = fill_waiting && !miss_victim_pending[fill_index[ENTRY_BITS-1:0]] && !replay_active;
 
   assign replay_ready = replay_active && replay_issued != replay_count;
-  assign replay_next = replay_chain[replay_issued[1:0]];
+  assign replay_next = replay_issued[2] ? replay_chain[4] : replay_chain[replay_issued[1:0]];
   assign replay_request = '{op: replay_next.op, id: replay_next.id, tag: replay_tag, set: replay_set, index: replay_next.index, update: replay_next.update};
   assign replay_go = replay_ready && !hazard[replay_next.index[3:1]];
 
@@ -824,8 +826,8 @@
       replay_set <= b1_set;
       replay_way <= b1_way;
       replay_count <= b1_count + 3'(append_filled);
-      for (int k = 0; k < 4; k++) begin
-        if (append_filled && b1_count[1:0] == 2'(k)) begin
+      for (int k = 0; k < 5; k++) begin
+        if (append_filled && b1_count == 3'(k)) begin
           replay_chain[k] <= {b2_request.op, b2_request.id, b2_request.index, b2_request.update};
         end else begin
           replay_chain[k] <= miss_chain[k];
@@ -898,7 +900,7 @@
   assign pending_entries = b2_match & miss_valid;
   assign pending = pending_entries != '0;
   assign pending_index = first_entry(pending_entries);
-  assign pending_closed = miss_filled[pending_index[ENTRY_BITS-1:0]] || miss_count[pending_index] == 3'd4;
+  assign pending_closed = miss_filled[pending_index[ENTRY_BITS-1:0]] || miss_full[pending_index[ENTRY_BITS-1:0]];
   assign free_found = ~miss_valid != '0;
   assign free_index = first_entry(~miss_valid);
 
--- a/rtl/top_registers.sv
+++ b/rtl/top_registers.sv
@@ -147,7 +147,7 @@
   always_ff @(posedge register_clk) begin
     if (perform) begin
       access_status <= read_status;
-      access_read_data <= access_write ? access_write_data : read_value;
+      access_read_data <= (access_write && read_status == STATUS_OK) ? access_write_data : read_value;
     end
   end
 
--- a/rtl/top_ring_node.sv
+++ b/rtl/top_ring_node.sv
@@ -37,6 +37,7 @@
   logic [2:0]  acknowledge_seen;
   logic        accept;
   logic        held_valid;
+  logic        buffer_free;
   logic [47:0] held_packet;
   logic        local_request;
   logic        forward;
@@ -121,18 +122,23 @@
   always_ff @(posedge ring_clk) begin
     if (!rst_n) begin
       held_valid <= 1'b0;
-      ring_in_ready <= 1'b0;
+      buffer_free <= 1'b0;
     end else begin
       held_valid <= accept || (held_valid && !forward);
-      ring_in_ready <= !(accept || (held_valid && !forward));
+      buffer_free <= !(accept || (held_valid && !forward));
     end
   end
 
+  // Ready is gated with the synchronizer's output, which falls with ring_rst_n. The
+  // flop alone stays high up to the first edge of the reset, where the buffer
+  // clears, and a packet taken at that edge would be lost.
+  assign ring_in_ready = buffer_free && rst_n;
+
   always_ff @(posedge ring_clk) begin
     if (accept) begin
       held_packet <= ring_in_data;
     end else if (refuse) begin
-      held_packet <= {1'b1, held_packet[46], STATUS_CORE_RESET, held_packet[43:32], held_packet[46] ? held_packet[31:0] : 32'd0};
+      held_packet <= {1'b1, held_packet[46], STATUS_CORE_RESET, held_packet[43:32], 32'd0};
     end else if (answer) begin
       held_packet <= {1'b1, held_packet[46], access_status, held_packet[43:32], access_read_data};
     end
--- a/tb/chain_fixes.svh
+++ b/tb/chain_fixes.svh
@@ -0,0 +1,137 @@
+// Directed tests of the miss table's chain length, included in dir_tb
+
+  // Entry of a line as memory holds it, before any update reaches the cache
+  function automatic entry_t memory_entry(logic [31:0] address, int index);
+    entry_t data;
+    int status;
+
+    ecc_decode(memory.view(line_of(address))[index*32 +: 32], data, status);
+    return data;
+  endfunction
+
+  function automatic longint answer_cycle(int serial);
+    return result_accepted[serial] + result_latency[serial];
+  endfunction
+
+  // Requests to entries 0 to count-1 of one line, lookups and updates in turn.
+  // Entries written are kept in values.
+  task automatic chain_requests(logic [31:0] address, int count, bit update_first, output int serials[$],
+                                output logic [21:0] values[int]);
+    logic [21:0] value;
+
+    serials.delete();
+    values.delete();
+    for (int i = 0; i < count; i++)
+      if ((i % 2 == 0) == update_first) begin
+        value = random_value();
+        values[i] = value;
+        serials.push_back(offer(OP_UPDATE, address | 32'(i), value));
+      end else
+        serials.push_back(lookup(address | 32'(i)));
+    wait_accepted();
+  endtask
+
+  // The requests were accepted back to back. The first chained ones are answered
+  // from the fill in order with fetched 1, and the rest after them with fetched 0.
+  // Every answer carries memory's entry.
+  task automatic chain_check(string what, logic [31:0] address, int serials[$], int chained, entry_t expected[$]);
+    for (int i = 0; i < serials.size(); i++) begin
+      if (!result_status.exists(serials[i])) begin
+        fail($sformatf("%s: request %0d (entry %0d) has no answer", what, i, i));
+        continue;
+      end
+      if (result_fetched[serials[i]] != (i < chained))
+        fail($sformatf("%s: request %0d (entry %0d) answered with fetched %0d, expected %0d",
+                       what, i, i, result_fetched[serials[i]], i < chained));
+      if (result_status[serials[i]] != STATUS_OK || result_entry[serials[i]] != expected[i])
+        fail($sformatf("%s: request %0d (entry %0d) answered with status %0d entry %h, expected status 0 entry %h",
+                       what, i, i, result_status[serials[i]], result_entry[serials[i]], expected[i]));
+      if (i == 0 || !result_status.exists(serials[i - 1]))
+        continue;
+      if (result_accepted[serials[i]] != result_accepted[serials[i - 1]] + 1)
+        fail($sformatf("%s: request %0d accepted %0d cycles after request %0d, expected back to back",
+                       what, i, result_accepted[serials[i]] - result_accepted[serials[i - 1]], i - 1));
+      if (answer_cycle(serials[i]) <= answer_cycle(serials[i - 1]))
+        fail($sformatf("%s: request %0d answered in cycle %0d, not after request %0d (cycle %0d)",
+                       what, i, answer_cycle(serials[i]), i - 1, answer_cycle(serials[i - 1])));
+    end
+    expect_reads(what, line_of(address), 1);
+  endtask
+
+  // Updates of the chain read back with their new entries
+  task automatic chain_read_back(string what, logic [31:0] address, logic [21:0] values[int]);
+    int serials[int];
+
+    foreach (values[i])
+      serials[i] = lookup(address | 32'(i), 1, 0);
+    drain(20000, 4);
+    foreach (values[i])
+      if (!result_entry.exists(serials[i]))
+        fail($sformatf("%s: read back of entry %0d has no answer", what, i));
+      else if (result_entry[serials[i]] != {4'b0000, values[i]})
+        fail($sformatf("%s: entry %0d reads %h after the chain, expected %h", what, i,
+                       result_entry[serials[i]], {4'b0000, values[i]}));
+  endtask
+
+  // A miss and four later requests chain on the fetch, a sixth request waits
+  task automatic chain_five_miss(int bank, bit update_first);
+    logic [31:0] address;
+    int serials[$];
+    logic [21:0] values[int];
+    entry_t expected[$];
+    string what;
+
+    what = $sformatf("chain after a miss, bank %0d", bank);
+    case_start();
+    address = case_line(bank);
+    for (int i = 0; i < 6; i++)
+      expected.push_back(memory_entry(address, i));
+    memory.hold(line_of(address));
+    chain_requests(address, 6, update_first, serials, values);
+    wait_read(address);
+    step(60);
+    foreach (serials[i])
+      if (result_status.exists(serials[i]))
+        fail($sformatf("%s: request %0d answered while its line's read is held", what, i));
+    memory.release_line(line_of(address));
+    drain(20000, 4);
+    chain_check(what, address, serials, 5, expected);
+    chain_read_back(what, address, values);
+  endtask
+
+  // After a hint, four requests chain on the fetch and a fifth waits
+  task automatic chain_five_hint(int bank, bit update_first);
+    logic [31:0] address;
+    int serials[$];
+    logic [21:0] values[int];
+    entry_t expected[$];
+    string what;
+
+    what = $sformatf("chain after a hint, bank %0d", bank);
+    case_start();
+    address = case_line(bank);
+    for (int i = 0; i < 5; i++)
+      expected.push_back(memory_entry(address, i));
+    memory.hold(line_of(address));
+    void'(hint(address));
+    chain_requests(address, 5, update_first, serials, values);
+    wait_read(address);
+    step(60);
+    foreach (serials[i])
+      if (result_status.exists(serials[i]))
+        fail($sformatf("%s: request %0d answered while its line's read is held", what, i));
+    memory.release_line(line_of(address));
+    drain(20000, 4);
+    chain_check(what, address, serials, 4, expected);
+    chain_read_back(what, address, values);
+  endtask
+
+  task automatic test_chain_five();
+    note("TEST a miss and four later requests chained on one fetch, a sixth request waits, in every bank");
+    for (int bank = 0; bank < 4; bank++)
+      chain_five_miss(bank, bank % 2 == 1);
+
+    note("TEST a hint and four requests chained on its fetch, a fifth request waits, in every bank");
+    for (int bank = 0; bank < 4; bank++)
+      chain_five_hint(bank, bank % 2 == 0);
+  endtask
--- a/tb/dir_tb.sv
+++ b/tb/dir_tb.sv
@@ -1145,6 +1145,8 @@
   // ---------------------------------------------------------------------------
 
   `include "dir_tb_tests.svh"
+  `include "ring_fixes.svh"
+  `include "chain_fixes.svh"
 
   initial begin
     // Reset state of the bench
@@ -1268,6 +1270,16 @@
       "models": test_models();
       "late_change": late_change();
       "status_dirty": test_status_dirty();
+      "ring_refused": test_ring_refused();
+      "ring_reset_edge": test_ring_reset_edge();
+      "chain_five": test_chain_five();
+      "changes": begin
+        late_change();
+        test_status_dirty();
+        test_ring_refused();
+        test_chain_five();
+        test_ring_reset_edge();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/dir_tb_tests.svh
+++ b/tb/dir_tb_tests.svh
@@ -977,11 +977,11 @@
     memory.hold(line_of(b));
     ring_write(REG_CONTROL, 32'd5);
 
-    for (int i = 0; i < 4; i++)
+    for (int i = 0; i < 5; i++)
       void'(lookup(p | 32'(i), 1, 1));
     void'(hint(b));
     model.expect_set_fault(line_of(x));
-    void'(lookup(p | 32'd4, 1, 0));
+    void'(lookup(p | 32'd5, 1, 0));
     serial = update(x | 32'd3, 1, 0);
     wait_accepted();
     wait_read(b);
@@ -1552,7 +1552,7 @@
       lines.push_back(open_line[b]);
       lines.push_back(full_line[b]);
       void'(lookup(open_line[b], 1, 1));
-      for (int i = 0; i < 4; i++)
+      for (int i = 0; i < 5; i++)
         void'(lookup(full_line[b] | 32'(i), 1, 1));
     end
     while (offers.size() != 0 || presenting)
@@ -2552,13 +2552,13 @@
   task automatic model_p4();
     logic [31:0] c;
 
-    note("TEST P4: five lookups of an absent line in consecutive cycles, its fill after the fifth");
+    note("TEST P4: six lookups of an absent line in consecutive cycles, its fill after the sixth");
     case_start();
     one_way_free();
     c = case_line();
     memory.hold(line_of(c));
-    for (int i = 0; i < 5; i++)
-      void'(lookup(c, 1, i < 4 ? 1 : -1));
+    for (int i = 0; i < 6; i++)
+      void'(lookup(c, 1, i < 5 ? 1 : -1));
     wait_accepted();
     step(20);
     memory.release_line(line_of(c));
@@ -2776,7 +2776,7 @@
   task automatic model_p13();
     logic [31:0] c;
 
-    note("TEST P13: five lookups of an absent line at gaps 2, 1, 1 and 1, read latency 1 to 14");
+    note("TEST P13: six lookups of an absent line at gaps 2, 1, 1, 1 and 1, read latency 1 to 14");
     for (int latency = 1; latency <= 14; latency++) begin
       case_start(latency, latency);
       one_way_free();
@@ -2786,6 +2786,7 @@
       void'(lookup(c, 1));
       void'(lookup(c, 1));
       void'(lookup(c, 1));
+      void'(lookup(c, 1));
       drain(20000, 4);
       expect_reads("P13", line_of(c), 1);
     end
--- a/tb/ring_fixes.svh
+++ b/tb/ring_fixes.svh
@@ -0,0 +1,336 @@
+// Ring node tests of refused answers and of the ring reset edge, included in dir_tb
+
+  // ---------------------------------------------------------------------------
+  // Refused accesses
+  // ---------------------------------------------------------------------------
+
+  function automatic void expect_refused(string what, bit write, logic [7:0] register, int status, logic [31:0] value,
+                                         int expected_status);
+    logic [47:0] answer;
+    logic [47:0] expected;
+
+    answer = {1'b1, write, 2'(status), 4'(RING_NODE), register, value};
+    expected = {1'b1, write, 2'(expected_status), 4'(RING_NODE), register, 32'd0};
+    if (answer !== expected)
+      fail($sformatf("ring_refused %s: answered %h, expected %h", what, answer, expected));
+  endfunction
+
+  task automatic test_ring_refused();
+    int ticket;
+    int status;
+    logic [31:0] value;
+
+    note("ring_refused: refused ring writes and reads answer with data zero");
+
+    // Case A, an unmapped register with the core domain running
+    ring_access(1'b1, 8'h20, 32'h89ab_cdef, status, value);
+    expect_refused("case A, write to unmapped register 20", 1'b1, 8'h20, status, value, 2);
+    ring_access(1'b0, 8'h20, '0, status, value);
+    expect_refused("case A, read of unmapped register 20", 1'b0, 8'h20, status, value, 2);
+    ring_access(1'b1, 8'hfc, 32'hffff_ffff, status, value);
+    expect_refused("case A, write to unmapped register fc", 1'b1, 8'hfc, status, value, 2);
+    ring_read(REG_SCRATCH, value);
+    if (value !== 32'd0)
+      fail($sformatf("ring_refused case A: SCRATCH reads %h after writes to unmapped registers, expected 0", value));
+
+    // Case B, core domain held in reset. The node sees the reset within two ring
+    // edges, and we wait for three.
+    assert_core_reset();
+    step(32);
+    ticket = ring_send(1'b1, REG_SCRATCH, 32'h1357_9bdf);
+    ring_wait(ticket, status, value);
+    expect_refused("case B, write to SCRATCH in a core reset", 1'b1, REG_SCRATCH, status, value, 1);
+    ticket = ring_send(1'b1, 8'h20, 32'h89ab_cdef);
+    ring_wait(ticket, status, value);
+    expect_refused("case B, write to unmapped register 20 in a core reset", 1'b1, 8'h20, status, value, 1);
+    ticket = ring_send(1'b0, REG_SCRATCH, '0);
+    ring_wait(ticket, status, value);
+    expect_refused("case B, read of SCRATCH in a core reset", 1'b0, REG_SCRATCH, status, value, 1);
+    release_core_reset();
+    ring_read(REG_SCRATCH, value);
+    if (value !== 32'd0)
+      fail($sformatf("ring_refused case B: SCRATCH reads %h after the core reset, expected 0", value));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Ring reset edge
+  // ---------------------------------------------------------------------------
+
+  // Here the bench plays the previous node itself. A packet stays offered until
+  // the node takes it at a rising edge, so one that is refused as the reset takes
+  // hold is offered again after the reset. The bench's own ring driver is left
+  // idle, and we drive the inputs 0.1 ns after it at every falling edge.
+  typedef struct {
+    logic [47:0] packet;
+    real taken_ns;
+    bit in_reset;
+  } edge_taken_t;
+
+  bit edge_driving;
+  logic [47:0] edge_offers[$];
+  bit edge_presenting;
+  logic [47:0] edge_packet;
+  edge_taken_t edge_inside[$];
+  int edge_left_count[logic [47:0]];
+  bit edge_was_in_reset;
+  real edge_reset_fell_ns;
+  int edge_serial;
+  int edge_resets;
+  int edge_taken_total;
+  int edge_lost_total;
+  int edge_offered_at_reset;
+
+  always @(negedge ring_clk)
+    if (edge_driving) begin
+      #0.1;
+      if (!edge_presenting && edge_offers.size() > 0) begin
+        edge_packet = edge_offers.pop_front();
+        edge_presenting = 1'b1;
+      end
+      ring_in_valid = edge_presenting;
+      ring_in_data = edge_packet;
+    end
+
+  // Every packet carries its own serial, so a packet out is found by search, and
+  // the packets skipped over never left
+  function automatic void edge_leave(logic [47:0] packet);
+    int found;
+
+    if (edge_left_count.exists(packet))
+      edge_left_count[packet]++;
+    else
+      edge_left_count[packet] = 1;
+
+    found = -1;
+    foreach (edge_inside[i])
+      if (found < 0 && edge_inside[i].packet === packet)
+        found = i;
+    if (found < 0) begin
+      fail($sformatf("ring_reset_edge: packet %h left on ring_out without being taken, or again", packet));
+      return;
+    end
+    for (int i = 0; i < found; i++)
+      fail($sformatf("ring_reset_edge: packet %h taken at %0.3f ns never left on ring_out",
+                     edge_inside[i].packet, edge_inside[i].taken_ns));
+    repeat (found + 1)
+      void'(edge_inside.pop_front());
+  endfunction
+
+  function automatic void edge_sample();
+    bit in_reset;
+    edge_taken_t taken;
+    ring_expect_t e;
+    edge_taken_t kept[$];
+
+    in_reset = ring_rst_n !== 1'b1;
+    if (in_reset && ring_in_ready !== 1'b0)
+      fail($sformatf("ring_reset_edge: ring_in_ready %b at the ring edge %0.3f ns after ring_rst_n fell",
+                     ring_in_ready, $realtime - edge_reset_fell_ns));
+
+    // Output
+    if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1)
+      edge_leave(ring_out_data);
+
+    // The first edge of a reset clears what the node held before it
+    if (in_reset && !edge_was_in_reset) begin
+      edge_resets++;
+      if (ring_in_valid === 1'b1)
+        edge_offered_at_reset++;
+      foreach (edge_inside[i])
+        if (edge_inside[i].in_reset)
+          kept.push_back(edge_inside[i]);
+        else
+          edge_lost_total++;
+      edge_inside = kept;
+    end
+    edge_was_in_reset = in_reset;
+
+    // Input
+    if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1) begin
+      if (!edge_presenting || ring_in_data !== edge_packet)
+        fail($sformatf("ring_reset_edge: ring input %h is not the packet offered", ring_in_data));
+      taken.packet = ring_in_data;
+      taken.taken_ns = $realtime;
+      taken.in_reset = in_reset;
+      edge_inside.push_back(taken);
+      edge_presenting = 1'b0;
+      edge_taken_total++;
+      if (in_reset) begin
+        fail($sformatf("ring_reset_edge: packet %h taken at the ring edge %0.3f ns after ring_rst_n fell",
+                       ring_in_data, $realtime - edge_reset_fell_ns));
+      end else begin
+        // The bench's output check follows the packet too
+        e.packet = ring_in_data;
+        e.for_node = 1'b0;
+        e.ticket = -1;
+        e.counter = 1'b0;
+        e.check_data = 1'b0;
+        e.data = '0;
+        e.status = 0;
+        e.reset_count = core_reset_count;
+        e.core_down = 1'b0;
+        e.ambiguous = 1'b0;
+        e.count_at_accept = 0;
+        e.clears = 1'b0;
+        e.taken = ring_cycles;
+        ring_expected.push_back(e);
+      end
+    end
+  endfunction
+
+  // The previous node samples 1 ps before each rising edge, as a flop would, so that
+  // what it reads never depends on the simulator's order within the edge
+  always @(negedge ring_clk)
+    if (edge_driving) begin
+      #(RING_PERIOD_NS / 2.0 - 0.001);
+      edge_sample();
+    end
+
+  // Packets that pass the node: requests for node 7 and responses for several nodes
+  function automatic logic [47:0] edge_next_packet();
+    logic [47:0] packet;
+
+    edge_serial++;
+    case (edge_serial % 3)
+      0: packet = {1'b0, 1'b0, 2'b00, 4'd7, 8'h10, 32'h1234_0000 + 32'(edge_serial)};
+      1: packet = {1'b1, 1'b1, 2'b00, 4'(RING_NODE), 8'h08, 32'h5678_0000 + 32'(edge_serial)};
+      default: packet = {1'b0, 1'b1, 2'b00, 4'd2, 8'h04, 32'h9abc_0000 + 32'(edge_serial)};
+    endcase
+    return packet;
+  endfunction
+
+  task automatic edge_top_up(int count);
+    while (edge_offers.size() < count)
+      edge_offers.push_back(edge_next_packet());
+  endtask
+
+  task automatic edge_assert_reset();
+    ring_rst_n = 1'b0;
+    edge_reset_fell_ns = $realtime;
+  endtask
+
+  // Release away from the edges, then wait until the node takes packets again
+  task automatic edge_release_reset(int hold);
+    int waited;
+
+    repeat (hold)
+      @(posedge ring_clk);
+    @(negedge ring_clk);
+    #1.7;
+    ring_rst_n = 1'b1;
+    waited = 0;
+    do begin
+      @(negedge ring_clk);
+      waited++;
+      if (waited > 20) begin
+        fail("ring_reset_edge: ring_in_ready stays low after the ring reset");
+        finish_run();
+      end
+    end while (ring_in_ready !== 1'b1);
+  endtask
+
+  // Wait until every packet offered has been taken and every packet taken has left
+  task automatic edge_settle();
+    int waited;
+
+    waited = 0;
+    while (edge_offers.size() > 0 || edge_presenting || edge_inside.size() > 0) begin
+      @(posedge ring_clk);
+      waited++;
+      if (waited > 400) begin
+        fail($sformatf("ring_reset_edge: %0d packets not taken and %0d taken but not out after 400 ring edges",
+                       edge_offers.size() + int'(edge_presenting), edge_inside.size()));
+        foreach (edge_inside[i])
+          fail($sformatf("ring_reset_edge: packet %h taken at %0.3f ns never left on ring_out",
+                         edge_inside[i].packet, edge_inside[i].taken_ns));
+        edge_inside.delete();
+        return;
+      end
+    end
+  endtask
+
+  task automatic test_ring_reset_edge();
+    logic [47:0] packet;
+    real offset_ns;
+    int hold;
+
+    note("ring_reset_edge: ring resets at every phase of the ring clock with packets passing back to back");
+    ring_background_percent = 0;
+    ring_ready_percent = 100;
+    while (ring_presenting || ring_expected.size() > 0)
+      step();
+    edge_offers.delete();
+    edge_inside.delete();
+    edge_left_count.delete();
+    edge_presenting = 1'b0;
+    edge_packet = '0;
+    edge_was_in_reset = 1'b0;
+    edge_reset_fell_ns = 0.0;
+    edge_serial = 0;
+    edge_resets = 0;
+    edge_taken_total = 0;
+    edge_lost_total = 0;
+    edge_offered_at_reset = 0;
+    @(posedge ring_clk);
+    edge_driving = 1'b1;
+
+    // The idle node is offered one packet, and the reset falls 2 ns before the
+    // edge that would take it
+    note("TEST packet 071012345678 offered to the idle node as ring_rst_n falls 2 ns before the edge");
+    repeat (4)
+      @(posedge ring_clk);
+    if (ring_in_ready !== 1'b1 || ring_out_valid !== 1'b0)
+      fail($sformatf("ring_reset_edge: node not idle before the directed case, ring_in_ready %b ring_out_valid %b",
+                     ring_in_ready, ring_out_valid));
+    packet = 48'h0710_1234_5678;
+    edge_offers.push_back(packet);
+    @(negedge ring_clk);
+    #(RING_PERIOD_NS / 2.0 - 2.0);
+    edge_assert_reset();
+    edge_release_reset(3);
+    edge_settle();
+    if (!edge_left_count.exists(packet) || edge_left_count[packet] != 1)
+      fail($sformatf("ring_reset_edge: packet %h offered as ring_rst_n fell 2 ns before the edge left ring_out %0d times, expected once",
+                     packet, edge_left_count.exists(packet) ? edge_left_count[packet] : 0));
+
+    // Every phase over two ring periods, so that the reset meets both a free and
+    // a full buffer, with the output always ready
+    note("TEST ring reset at 80 phases of two ring periods, packets back to back");
+    for (int i = 0; i < 80; i++) begin
+      edge_top_up(16);
+      repeat (4)
+        @(posedge ring_clk);
+      @(posedge ring_clk);
+      offset_ns = 0.125 + 0.25 * real'(i);
+      #(offset_ns);
+      edge_assert_reset();
+      edge_release_reset(2);
+    end
+    edge_settle();
+
+    // Random output stalls and reset lengths over a finer grid
+    note("TEST ring reset at 160 phases with random output stalls and reset lengths");
+    ring_ready_percent = 60;
+    for (int i = 0; i < 160; i++) begin
+      edge_top_up(16);
+      repeat (random.range(1, 6))
+        @(posedge ring_clk);
+      offset_ns = 0.0625 + 0.125 * real'(i);
+      #(offset_ns);
+      edge_assert_reset();
+      hold = random.range(1, 4);
+      edge_release_reset(hold);
+    end
+    edge_settle();
+
+    note($sformatf("ring_reset_edge: %0d resets, %0d with a packet offered at their first edge, %0d packets taken, %0d lost inside the node",
+                   edge_resets, edge_offered_at_reset, edge_taken_total, edge_lost_total));
+    if (edge_resets != 241)
+      fail($sformatf("ring_reset_edge: %0d resets seen at a ring edge, expected 241", edge_resets));
+
+    @(posedge ring_clk);
+    edge_driving = 1'b0;
+    ring_in_valid = 1'b0;
+    ring_ready_percent = 80;
+    ring_background_percent = 5;
+  endtask
