// Release 1.3's response merge against the 1 GHz grade's, cycle by cycle on the same inputs
`timescale 1ns / 1ps

module merge_compare_tb;

  localparam int CREDITS = 8;
  localparam real PERIOD_NS = 1.0;

  logic             core_clk;
  logic             rst_n;
  logic [3:0]       rsp_valid;
  logic [3:0][42:0] rsp_data;
  logic             trk_rsp_ready;

  logic             release_merge_clk;
  logic [3:0]       release_credit;
  logic [3:0]       release_credit_next;
  logic             release_valid;
  logic [47:0]      release_data;
  logic             release_busy;

  logic             grade_merge_clk;
  logic [3:0]       grade_credit;
  logic [3:0]       grade_credit_next;
  logic             grade_valid;
  logic [47:0]      grade_data;
  logic             grade_busy;

  // Each version behind its own root gate, as the top places it
  clock_gate_release u_release_gate (
    .clk        (core_clk),
    .enable     (release_busy || !rst_n),
    .test_enable(1'b0),
    .gated_clk  (release_merge_clk)
  );

  top_merge_release u_release (
    .core_clk       (core_clk),
    .merge_clk      (release_merge_clk),
    .test_mode      (1'b0),
    .rst_n          (rst_n),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_credit     (release_credit),
    .rsp_credit_next(release_credit_next),
    .trk_rsp_valid  (release_valid),
    .trk_rsp_ready  (trk_rsp_ready),
    .trk_rsp_data   (release_data),
    .busy           (release_busy)
  );

  clock_gate u_grade_gate (
    .clk        (core_clk),
    .enable     (grade_busy || !rst_n),
    .test_enable(1'b0),
    .gated_clk  (grade_merge_clk)
  );

  top_merge u_grade (
    .core_clk       (core_clk),
    .merge_clk      (grade_merge_clk),
    .test_mode      (1'b0),
    .rst_n          (rst_n),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_credit     (grade_credit),
    .rsp_credit_next(grade_credit_next),
    .trk_rsp_valid  (grade_valid),
    .trk_rsp_ready  (trk_rsp_ready),
    .trk_rsp_data   (grade_data),
    .busy           (grade_busy)
  );

  // Random source of our own, so that a seed gives the same run in any simulator
  longint unsigned state;

  function automatic int unsigned next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic bit chance(int percent);
    return (next() % 100) < percent;
  endfunction

  // Settings
  int seed;
  longint cycles;
  bit credit_model;

  // Traffic phases
  int ready_percents[7] = '{0, 10, 25, 50, 75, 90, 100};
  int send_percents[8] = '{0, 2, 5, 10, 25, 50, 90, 100};
  int phase_left;
  int ready_percent;
  int send_percent[4];
  int reset_left;

  // Bank side, with eight response credits each. A credit is taken back at the falling
  // edge after rsp_credit rises, a cycle sooner than the bank does it, so that the queues
  // fill at least as fast as in the top.
  int credits[4];

  // Figures
  longint cycle;
  longint transfers;
  longint stalled_cycles;
  longint resets;
  longint full_cycles[4];
  longint overflows[4];
  longint lone_writes;
  int peak[4];

  // Queue probes
  logic [3:0][3:0] release_count;
  logic [3:0]      release_pop;
  logic [3:0]      grade_push;

  for (genvar bank = 0; bank < 4; bank++) begin : g_probe
    assign release_count[bank] = u_release.g_bank[bank].u_queue.count;
    assign release_pop[bank] = u_release.g_bank[bank].u_queue.pop;
    assign grade_push[bank] = u_grade.g_bank[bank].u_queue.push;
  end

  initial begin
    seed = 1;
    cycles = 200000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    credit_model = !$test$plusargs("no_credits");
    state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
    repeat (8) void'(next());
    $display("merge compare: seed %0d, %0d cycles, %s", seed, cycles,
             credit_model ? "eight credits per bank" : "no credit limit");

    core_clk = 1'b0;
    rst_n = 1'b0;
    rsp_valid = '0;
    rsp_data = '0;
    trk_rsp_ready = 1'b0;
    reset_left = 4;
    forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  // Inputs change at the falling edge
  always @(negedge core_clk) begin
    cycle++;

    if (reset_left > 0) begin
      reset_left--;
      rst_n = 1'b0;
      for (int bank = 0; bank < 4; bank++)
        credits[bank] = CREDITS;
    end else begin
      rst_n = 1'b1;
      for (int bank = 0; bank < 4; bank++)
        credits[bank] += release_credit[bank];
    end

    if (phase_left == 0) begin
      phase_left = 4 + next() % (chance(20) ? 1000 : 100);
      ready_percent = ready_percents[next() % 7];
      for (int bank = 0; bank < 4; bank++)
        send_percent[bank] = send_percents[next() % 8];
      if (rst_n && next() % 100 == 0) begin
        reset_left = 1 + next() % 4;
        resets++;
      end
    end
    phase_left--;

    trk_rsp_ready = chance(ready_percent);
    for (int bank = 0; bank < 4; bank++) begin
      rsp_data[bank] = {next(), next()};
      rsp_valid[bank] = rst_n && (credits[bank] > 0 || !credit_model) && chance(send_percent[bank]);
      credits[bank] -= rsp_valid[bank];
    end
  end

  // Both versions are compared just ahead of each rising edge, trk_rsp_data in every
  // cycle. Nothing starts from random values, so the data register holds X in both
  // until its first load.
  task automatic differ(string name, logic [47:0] release_value, logic [47:0] grade_value);
    $display("COMPARE cycle %0d: %s is %h in release 1.3 and %h in the grade", cycle, name, release_value, grade_value);
    $display("MERGE COMPARE FAIL");
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (release_valid !== grade_valid)
      differ("trk_rsp_valid", release_valid, grade_valid);
    if (release_data !== grade_data)
      differ("trk_rsp_data", release_data, grade_data);
    if (release_credit !== grade_credit)
      differ("rsp_credit", release_credit, grade_credit);
    if (release_credit_next !== grade_credit_next)
      differ("rsp_credit_next", release_credit_next, grade_credit_next);
    if (release_busy !== grade_busy)
      differ("busy", release_busy, grade_busy);

    if (release_valid === 1'b1 && trk_rsp_ready)
      transfers++;
    if (release_valid === 1'b1 && !trk_rsp_ready)
      stalled_cycles++;
    for (int bank = 0; bank < 4; bank++) begin
      if (release_count[bank] > peak[bank])
        peak[bank] = release_count[bank];
      if (release_count[bank] == 4'd8)
        full_cycles[bank]++;
      if (rsp_valid[bank] && release_count[bank] >= 4'd8 && !release_pop[bank])
        overflows[bank]++;
      if (rsp_valid[bank] && !grade_push[bank])
        lone_writes++;
    end

    if (cycle >= cycles) begin
      $display("merge compare: %0d responses out, %0d stalled cycles, %0d resets, %0d responses straight to T2",
               transfers, stalled_cycles, resets, lone_writes);
      $display("merge compare: peak counts %0d/%0d/%0d/%0d, full in %0d/%0d/%0d/%0d cycles",
               peak[0], peak[1], peak[2], peak[3], full_cycles[0], full_cycles[1], full_cycles[2], full_cycles[3]);
      $display("merge compare: responses into a full queue %0d/%0d/%0d/%0d",
               overflows[0], overflows[1], overflows[2], overflows[3]);
      if (transfers == 0)
        $display("MERGE COMPARE FAIL (no response came out)");
      else
        $display("MERGE COMPARE PASS (%0d cycles, seed %0d)", cycle, seed);
      $finish;
    end
  end

endmodule
