// 32-bit event counter split into two halves with a registered carry, so that
// no increment is wider than 16 bits. The value read adds a carry still on its
// way into the upper half.
module top_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count,
  input  logic        clear,
  output logic [31:0] value
);

  logic [15:0] lower;
  logic [15:0] upper;
  logic        carry;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lower <= {15'd0, count};
      upper <= '0;
      carry <= 1'b0;
    end else begin
      if (count) begin
        lower <= lower + 16'd1;
      end
      carry <= count && (lower == 16'hffff);
      if (carry) begin
        upper <= upper + 16'd1;
      end
    end
  end

  assign value = {upper + {15'd0, carry}, lower};

endmodule
