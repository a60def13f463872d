// First-in first-out queue of flops, depth a power of two, one clock gate per entry
module top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     test_mode,
  input  logic                     rst_n,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     write_pointer;

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Storage, not reset: an entry is read only after it was written
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry

    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && (write_pointer == POINTER_BITS'(entry))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[entry] = value;

  end

  assign head = entries[read_pointer];

endmodule
