// Root clock gates of the RTL in the idle window of dir_tb's idle run
`timescale 1ns / 1ps

module gate_idle_tb;

  dir_tb bench ();

  // Every bank's root gate and the top's steering, merge and line-buffer gates
  // must be closed in each cycle of the window (Etesian-DIR specification, Root
  // clock gates). This looks inside dut, so it runs on the RTL only and is kept
  // apart from the bench that the netlists share.
  logic [6:0] enables;
  string names[7] = '{"bank 0", "bank 1", "bank 2", "bank 3", "steering", "merge", "line buffer"};
  longint window_cycles;
  int open_cycles[7];
  int failures;

  assign enables = {bench.dut.u_buffer_gate.enable,
                    bench.dut.u_merge_gate.enable,
                    bench.dut.u_steer_gate.enable,
                    bench.dut.u_bank3.u_root_gate.enable,
                    bench.dut.u_bank2.u_root_gate.enable,
                    bench.dut.u_bank1.u_root_gate.enable,
                    bench.dut.u_bank0.u_root_gate.enable};

  always @(negedge bench.core_clk)
    if (bench.expect_quiet) begin
      window_cycles++;
      for (int i = 0; i < 7; i++)
        if (enables[i] !== 1'b0) begin
          if (open_cycles[i] == 0)
            $display("GATE %s open in cycle %0d of the idle window", names[i], window_cycles);
          open_cycles[i]++;
          failures++;
        end
    end

  final begin
    for (int i = 0; i < 7; i++)
      if (open_cycles[i] != 0)
        $display("GATE %s open in %0d cycles of %0d", names[i], open_cycles[i], window_cycles);
    if (window_cycles == 0 || failures != 0 || bench.errors != 0) begin
      $error("gate check: %0d idle cycles, %0d open gate cycles, %0d bench errors", window_cycles, failures, bench.errors);
      $display("GATE CHECK FAIL");
    end else begin
      $display("GATE CHECK PASS (%0d idle cycles)", window_cycles);
    end
  end

endmodule
