// Request buffer: six entries captured from the bank pins, oldest first
module bank_req_buffer
  import bank_pkg::*;
(
  input  logic     clk,
  input  logic     data_clk,
  input  logic     rst_n,
  input  logic     in_valid,
  input  request_t in_request,
  input  logic     pop,
  output logic     head_valid,
  output request_t head_request
);

  // Six entries ride out a bank's victim, fill and replay cycles under a
  // request every cycle; four lost two cycles in 3,000 of the sustained workload
  localparam int DEPTH = 6;

  request_t   entry [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] count;

  // Payload, clocked only when a request arrives
  always_ff @(posedge data_clk) begin
    entry[write_pointer] <= in_request;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
    end else begin
      if (in_valid) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + 3'(in_valid) - 3'(pop);
    end
  end

  assign head_valid = count != 3'd0;
  // The pointer's codes past the last entry never occur, and read as zero
  always_comb begin
    head_request = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer == 3'(e)) begin
        head_request = entry[e];
      end
    end
  end

endmodule
