// SEC-DED encoder: the six check bits of 26 data bits
module bank_ecc_encode (
  input  logic [25:0] data,
  output logic [5:0]  check
);

  import bank_pkg::*;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      check[j] = ^(data & CHECK_ROW[j]);
    end
  end

endmodule
