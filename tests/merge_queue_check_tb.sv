// Port rules of the top's queues in every cycle after reset, on the RTL
`timescale 1ns / 1ps

module merge_queue_check_tb;

  dir_tb bench ();

  // Every queue of the merge, the steering and the memory channel is read at each
  // rising core clock edge once the top's reset has ended, whether or not its clock
  // gate is open. This looks inside dut, so it runs on the RTL only.
  localparam int QUEUES = 12;
  localparam int RULES = 6;

  string rules[RULES] = '{
    "push without a write",
    "write into a full queue without a pop",
    "pop from an empty queue",
    "response neither pushed nor taken while the queue holds entries",
    "count above the depth or apart from the pointers",
    "unknown push, write, pop, count or pointer"
  };

  int failures[QUEUES][RULES];
  longint checked_cycles;
  int peak[QUEUES];
  longint full_cycles[QUEUES];
  longint lone_writes[QUEUES];

  function automatic string queue_name(int queue);
    string units[3] = '{"merge", "steering", "memory channel"};
    return $sformatf("%s queue %0d", units[queue / 4], queue % 4);
  endfunction

  function automatic void report(int queue, int rule, string detail);
    if (failures[queue][rule] == 0)
      $display("QUEUE %s: %s in cycle %0d (%s)", queue_name(queue), rules[rule], bench.cycle, detail);
    failures[queue][rule]++;
  endfunction

  // The response rule holds for the merge's queues alone
  function automatic void check(int queue, int depth, logic push, logic write, logic pop, logic [3:0] count,
                                logic [2:0] write_pointer, logic [2:0] read_pointer, logic response);
    string detail;
    int span;

    detail = $sformatf("push %b write %b pop %b count %0d write pointer %0d read pointer %0d", push, write, pop,
                       count, write_pointer, read_pointer);
    if ($isunknown({push, write, pop, count, write_pointer, read_pointer, response})) begin
      report(queue, 5, detail);
      return;
    end

    if (push && !write)
      report(queue, 0, detail);
    if (write && count == depth && !pop)
      report(queue, 1, detail);
    if (pop && count == 0)
      report(queue, 2, detail);
    if (response && !push && count != 0)
      report(queue, 3, $sformatf("%s, response valid", detail));
    span = (int'(write_pointer) - int'(read_pointer) + depth) % depth;
    if (count > depth || span != int'(count) % depth)
      report(queue, 4, detail);

    if (int'(count) > peak[queue])
      peak[queue] = count;
    if (count == depth)
      full_cycles[queue]++;
    if (write && !push)
      lone_writes[queue]++;
  endfunction

  always @(posedge bench.core_clk)
    if (bench.dut.rst_n === 1'b1)
      checked_cycles++;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always @(posedge bench.core_clk)
      if (bench.dut.rst_n === 1'b1) begin
        check(bank, 8,
              bench.dut.u_merge.g_bank[bank].u_queue.push,
              bench.dut.u_merge.g_bank[bank].u_queue.write,
              bench.dut.u_merge.g_bank[bank].u_queue.pop,
              bench.dut.u_merge.g_bank[bank].u_queue.count,
              bench.dut.u_merge.g_bank[bank].u_queue.write_pointer,
              bench.dut.u_merge.g_bank[bank].u_queue.read_pointer,
              bench.dut.u_merge.rsp_valid[bank]);
        check(4 + bank, 4,
              bench.dut.u_steer.g_bank[bank].u_queue.push,
              bench.dut.u_steer.g_bank[bank].u_queue.write,
              bench.dut.u_steer.g_bank[bank].u_queue.pop,
              bench.dut.u_steer.g_bank[bank].u_queue.count,
              bench.dut.u_steer.g_bank[bank].u_queue.write_pointer,
              bench.dut.u_steer.g_bank[bank].u_queue.read_pointer,
              1'b0);
        check(8 + bank, 8,
              bench.dut.u_mem_channel.g_bank[bank].u_queue.push,
              bench.dut.u_mem_channel.g_bank[bank].u_queue.write,
              bench.dut.u_mem_channel.g_bank[bank].u_queue.pop,
              bench.dut.u_mem_channel.g_bank[bank].u_queue.count,
              bench.dut.u_mem_channel.g_bank[bank].u_queue.write_pointer,
              bench.dut.u_mem_channel.g_bank[bank].u_queue.read_pointer,
              1'b0);
      end
  end

  final begin
    int total;
    string peaks;

    for (int queue = 0; queue < QUEUES; queue++)
      for (int rule = 0; rule < RULES; rule++)
        if (failures[queue][rule] != 0) begin
          $display("QUEUE %s: %s in %0d cycles", queue_name(queue), rules[rule], failures[queue][rule]);
          total += failures[queue][rule];
        end

    for (int queue = 0; queue < QUEUES; queue++)
      peaks = {peaks, $sformatf("%s%0d", queue % 4 == 0 ? (queue == 0 ? "" : ", ") : "/", peak[queue])};
    $display("QUEUE peak counts (merge, steering, memory channel): %s", peaks);
    $display("QUEUE merge queues full in %0d/%0d/%0d/%0d cycles, written without a push in %0d/%0d/%0d/%0d cycles",
             full_cycles[0], full_cycles[1], full_cycles[2], full_cycles[3],
             lone_writes[0], lone_writes[1], lone_writes[2], lone_writes[3]);

    if (checked_cycles == 0 || total != 0 || bench.errors != 0) begin
      $error("queue check: %0d cycles, %0d rule failures, %0d bench errors", checked_cycles, total, bench.errors);
      $display("QUEUE CHECK FAIL");
    end else begin
      $display("QUEUE CHECK PASS (%0d cycles)", checked_cycles);
    end
  end

endmodule
