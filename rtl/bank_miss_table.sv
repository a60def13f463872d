// Miss table: one entry per outstanding fetch. An entry holds its line, the way
// it reserves, the dirty victim that must leave before the fill, and up to four
// requests chained on the fetch. Every entry is compared with the request being
// issued, and with the set in the tag stage to find its reserved ways.
module bank_miss_table
  import bank_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Line match for the request being issued
  input  logic [19:0]                match_tag,
  input  logic [5:0]                 match_set,
  output logic [ENTRIES-1:0]         match,

  // Ways of the set at the tag stage
  input  logic [5:0]                 status_set,
  output logic [3:0]                 reserved,
  output logic [3:0]                 stopped,

  // Entry contents
  output logic [ENTRIES-1:0]         valid,
  output logic [ENTRIES-1:0]         filled,
  output logic [ENTRIES-1:0]         victim_pending,
  output logic [ENTRIES-1:0]         victim_issued,
  output logic [ENTRIES-1:0][2:0]    count,
  output logic [ENTRIES-1:0][19:0]   tag,
  output logic [ENTRIES-1:0][5:0]    set,
  output logic [ENTRIES-1:0][1:0]    way,
  output logic [ENTRIES-1:0][19:0]   victim_tag,

  // New entry
  input  logic                       allocate,
  input  logic [3:0]                 allocate_entry,
  input  logic [19:0]                allocate_tag,
  input  logic [5:0]                 allocate_set,
  input  logic [1:0]                 allocate_way,
  input  logic                       allocate_victim,
  input  logic [19:0]                allocate_victim_tag,
  input  logic                       allocate_chain,
  input  chained_t                   allocate_request,

  // Request chained on a waiting entry
  input  logic                       append,
  input  logic [3:0]                 append_entry,
  input  chained_t                   append_request,

  // Progress of an entry
  input  logic                       victim_issue,
  input  logic [3:0]                 victim_issue_entry,
  input  logic                       victim_leave,
  input  logic [3:0]                 victim_leave_entry,
  input  logic                       fill,
  input  logic [3:0]                 fill_entry,
  input  logic                       release_entry,
  input  logic [3:0]                 release_index,

  // Chain of the entry being filled
  input  logic [$clog2(ENTRIES)-1:0] chain_entry,
  output chained_t [3:0]             chain_request
);

  chained_t chain [ENTRIES][4];

  // Line match and set status
  always_comb begin
    reserved = 4'd0;
    stopped = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = valid[e] && tag[e] == match_tag && set[e] == match_set;
      if (valid[e] && !filled[e] && set[e] == status_set) begin
        reserved[way[e]] = 1'b1;
        if (victim_pending[e]) begin
          stopped[way[e]] = 1'b1;
        end
      end
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
        filled[e] <= 1'b0;
        victim_pending[e] <= 1'b0;
        victim_issued[e] <= 1'b0;
        count[e] <= 3'd0;
      end else if (allocate && allocate_entry == 4'(e)) begin
        valid[e] <= 1'b1;
        filled[e] <= 1'b0;
        victim_pending[e] <= allocate_victim;
        victim_issued[e] <= 1'b0;
        count[e] <= 3'(allocate_chain);
      end else begin
        if (release_entry && release_index == 4'(e)) begin
          valid[e] <= 1'b0;
        end
        if (fill && fill_entry == 4'(e)) begin
          filled[e] <= 1'b1;
        end
        if (victim_issue && victim_issue_entry == 4'(e)) begin
          victim_issued[e] <= 1'b1;
        end
        if (victim_leave && victim_leave_entry == 4'(e)) begin
          victim_pending[e] <= 1'b0;
        end
        if (append && append_entry == 4'(e)) begin
          count[e] <= count[e] + 3'd1;
        end
      end
    end
  end

  // Line, way and chain
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate && allocate_entry == 4'(e)) begin
        tag[e] <= allocate_tag;
        set[e] <= allocate_set;
        way[e] <= allocate_way;
        victim_tag[e] <= allocate_victim_tag;
        chain[e][0] <= allocate_request;
      end
      if (append && append_entry == 4'(e)) begin
        chain[e][count[e][1:0]] <= append_request;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      chain_request[k] = chain[chain_entry][k];
    end
  end

endmodule
