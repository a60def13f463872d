// Etesian-DIR top level: four banks, request steering, response merge, line buffer
// and memory channel, and the register ring node.
module dir_top #(
  parameter int RING_NODE = 4,
  parameter int MEM_CREDITS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         trk_req_valid,
  output logic         trk_req_ready,
  input  logic [63:0]  trk_req_data,
  output logic         trk_rsp_valid,
  input  logic         trk_rsp_ready,
  output logic [47:0]  trk_rsp_data,

  output logic         mem_cmd_valid,
  output logic         mem_cmd_write,
  output logic [27:0]  mem_cmd_addr,
  output logic [5:0]   mem_cmd_slot,
  input  logic         mem_cmd_credit,
  output logic         mem_wr_valid,
  output logic [255:0] mem_wr_data,
  input  logic         mem_rd_valid,
  input  logic [5:0]   mem_rd_slot,
  input  logic         mem_rd_beat,
  input  logic [255:0] mem_rd_data,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [47:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [43:0]  scan_out
);

  // Victim credits of each bank after reset, equal to the bank's own count
  localparam int VICTIM_CREDITS = 1;

  logic rst_n;
  logic [3:0] bank_rst_n;
  logic [3:0] wake;
  logic hints_enabled;
  logic [3:0][1:0] tag_inject;

  // Bank ports
  logic [3:0]        req_valid;
  logic [3:0][61:0]  req_data;
  logic [3:0]        req_credit;
  logic [3:0]        rsp_valid;
  logic [3:0][42:0]  rsp_data;
  logic [3:0]        rsp_credit;
  logic [3:0]        fetch_valid;
  logic [3:0][29:0]  fetch_data;
  logic [3:0]        fill_credit;
  logic [3:0]        fill_valid;
  logic [3:0][3:0]   fill_entry;
  logic [3:0]        fill_beat;
  logic [1:0][255:0] fill_row_data;
  logic [3:0]        fill_done;
  logic [3:0]        victim_valid;
  logic [3:0][25:0]  victim_line;
  logic [3:0]        victim_beat;
  logic [3:0][255:0] victim_data;
  logic [3:0]        victim_credit;

  // Next-cycle transfers to each bank, for its wake
  logic [3:0] req_valid_next;
  logic [3:0] rsp_credit_next;
  logic [3:0] fill_valid_next;
  logic [3:0] victim_credit_next;

  // Root clock gates
  logic steer_busy;
  logic merge_busy;
  logic buffer_busy;
  logic channel_busy;
  logic steer_clk;
  logic merge_clk;
  logic buffer_clk;

  // Line buffer to memory channel
  logic [3:0][25:0] capture_line;
  logic [3:0]       capture_pending_next;
  logic [3:0][25:0] capture_line_next;
  logic             victim_push;
  logic [27:0]      victim_push_address;
  logic [5:0]       victim_push_slot;
  logic [5:0]       fetch_slot;
  logic             fetch_issue;
  logic [1:0]       fetch_issue_bank;
  logic [3:0]       fetch_issue_entry;
  logic             beat_request;
  logic [5:0]       beat_slot;
  logic             beat_half;
  logic [1:0]       beat_bank;
  logic             beat_grant;

  // Ring handshake
  logic        core_known_up;
  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;

  top_reset u_reset (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .rst_n     (rst_n),
    .bank_rst_n(bank_rst_n)
  );

  clock_gate u_steer_gate (
    .clk        (core_clk),
    .enable     (steer_busy || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (steer_clk)
  );

  clock_gate u_merge_gate (
    .clk        (core_clk),
    .enable     (merge_busy || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (merge_clk)
  );

  clock_gate u_buffer_gate (
    .clk        (core_clk),
    .enable     (buffer_busy || channel_busy || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (buffer_clk)
  );

  top_steer u_steer (
    .core_clk      (core_clk),
    .steer_clk     (steer_clk),
    .test_mode     (test_mode),
    .rst_n         (rst_n),
    .hints_enabled (hints_enabled),
    .trk_req_valid (trk_req_valid),
    .trk_req_ready (trk_req_ready),
    .trk_req_data  (trk_req_data),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_credit    (req_credit),
    .req_valid_next(req_valid_next),
    .busy          (steer_busy)
  );

  top_merge u_merge (
    .core_clk       (core_clk),
    .merge_clk      (merge_clk),
    .test_mode      (test_mode),
    .rst_n          (rst_n),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_credit     (rsp_credit),
    .rsp_credit_next(rsp_credit_next),
    .trk_rsp_valid  (trk_rsp_valid),
    .trk_rsp_ready  (trk_rsp_ready),
    .trk_rsp_data   (trk_rsp_data),
    .busy           (merge_busy)
  );

  top_line_buffer #(
    .VICTIM_CREDITS(VICTIM_CREDITS)
  ) u_line_buffer (
    .core_clk           (core_clk),
    .buffer_clk         (buffer_clk),
    .test_mode          (test_mode),
    .rst_n              (rst_n),
    .victim_valid       (victim_valid),
    .victim_line        (victim_line),
    .victim_beat        (victim_beat),
    .victim_data        (victim_data),
    .victim_credit      (victim_credit),
    .victim_credit_next (victim_credit_next),
    .fill_valid         (fill_valid),
    .fill_entry         (fill_entry),
    .fill_beat          (fill_beat),
    .fill_row_data      (fill_row_data),
    .fill_credit        (fill_credit),
    .fill_valid_next    (fill_valid_next),
    .fill_done          (fill_done),
    .mem_rd_valid       (mem_rd_valid),
    .mem_rd_slot        (mem_rd_slot),
    .mem_rd_beat        (mem_rd_beat),
    .mem_rd_data        (mem_rd_data),
    .mem_wr_valid       (mem_wr_valid),
    .mem_wr_data        (mem_wr_data),
    .capture_line       (capture_line),
    .capture_pending_next(capture_pending_next),
    .capture_line_next  (capture_line_next),
    .victim_push        (victim_push),
    .victim_push_address(victim_push_address),
    .victim_push_slot   (victim_push_slot),
    .fetch_slot         (fetch_slot),
    .fetch_issue        (fetch_issue),
    .fetch_issue_bank   (fetch_issue_bank),
    .fetch_issue_entry  (fetch_issue_entry),
    .beat_request       (beat_request),
    .beat_slot          (beat_slot),
    .beat_half          (beat_half),
    .beat_bank          (beat_bank),
    .beat_grant         (beat_grant),
    .busy               (buffer_busy)
  );

  top_mem_channel #(
    .MEM_CREDITS(MEM_CREDITS)
  ) u_mem_channel (
    .core_clk           (core_clk),
    .buffer_clk         (buffer_clk),
    .test_mode          (test_mode),
    .rst_n              (rst_n),
    .fetch_valid        (fetch_valid),
    .fetch_data         (fetch_data),
    .capture_line       (capture_line),
    .capture_pending_next(capture_pending_next),
    .capture_line_next  (capture_line_next),
    .victim_push        (victim_push),
    .victim_push_address(victim_push_address),
    .victim_push_slot   (victim_push_slot),
    .fetch_slot         (fetch_slot),
    .fetch_issue        (fetch_issue),
    .fetch_issue_bank   (fetch_issue_bank),
    .fetch_issue_entry  (fetch_issue_entry),
    .beat_request       (beat_request),
    .beat_slot          (beat_slot),
    .beat_half          (beat_half),
    .beat_bank          (beat_bank),
    .beat_grant         (beat_grant),
    .mem_cmd_valid      (mem_cmd_valid),
    .mem_cmd_write      (mem_cmd_write),
    .mem_cmd_addr       (mem_cmd_addr),
    .mem_cmd_slot       (mem_cmd_slot),
    .mem_cmd_credit     (mem_cmd_credit),
    .busy               (channel_busy)
  );

  top_registers u_registers (
    .core_clk          (core_clk),
    .test_mode         (test_mode),
    .rst_n             (rst_n),
    .core_known_up     (core_known_up),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_status     (access_status),
    .access_read_data  (access_read_data),
    .response_sent     (trk_rsp_valid && trk_rsp_ready),
    .response_status   (trk_rsp_data[37:36]),
    .response_fetched  (trk_rsp_data[9]),
    .hints_enabled     (hints_enabled),
    .tag_inject        (tag_inject)
  );

  top_ring_node #(
    .RING_NODE(RING_NODE)
  ) u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .core_rst_n        (core_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data),
    .core_known_up     (core_known_up),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_status     (access_status),
    .access_read_data  (access_read_data)
  );

  // Wake: high in every cycle in which a transfer to the bank is on its pins, and
  // while its reset is held
  always_ff @(posedge core_clk) begin
    wake <= {4{!rst_n}} | req_valid_next | rsp_credit_next | fill_valid_next | victim_credit_next;
  end

  // Banks
  dir_bank u_bank0 (
    .core_clk     (core_clk),
    .core_rst_n   (bank_rst_n[0]),
    .wake         (wake[0]),
    .req_valid    (req_valid[0]),
    .req_data     (req_data[0]),
    .req_credit   (req_credit[0]),
    .rsp_valid    (rsp_valid[0]),
    .rsp_data     (rsp_data[0]),
    .rsp_credit   (rsp_credit[0]),
    .fetch_valid  (fetch_valid[0]),
    .fetch_data   (fetch_data[0]),
    .fill_credit  (fill_credit[0]),
    .fill_valid   (fill_valid[0]),
    .fill_entry   (fill_entry[0]),
    .fill_beat    (fill_beat[0]),
    .fill_data    (fill_row_data[0]),
    .fill_done    (fill_done[0]),
    .victim_valid (victim_valid[0]),
    .victim_line  (victim_line[0]),
    .victim_beat  (victim_beat[0]),
    .victim_data  (victim_data[0]),
    .victim_credit(victim_credit[0]),
    .tag_inject   (tag_inject[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  dir_bank u_bank1 (
    .core_clk     (core_clk),
    .core_rst_n   (bank_rst_n[1]),
    .wake         (wake[1]),
    .req_valid    (req_valid[1]),
    .req_data     (req_data[1]),
    .req_credit   (req_credit[1]),
    .rsp_valid    (rsp_valid[1]),
    .rsp_data     (rsp_data[1]),
    .rsp_credit   (rsp_credit[1]),
    .fetch_valid  (fetch_valid[1]),
    .fetch_data   (fetch_data[1]),
    .fill_credit  (fill_credit[1]),
    .fill_valid   (fill_valid[1]),
    .fill_entry   (fill_entry[1]),
    .fill_beat    (fill_beat[1]),
    .fill_data    (fill_row_data[0]),
    .fill_done    (fill_done[1]),
    .victim_valid (victim_valid[1]),
    .victim_line  (victim_line[1]),
    .victim_beat  (victim_beat[1]),
    .victim_data  (victim_data[1]),
    .victim_credit(victim_credit[1]),
    .tag_inject   (tag_inject[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  dir_bank u_bank2 (
    .core_clk     (core_clk),
    .core_rst_n   (bank_rst_n[2]),
    .wake         (wake[2]),
    .req_valid    (req_valid[2]),
    .req_data     (req_data[2]),
    .req_credit   (req_credit[2]),
    .rsp_valid    (rsp_valid[2]),
    .rsp_data     (rsp_data[2]),
    .rsp_credit   (rsp_credit[2]),
    .fetch_valid  (fetch_valid[2]),
    .fetch_data   (fetch_data[2]),
    .fill_credit  (fill_credit[2]),
    .fill_valid   (fill_valid[2]),
    .fill_entry   (fill_entry[2]),
    .fill_beat    (fill_beat[2]),
    .fill_data    (fill_row_data[1]),
    .fill_done    (fill_done[2]),
    .victim_valid (victim_valid[2]),
    .victim_line  (victim_line[2]),
    .victim_beat  (victim_beat[2]),
    .victim_data  (victim_data[2]),
    .victim_credit(victim_credit[2]),
    .tag_inject   (tag_inject[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  dir_bank u_bank3 (
    .core_clk     (core_clk),
    .core_rst_n   (bank_rst_n[3]),
    .wake         (wake[3]),
    .req_valid    (req_valid[3]),
    .req_data     (req_data[3]),
    .req_credit   (req_credit[3]),
    .rsp_valid    (rsp_valid[3]),
    .rsp_data     (rsp_data[3]),
    .rsp_credit   (rsp_credit[3]),
    .fetch_valid  (fetch_valid[3]),
    .fetch_data   (fetch_data[3]),
    .fill_credit  (fill_credit[3]),
    .fill_valid   (fill_valid[3]),
    .fill_entry   (fill_entry[3]),
    .fill_beat    (fill_beat[3]),
    .fill_data    (fill_row_data[1]),
    .fill_done    (fill_done[3]),
    .victim_valid (victim_valid[3]),
    .victim_line  (victim_line[3]),
    .victim_beat  (victim_beat[3]),
    .victim_data  (victim_data[3]),
    .victim_credit(victim_credit[3]),
    .tag_inject   (tag_inject[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[43:32] = 12'd0;

endmodule
