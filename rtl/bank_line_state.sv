// Valid, dirty and LRU bits of the 256 lines. The tag stage reads its set, and
// also the bits that set will hold after this edge's writes, which the decision
// stage then uses without a second read.
module bank_line_state (
  input  logic       clk,
  input  logic       rst_n,

  // Tag stage
  input  logic [5:0] tag_set,
  output logic [3:0] tag_valid,
  output logic [3:0] next_valid,
  output logic [3:0] next_dirty,
  output logic [2:0] next_lru,
  input  logic       mark_dirty,
  input  logic [1:0] mark_way,

  // Decision stage
  input  logic       touch,
  input  logic [5:0] touch_set,
  input  logic [1:0] touch_way,
  input  logic       clear,
  input  logic [5:0] clear_set,
  input  logic [3:0] clear_ways,

  // Fill
  input  logic       fill,
  input  logic [5:0] fill_set,
  input  logic [1:0] fill_way
);

  logic [63:0][3:0] valid;
  logic [63:0][3:0] dirty;
  logic [63:0][2:0] lru;
  logic [3:0]       fill_ways;
  logic             touch_kept;

  // The tree points at the least recently used half, then at the way in each half
  function automatic logic [2:0] touched(input logic [2:0] tree, input logic [1:0] way);
    logic [2:0] result;
    result = tree;
    result[0] = !way[1];
    if (way[1]) begin
      result[2] = !way[0];
    end else begin
      result[1] = !way[0];
    end
    return result;
  endfunction

  assign fill_ways = 4'(1 << fill_way);

  // A fill and a hit in one set in one cycle: the fill is kept
  assign touch_kept = touch && !(fill && fill_set == touch_set);

  assign tag_valid = valid[tag_set];

  // Bits of the tag stage's set after this edge. The request's own dirty mark
  // is left out, because it marks a way that the request hits.
  always_comb begin
    next_valid = valid[tag_set];
    next_dirty = dirty[tag_set];
    next_lru = lru[tag_set];
    if (clear && clear_set == tag_set) begin
      next_valid = next_valid & ~clear_ways;
    end
    if (fill && fill_set == tag_set) begin
      next_valid = next_valid | fill_ways;
      next_dirty = next_dirty & ~fill_ways;
      next_lru = touched(next_lru, fill_way);
    end
    if (touch_kept && touch_set == tag_set) begin
      next_lru = touched(next_lru, touch_way);
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      if (clear) begin
        valid[clear_set] <= valid[clear_set] & ~clear_ways;
      end
      if (fill) begin
        valid[fill_set][fill_way] <= 1'b1;
      end
    end
  end

  // Dirty bits need no reset because every use is gated by the valid bit
  always_ff @(posedge clk) begin
    if (mark_dirty) begin
      dirty[tag_set][mark_way] <= 1'b1;
    end
    if (fill) begin
      dirty[fill_set][fill_way] <= 1'b0;
    end
  end

  // LRU trees
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru <= '0;
    end else begin
      if (fill) begin
        lru[fill_set] <= touched(lru[fill_set], fill_way);
      end
      if (touch_kept) begin
        lru[touch_set] <= touched(lru[touch_set], touch_way);
      end
    end
  end

endmodule
