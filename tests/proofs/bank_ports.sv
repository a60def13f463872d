// Rules of the bank's ports (Etesian-DIR interface, Ports of dir_bank) as assumptions
module bank_ports (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        wake,
  input  logic        req_valid,
  input  logic        req_credit,
  input  logic        rsp_valid,
  input  logic        rsp_credit,
  input  logic        fetch_valid,
  input  logic [29:0] fetch_data,
  input  logic        fill_credit,
  input  logic        fill_valid,
  input  logic [3:0]  fill_entry,
  input  logic        fill_beat,
  input  logic        fill_done,
  input  logic        victim_valid,
  input  logic        victim_beat,
  input  logic        victim_credit,
  input  logic        scan_en,
  input  logic        test_mode
);

  // The top's side of each transfer
  logic [1:0]  cycle = 2'd0;
  logic [2:0]  request_credits;
  logic [3:0]  responses_held;
  logic [3:0]  fills_sent;
  logic [1:0]  victims_taken;
  logic        fill_register;
  logic        fill_open;
  logic [15:0] fetched;
  logic        quiet;
  logic        reset_n;

  always_ff @(posedge core_clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  // Reset in the first two cycles, and no traffic until the bank is out of it.
  // A later reset restarts the bank from the same state with any macro contents,
  // which a proof from this one already covers.
  assign quiet = cycle != 2'd3;

  always_comb begin
    assume (core_rst_n == (cycle >= 2'd2));
    assume (!scan_en && !test_mode);
    if (quiet) begin
      assume (!req_valid && !rsp_credit && !fill_valid && !fill_credit && !victim_credit);
    end
  end

  // The top counts from the same synchronized reset as the bank
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      request_credits <= 3'd6;
      responses_held <= 4'd0;
      fills_sent <= 4'd0;
      victims_taken <= 2'd0;
      fill_register <= 1'b1;
      fill_open <= 1'b0;
      fetched <= 16'd0;
    end else begin
      request_credits <= request_credits - 3'(req_valid) + 3'(req_credit);
      responses_held <= responses_held + 4'(rsp_valid) - 4'(rsp_credit);
      fills_sent <= fills_sent + 4'(fill_valid && fill_beat) - 4'(fill_credit);
      victims_taken <= victims_taken + 2'(victim_valid && victim_beat) - 2'(victim_credit);
      if (fill_valid && !fill_beat) begin
        fill_register <= 1'b0;
        fill_open <= 1'b1;
      end else begin
        if (fill_done) begin
          fill_register <= 1'b1;
        end
        if (fill_valid && fill_beat) begin
          fill_open <= 1'b0;
        end
      end
      for (int e = 0; e < 16; e++) begin
        if (fetch_valid && fetch_data[3:0] == 4'(e)) begin
          fetched[e] <= 1'b1;
        end else if (fill_valid && !fill_beat && fill_entry == 4'(e)) begin
          fetched[e] <= 1'b0;
        end
      end
    end
  end

  // Credits: a request needs a free buffer entry, and every credit that comes
  // back is owed for a response, a fill or a victim that has been passed on
  always_comb begin
    if (req_valid) begin
      assume (request_credits != 3'd0);
    end
    if (rsp_credit) begin
      assume (responses_held != 4'd0);
    end
    if (fill_credit) begin
      assume (fills_sent != 4'd0);
    end
    if (victim_credit) begin
      assume (victims_taken != 2'd0);
    end
  end

  // Fills: beat 0 answers a fetched entry while the top holds the fill register's
  // credit, and beat 1 of the same fill follows before any other beat 0. The
  // bank takes the entry from beat 0 alone.
  always_comb begin
    if (fill_valid && !fill_beat) begin
      assume (fill_register && !fill_open && fetched[fill_entry]);
    end
    if (fill_valid && fill_beat) begin
      assume (fill_open);
    end
  end

  // Wake is high while a request or fill is on the pins
  always_comb begin
    if (req_valid || fill_valid) begin
      assume (wake);
    end
  end

endmodule
