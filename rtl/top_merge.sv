// Response merge. One bank response per cycle enters T2, chosen round robin among
// the banks. A bank that loses parks its response in its own queue of eight, and a
// bank with an empty queue goes straight to T2. T3 drives the tracker port. A bank
// gets its response credit back when its response enters T2, so with eight credits
// per bank the queues can never overflow.
module top_merge (
  input  logic             core_clk,
  input  logic             merge_clk,
  input  logic             test_mode,
  input  logic             rst_n,

  input  logic [3:0]       rsp_valid,
  input  logic [3:0][42:0] rsp_data,
  output logic [3:0]       rsp_credit,
  output logic [3:0]       rsp_credit_next,

  output logic             trk_rsp_valid,
  input  logic             trk_rsp_ready,
  output logic [47:0]      trk_rsp_data,
  output logic             busy
);

  logic [3:0]       waiting;
  logic [3:0][42:0] queue_head;
  logic [3:0][3:0]  queue_count;
  logic [3:0]       candidate;
  logic [3:0][42:0] candidate_data;
  logic [3:0]       grant;
  logic [3:0]       push;
  logic [3:0]       pop;
  logic [1:0]       last_bank;
  logic [1:0]       winner;
  logic             output_free;
  logic             merge_free;
  logic             merge_valid;
  logic [42:0]      merge_data;
  logic [1:0]       merge_bank;
  logic             merge_data_clk;
  logic             output_data_clk;

  // Per-bank overflow queues
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    assign waiting[bank] = (queue_count[bank] != 4'd0);
    assign candidate[bank] = waiting[bank] || rsp_valid[bank];
    assign candidate_data[bank] = waiting[bank] ? queue_head[bank] : rsp_data[bank];
    assign grant[bank] = merge_free && (|candidate) && (winner == 2'(bank));
    assign pop[bank] = grant[bank] && waiting[bank];
    assign push[bank] = rsp_valid[bank] && !(grant[bank] && !waiting[bank]);

    top_fifo #(
      .WIDTH(43),
      .DEPTH(8)
    ) u_queue (
      .clk      (merge_clk),
      .test_mode(test_mode),
      .rst_n    (rst_n),
      .push     (push[bank]),
      .push_data(rsp_data[bank]),
      .pop      (pop[bank]),
      .head     (queue_head[bank]),
      .count    (queue_count[bank])
    );

  end

  // Round robin, starting after the last winner
  always_comb begin
    winner = last_bank;
    for (int step = 4; step >= 1; step--) begin
      if (candidate[2'(last_bank + 2'(step))]) begin
        winner = 2'(last_bank + 2'(step));
      end
    end
  end

  assign output_free = !trk_rsp_valid || trk_rsp_ready;
  assign merge_free = !merge_valid || output_free;
  assign rsp_credit_next = grant;

  // T2 merge register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      rsp_credit <= 4'd0;
    end else begin
      merge_valid <= (|grant) || (merge_valid && !output_free);
      rsp_credit <= grant;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (!rst_n) begin
      last_bank <= 2'd3;
    end else if (|grant) begin
      last_bank <= winner;
    end
  end

  clock_gate u_merge_gate (
    .clk        (merge_clk),
    .enable     (|grant),
    .test_enable(test_mode),
    .gated_clk  (merge_data_clk)
  );

  always_ff @(posedge merge_data_clk) begin
    merge_data <= candidate_data[winner];
    merge_bank <= winner;
  end

  // T3 output register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      trk_rsp_valid <= 1'b0;
    end else if (output_free) begin
      trk_rsp_valid <= merge_valid;
    end
  end

  clock_gate u_output_gate (
    .clk        (merge_clk),
    .enable     (output_free && merge_valid),
    .test_enable(test_mode),
    .gated_clk  (output_data_clk)
  );

  always_ff @(posedge output_data_clk) begin
    trk_rsp_data <= {merge_data[42:4], merge_bank, merge_data[3:0], 3'b000};
  end

  assign busy = (|rsp_valid) || (|waiting) || merge_valid || trk_rsp_valid;

endmodule
