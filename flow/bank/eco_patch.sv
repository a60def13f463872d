// Logic of the late change as the layout ECO adds it to the frozen bank. Every
// register of the bank has only an inverted output, so the inputs are taken
// there (b1_hit at the data input of b2_hit). The barred ways join the data
// inputs of b2_reserved, whose flops take the result.
module dir_bank_eco_patch
  import bank_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n_n,
  input  logic            park,
  input  logic            tag_ce,
  input  logic            tag_we,
  input  logic            b1_request_valid_n,
  input  logic [1:0]      b1_from_n,
  input  logic [5:0]      b1_set_n,
  input  logic [3:0]      b1_hit,
  input  logic            b2_request_valid_n,
  input  logic [1:0]      b2_from_n,
  input  logic [1:0]      b2_op_n,
  input  logic [3:0]      b2_hit_n,
  input  logic [3:0]      b2_reserved_n,
  input  logic [3:0]      b2_tag_corrected_n,
  input  logic [7:0]      b2_match_n,
  input  logic [7:0]      miss_valid_n,
  input  logic            replay_active_n,
  input  logic [2:0]      replay_entry_n,
  input  logic [1:0]      replay_way_n,
  input  logic [1:0]      queue_count_n,
  input  logic [2:1][5:0] queue_set_n,
  input  logic [3:0]      reserved_next,
  output logic [3:0]      reserved_barred
);

  logic [3:0] barred;

  // A tag macro is enabled without a write only for a request's read
  bank_wait_ways #(
    .ENTRIES(8)
  ) u_wait_ways (
    .clk             (clk),
    .rst_n           (!reset_n_n),
    .park            (park),
    .issue_request   (tag_ce && !tag_we),
    .b1_request_valid(!b1_request_valid_n),
    .b1_from         (~b1_from_n),
    .b1_set          (~b1_set_n),
    .b1_hit          (b1_hit),
    .b2_request_valid(!b2_request_valid_n),
    .b2_from         (~b2_from_n),
    .b2_op           (~b2_op_n),
    .b2_hit          (~b2_hit_n),
    .b2_reserved     (~b2_reserved_n),
    .b2_tag_corrected(~b2_tag_corrected_n),
    .b2_pending      (~b2_match_n & ~miss_valid_n),
    .replay_active   (!replay_active_n),
    .replay_entry    (~replay_entry_n),
    .replay_way      (~replay_way_n),
    .queue_count     (~queue_count_n),
    .queue_set       (~queue_set_n),
    .barred          (barred)
  );

  assign reserved_barred = reserved_next | barred;

endmodule
