// Request steering. A request is captured at T0, then steered at T1 by address
// bits 5:4 into its bank's output register, straight from T0 when the bank's queue
// is empty and a request credit is left, else through a queue of four. Ready is
// registered, so it falls while a queue, at its fill level of the next cycle and
// with the request being accepted now, could not take one more.
module top_steer (
  input  logic             core_clk,
  input  logic             steer_clk,
  input  logic             test_mode,
  input  logic             rst_n,
  input  logic             hints_enabled,

  input  logic             trk_req_valid,
  output logic             trk_req_ready,
  input  logic [63:0]      trk_req_data,

  output logic [3:0]       req_valid,
  output logic [3:0][61:0] req_data,
  input  logic [3:0]       req_credit,
  output logic [3:0]       req_valid_next,
  output logic             busy
);

  localparam logic [1:0] OP_HINT = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  logic        accept;
  logic        capture_clk;
  logic        input_valid;
  logic [63:0] input_data;
  logic [61:0] input_request;
  logic [1:0]  input_bank;
  logic        input_dropped;
  logic        input_live;

  logic [3:0]       credit_returned;
  logic [3:0][2:0]  credits;
  logic [3:0]       credit_available;
  logic [3:0]       target;
  logic [3:0]       issue;
  logic [3:0]       push;
  logic [3:0]       pop;
  logic [3:0]       queued;
  logic [3:0][61:0] queue_head;
  logic [3:0][2:0]  queue_count;
  logic [3:0][2:0]  queue_next;
  logic [3:0]       arriving;
  logic [3:0]       room;

  assign accept = trk_req_valid && trk_req_ready;

  // T0 input register
  clock_gate u_capture_gate (
    .clk        (core_clk),
    .enable     (accept),
    .test_enable(test_mode),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    input_data <= trk_req_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // Bank select and hint filter
  assign input_bank = input_data[27:26];
  assign input_dropped = (input_data[63:62] == OP_RESERVED) || ((input_data[63:62] == OP_HINT) && !hints_enabled);
  assign input_live = input_valid && !input_dropped;
  assign input_request = {input_data[63:28], input_data[25:0]};

  // Per-bank queue, credit and output register
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    assign target[bank] = input_live && (input_bank == 2'(bank));
    assign queued[bank] = (queue_count[bank] != 3'd0);
    assign credit_available[bank] = (credits[bank] != 3'd0) || credit_returned[bank];
    assign issue[bank] = credit_available[bank] && (queued[bank] || target[bank]);
    assign pop[bank] = issue[bank] && queued[bank];
    assign push[bank] = target[bank] && !(issue[bank] && !queued[bank]);
    assign req_valid_next[bank] = issue[bank];

    top_fifo #(
      .WIDTH(62),
      .DEPTH(4)
    ) u_queue (
      .clk      (steer_clk),
      .test_mode(test_mode),
      .rst_n    (rst_n),
      .push     (push[bank]),
      .push_data(input_request),
      .pop      (pop[bank]),
      .head     (queue_head[bank]),
      .count    (queue_count[bank])
    );

    // Room for one more request, whatever its bank, after the push and pop of
    // this cycle and the request accepted now. The input port is decoded here
    // rather than taken from T0 a cycle later, which saves a slot of margin.
    assign queue_next[bank] = queue_count[bank] + 3'(push[bank]) - 3'(pop[bank]);
    assign arriving[bank] = accept && (trk_req_data[27:26] == 2'(bank));
    assign room[bank] = arriving[bank] ? (queue_next[bank] <= 3'd2) : (queue_next[bank] <= 3'd3);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        req_valid[bank] <= 1'b0;
        credit_returned[bank] <= 1'b0;
        credits[bank] <= 3'd6;
      end else begin
        req_valid[bank] <= issue[bank];
        credit_returned[bank] <= req_credit[bank];
        if (issue[bank] && !credit_returned[bank]) begin
          credits[bank] <= credits[bank] - 3'd1;
        end else if (credit_returned[bank] && !issue[bank]) begin
          credits[bank] <= credits[bank] + 3'd1;
        end
      end
    end

    logic        output_clk;
    logic [61:0] output_data;

    clock_gate u_output_gate (
      .clk        (steer_clk),
      .enable     (issue[bank]),
      .test_enable(test_mode),
      .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_data <= queued[bank] ? queue_head[bank] : input_request;
    end

    assign req_data[bank] = output_data;

  end

  // Registered ready
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      trk_req_ready <= 1'b0;
    end else begin
      trk_req_ready <= &room;
    end
  end

  assign busy = input_valid || (|queued) || (|req_valid);

endmodule
