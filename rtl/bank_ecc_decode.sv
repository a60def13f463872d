// SEC-DED decoder: corrects one flipped bit anywhere in the code word
module bank_ecc_decode (
  input  logic [31:0] code,
  output logic [31:0] fixed,
  output logic        corrected,
  output logic        uncorrectable
);

  import bank_pkg::*;

  logic [5:0]  syndrome;
  logic [31:0] flip;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      syndrome[j] = code[26 + j] ^ (^(code[25:0] & CHECK_ROW[j]));
    end
  end

  // Error position
  always_comb begin
    for (int i = 0; i < 26; i++) begin
      flip[i] = syndrome == {CHECK_ROW[5][i], CHECK_ROW[4][i], CHECK_ROW[3][i], CHECK_ROW[2][i], CHECK_ROW[1][i], CHECK_ROW[0][i]};
    end
    for (int j = 0; j < 6; j++) begin
      flip[26 + j] = syndrome == 6'(1 << j);
    end
  end

  // An even syndrome matches no column, so the word passes unchanged
  assign fixed = code ^ flip;
  assign corrected = ^syndrome;
  assign uncorrectable = (syndrome != 6'd0) && !(^syndrome);

endmodule
