// Scan shift through every chain of the routed top, banks included
`timescale 1ns/1ps
module scan_shift_top_tb;

  localparam int CHAINS = 44;
  localparam int LIMIT = 1200;
  localparam int CYCLES = 2 * LIMIT + 100;

  logic               core_clk = 1'b0;
  logic               ring_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  sent [CYCLES];
  logic [CHAINS-1:0]  seen [CYCLES];
  logic [63:0]        bits;
  int                 flops_total = 0;
  int                 errors = 0;
  logic               scan_en = 1'b1;
  int                 expected;

  // Resets are held inactive, as a tester holds them during shift. The reset
  // synchronizers are on no chain and test_mode opens every clock gate whatever
  // rst_n is. Note that the banks' resets and wakes come from top flops, so the
  // banks see them toggle with the shifted data.
  dir_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .trk_req_valid (1'b0),
    .trk_req_ready (),
    .trk_req_data  (64'd0),
    .trk_rsp_valid (),
    .trk_rsp_ready (1'b0),
    .trk_rsp_data  (),
    .mem_cmd_valid (),
    .mem_cmd_write (),
    .mem_cmd_addr  (),
    .mem_cmd_slot  (),
    .mem_cmd_credit(1'b0),
    .mem_wr_valid  (),
    .mem_wr_data   (),
    .mem_rd_valid  (1'b0),
    .mem_rd_slot   (6'd0),
    .mem_rd_beat   (1'b0),
    .mem_rd_data   (256'd0),
    .ring_in_valid (1'b0),
    .ring_in_ready (),
    .ring_in_data  (48'd0),
    .ring_out_valid(),
    .ring_out_ready(1'b0),
    .ring_out_data (),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at 100 MHz. ring_clk rises 7.5 ns after core_clk, between the
  // strobe and the next drive, so that a chain which strays from one clock into
  // the other loses a cycle and fails the flop count.
  always #5.0 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever begin
      ring_clk = ~ring_clk;
      #5.0;
    end
  end

  function automatic string owner(int chain);
    if (chain < 32)
      return $sformatf("u_bank%0d core_clk", chain / 8);
    return chain < 43 ? "top core_clk" : "top ring_clk";
  endfunction

  // Random bits in, every chain at once. Each chain gets its own bits, so that two
  // chains whose outputs are swapped can't pass as shifted copies of each other.
  // Inputs change 1 ns after the core edge and outputs are strobed at its falling
  // edge, away from the zero-delay clock tree.
  initial begin
    if ($test$plusargs("no_shift")) begin
      $display("bad input: scan enable held low");
      scan_en = 1'b0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      bits = {$urandom, $urandom};
      scan_in = bits[CHAINS-1:0];
      sent[cycle] = scan_in;
      @(negedge core_clk);
      seen[cycle] = scan_out;
      @(posedge core_clk);
      #1.0;
    end

    // Each chain must show its input again after a fixed delay, inverted or not:
    // the delay is the first cycle with known data, give or take the chain's
    // first and last stages
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int delay;
      int misses;
      logic polarity;
      first = -1;
      for (int cycle = 0; cycle < CYCLES && first < 0; cycle++) begin
        if (!$isunknown(seen[cycle][chain]))
          first = cycle;
      end
      delay = -1;
      for (int trial = first - 2; trial <= first + 2 && delay < 0; trial++) begin
        if (trial <= 0 || trial > LIMIT)
          continue;
        // An unknown polarity would make every compare below pass against X
        polarity = seen[trial + 10][chain] ^ sent[10][chain];
        if ($isunknown(polarity))
          continue;
        misses = 0;
        for (int cycle = trial + 2; cycle < CYCLES; cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle - trial][chain] ^ polarity))
            misses++;
        end
        if (misses == 0)
          delay = trial;
      end
      if (first < 0) begin
        $display("chain %0d (%s): output never known", chain, owner(chain));
        errors++;
        continue;
      end
      if (delay < 0) begin
        $display("chain %0d (%s): data from cycle %0d, but no delay near it repeats the input",
                 chain, owner(chain), first);
        errors++;
        continue;
      end
      flops_total += delay;
      $display("chain %0d (%s): %0d flops, %s", chain, owner(chain), delay,
               polarity ? "inverted" : "as sent");
    end
    $display("scan flops in chains: %0d", flops_total);
    if (!$value$plusargs("scan_flops=%d", expected)) begin
      $display("no +scan_flops given, so the flop count is unchecked");
      errors++;
    end else if (flops_total != expected) begin
      $display("the netlists have %0d scan flops, the chains hold %0d", expected, flops_total);
      errors++;
    end
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
