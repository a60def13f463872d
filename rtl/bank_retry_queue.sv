// Retry queue: requests parked at the decision stage, in acceptance order.
// Entries are issued in turn but leave only when they pass the decision stage,
// and a new park rewinds issue to the head. Three entries are enough because
// only the three requests between issue and decision can be parked at once.
module bank_retry_queue
  import bank_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic [2:0]     push,
  input  request_t [2:0] push_request,
  input  logic           rewind,
  input  logic           issue,
  input  logic           retire,
  output logic           ready,
  output request_t       issue_request
);

  localparam int DEPTH = 3;

  request_t   entry [DEPTH];
  logic [1:0] count;
  logic [1:0] issued;
  logic [1:0] fill_level;
  logic [1:0] slot [3];

  // Slot of each pushed request, packed behind the current entries
  always_comb begin
    fill_level = count;
    for (int k = 0; k < 3; k++) begin
      slot[k] = fill_level;
      fill_level = fill_level + 2'(push[k]);
    end
  end

  // A request retires or parks, never both, so a push never meets a shift
  always_ff @(posedge clk) begin
    if (retire) begin
      entry[0] <= entry[1];
      entry[1] <= entry[2];
    end
    for (int k = 0; k < 3; k++) begin
      if (push[k]) begin
        entry[slot[k]] <= push_request[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      issued <= 2'd0;
    end else begin
      count <= fill_level - 2'(retire);
      if (rewind) begin
        issued <= 2'd0;
      end else begin
        issued <= issued + 2'(issue) - 2'(retire);
      end
    end
  end

  assign ready = issued != count;
  // The count's code past the last entry never occurs, and reads as zero
  always_comb begin
    issue_request = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (issued == 2'(e)) begin
        issue_request = entry[e];
      end
    end
  end

endmodule
