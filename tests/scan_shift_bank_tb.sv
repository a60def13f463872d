// Scan shift through every chain of the routed bank netlist
`timescale 1ns/1ps
module scan_shift_bank_tb;

  localparam int CHAINS = 8;
  localparam int LIMIT = 1200;
  localparam int CYCLES = 2 * LIMIT + 100;

  logic               core_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  sent [CYCLES];
  logic [CHAINS-1:0]  seen [CYCLES];
  logic [31:0]        random_bits;
  int                 flops_total = 0;
  int                 errors = 0;
  logic               scan_en = 1'b1;
  int                 expected;

  dir_bank dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b0),
    .wake         (1'b0),
    .req_valid    (1'b0),
    .req_data     (62'd0),
    .req_credit   (),
    .rsp_valid    (),
    .rsp_data     (),
    .rsp_credit   (1'b0),
    .fetch_valid  (),
    .fetch_data   (),
    .fill_credit  (1'b0),
    .fill_valid   (1'b0),
    .fill_entry   (4'd0),
    .fill_beat    (1'b0),
    .fill_data    (256'd0),
    .fill_done    (),
    .victim_valid (),
    .victim_line  (),
    .victim_beat  (),
    .victim_data  (),
    .victim_credit(1'b0),
    .tag_inject   (2'd0),
    .scan_en      (scan_en),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #5.0 core_clk = ~core_clk;

  // Random bits in, every chain at once. Each chain gets its own bits, so that two
  // chains whose outputs are swapped can't pass as shifted copies of each other.
  // Inputs change 1 ns after the edge and outputs are strobed at the falling edge.
  initial begin
    if ($test$plusargs("no_shift")) begin
      $display("bad input: scan enable held low");
      scan_en = 1'b0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      random_bits = $urandom;
      scan_in = random_bits[CHAINS-1:0];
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
        $display("chain %0d: output never known", chain);
        errors++;
        continue;
      end
      if (delay < 0) begin
        $display("chain %0d: data from cycle %0d, but no delay near it repeats the input", chain, first);
        errors++;
        continue;
      end
      flops_total += delay;
      $display("chain %0d: %0d flops, %s", chain, delay, polarity ? "inverted" : "as sent");
    end
    $display("scan flops in chains: %0d", flops_total);
    if (!$value$plusargs("scan_flops=%d", expected)) begin
      $display("no +scan_flops given, so the flop count is unchecked");
      errors++;
    end else if (flops_total != expected) begin
      $display("the netlist has %0d scan flops, the chains hold %0d", expected, flops_total);
      errors++;
    end
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
