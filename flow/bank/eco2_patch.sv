// Dirty mark of the decision stage, as the second layout ECO adds it to release 1.2's
// bank. The inputs are registers' inverted outputs and the old data inputs of
// b2_line_dirty. The mark and the hit way drive the bank's old mark decode, whose set
// decode the ECO copies onto b2_request's set bits.
module dir_bank_eco2_patch
  import bank_pkg::*;
(
  input  logic       b2_request_valid_n,
  input  logic [1:0] b2_from_n,
  input  logic       replay_dropped_n,
  input  logic [1:0] b2_op_n,
  input  logic [3:0] b2_hit_n,
  input  logic [3:0] b2_reserved_n,
  input  logic [3:0] b2_stopped_n,
  input  logic [3:0] b2_tag_uncorrectable_n,
  input  logic [3:0] b2_tag_corrected_n,
  input  logic [5:0] b2_set_n,
  input  logic [5:0] b1_set_n,
  input  logic [3:0] line_next_dirty,
  output logic       mark,
  output logic       mark_n,
  output logic [1:0] way,
  output logic [1:0] way_n,
  output logic [3:0] way_select,
  output logic [3:0] way_select_n,
  output logic [3:0] line_dirty
);

  logic [3:0] hit;
  logic [1:0] hit_way;
  logic       answer;

  function automatic logic [1:0] first_way(input logic [3:0] ways);
    logic [1:0] result;
    result = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (ways[w]) begin
        result = 2'(w);
      end
    end
    return result;
  endfunction

  assign hit = ~b2_hit_n;
  assign hit_way = first_way(hit);

  // An update that the decision stage answers is performed
  assign answer = !b2_request_valid_n && !(~b2_from_n == FROM_CHAIN && !replay_dropped_n)
                  && b2_tag_uncorrectable_n == 4'hf && b2_tag_corrected_n == 4'hf
                  && (hit & ~b2_stopped_n) == 4'd0 && (hit & b2_reserved_n) != 4'd0 && b2_op_n[1];
  assign mark = answer && ~b2_op_n == OP_UPDATE;
  assign mark_n = !mark;

  // The old way decode reads the hit way in several forms
  assign way = hit_way;
  assign way_n = ~hit_way;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_select[w] = hit_way == 2'(w);
    assign way_select_n[w] = hit_way != 2'(w);

    // The tag stage's read of the marked set sees the mark
    assign line_dirty[w] = line_next_dirty[w] || (mark && b2_set_n == b1_set_n && hit_way == 2'(w));
  end

endmodule
