// Four-state reset check: every control output of dir_top known after reset
`timescale 1ns/1ps
module reset_x_tb;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         trk_req_ready;
  logic         trk_rsp_valid;
  logic [47:0]  trk_rsp_data;
  logic         mem_cmd_valid;
  logic         mem_cmd_write;
  logic [27:0]  mem_cmd_addr;
  logic [5:0]   mem_cmd_slot;
  logic         mem_wr_valid;
  logic [255:0] mem_wr_data;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [43:0]  scan_out;
  int           errors = 0;
  bit           no_reset;

  dir_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .trk_req_valid (1'b0),
    .trk_req_ready (trk_req_ready),
    .trk_req_data  (64'd0),
    .trk_rsp_valid (trk_rsp_valid),
    .trk_rsp_ready (1'b1),
    .trk_rsp_data  (trk_rsp_data),
    .mem_cmd_valid (mem_cmd_valid),
    .mem_cmd_write (mem_cmd_write),
    .mem_cmd_addr  (mem_cmd_addr),
    .mem_cmd_slot  (mem_cmd_slot),
    .mem_cmd_credit(1'b0),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_data   (mem_wr_data),
    .mem_rd_valid  (1'b0),
    .mem_rd_slot   (6'd0),
    .mem_rd_beat   (1'b0),
    .mem_rd_data   (256'd0),
    .ring_in_valid (1'b0),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (48'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (44'd0),
    .scan_out      (scan_out)
  );

  always #0.625 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  // Control outputs, sampled on each clock once both resets have ended
  always @(posedge core_clk) begin
    if (core_rst_n && $isunknown({trk_req_ready, trk_rsp_valid, mem_cmd_valid, mem_wr_valid})) begin
      errors++;
      if (errors <= 5)
        $display("%0t ns: core control output unknown: ready %b rsp %b cmd %b wr %b",
                 $time, trk_req_ready, trk_rsp_valid, mem_cmd_valid, mem_wr_valid);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && $isunknown({ring_in_ready, ring_out_valid})) begin
      errors++;
      if (errors <= 5)
        $display("%0t ns: ring control output unknown: in_ready %b out_valid %b", $time, ring_in_ready, ring_out_valid);
    end
  end

  // Both resets from an unknown start, then 2,000 idle core cycles
  initial begin
    no_reset = $test$plusargs("no_reset");
    if (no_reset)
      $display("bad input: resets never asserted");
    else
      #40;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2000) @(posedge core_clk);
    if (errors == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d unknown samples", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
