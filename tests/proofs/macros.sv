// Macro and cell models for the proofs

// Tag macro. It keeps the word of one set, the harness's tracked set, which
// is any set but the same throughout a run. A read of another set, and any
// read that is not a plain read, returns any value.
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic        tracked;
  logic [27:0] word;
  logic [27:0] unknown;

  assign tracked = addr_in == bank_proof.tracked_set;

  always_ff @(posedge clk) begin
    if (ce_in && we_in && tracked) begin
      word <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    rd_out <= (ce_in && !we_in && tracked) ? word : unknown;
  end

endmodule

// Data macro. A read returns any value, so the proofs hold whatever the words are.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

// The clock gate is kept as a box and turned into flop enables after elaboration
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
endmodule
