// Memory channel. Fetches wait in a queue of eight per bank and pass one at a time
// through a fetch stage, where the line is compared with every victim that has not
// yet had its write command: the victims still in capture registers and those in
// the victim queue. A matching fetch waits there until that write command is out.
// The comparison is made a cycle ahead, on the next state of the stage and of the
// victims, so the stage's blocked flag is a flop. Victims leave the queue in the
// order in which they were written, each as a write command and later two write
// beats. Commands spend the controller's credits.
module top_mem_channel #(
  parameter int MEM_CREDITS = 8
) (
  input  logic             core_clk,
  input  logic             buffer_clk,
  input  logic             test_mode,
  input  logic             rst_n,

  // Fetches from the banks
  input  logic [3:0]       fetch_valid,
  input  logic [3:0][29:0] fetch_data,

  // Line buffer side
  input  logic [3:0][25:0] capture_line,
  input  logic [3:0]       capture_pending_next,
  input  logic [3:0][25:0] capture_line_next,
  input  logic             victim_push,
  input  logic [27:0]      victim_push_address,
  input  logic [5:0]       victim_push_slot,
  input  logic [5:0]       fetch_slot,
  output logic             fetch_issue,
  output logic [1:0]       fetch_issue_bank,
  output logic [3:0]       fetch_issue_entry,
  output logic             beat_request,
  output logic [5:0]       beat_slot,
  output logic             beat_half,
  output logic [1:0]       beat_bank,
  input  logic             beat_grant,

  // Commands to the controller
  output logic             mem_cmd_valid,
  output logic             mem_cmd_write,
  output logic [27:0]      mem_cmd_addr,
  output logic [5:0]       mem_cmd_slot,
  input  logic             mem_cmd_credit,
  output logic             busy
);

  // Fetch queues and fetch stage
  logic [3:0][29:0] queue_head;
  logic [3:0][3:0]  queue_count;
  logic [3:0]       queued;
  logic [3:0]       pop;
  logic [1:0]       last_bank;
  logic [1:0]       next_bank;
  logic             stage_valid;
  logic             stage_free;
  logic [1:0]       stage_bank;
  logic [25:0]      stage_line;
  logic [3:0]       stage_entry;
  logic [27:0]      stage_address;
  logic             stage_load;
  logic [1:0]       stage_bank_next;
  logic [25:0]      stage_line_next;
  logic [27:0]      stage_address_next;
  logic             stage_blocked;
  logic             stage_blocked_next;
  logic             push_match;
  logic             stage_clk;
  logic             command_clk;

  // Victim queue: entries between command_pointer and write_pointer await their
  // command, entries between beat_pointer and command_pointer their write beats
  logic [31:0][27:0] victim_address;
  logic [31:0][5:0]  victim_slot;
  logic [31:0]       victim_uncommanded;
  logic [31:0]       victim_uncommanded_next;
  logic [31:0]       victim_written;
  logic [5:0]        write_pointer;
  logic [5:0]        command_pointer;
  logic [5:0]        beat_pointer;
  logic              victim_ready;

  // Command credits
  logic        credit_returned;
  logic [3:0]  credits;
  logic        credit_available;
  logic        issue_victim;
  logic        prefer_fetch;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    assign queued[bank] = (queue_count[bank] != 4'd0);
    assign pop[bank] = stage_free && queued[bank] && (next_bank == 2'(bank));

    top_fifo #(
      .WIDTH(30),
      .DEPTH(8)
    ) u_queue (
      .clk      (buffer_clk),
      .test_mode(test_mode),
      .rst_n    (rst_n),
      .push     (fetch_valid[bank]),
      .push_data(fetch_data[bank]),
      .pop      (pop[bank]),
      .head     (queue_head[bank]),
      .count    (queue_count[bank])
    );

  end

  // Round robin over the fetch queues
  always_comb begin
    next_bank = last_bank;
    for (int step = 4; step >= 1; step--) begin
      if (queued[2'(last_bank + 2'(step))]) begin
        next_bank = 2'(last_bank + 2'(step));
      end
    end
  end

  assign stage_free = !stage_valid || fetch_issue;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= (|pop) || (stage_valid && !fetch_issue);
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (!rst_n) begin
      last_bank <= 2'd3;
    end else if (|pop) begin
      last_bank <= next_bank;
    end
  end

  clock_gate u_stage_gate (
    .clk        (buffer_clk),
    .enable     (|pop),
    .test_enable(test_mode),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_bank <= next_bank;
    stage_line <= queue_head[next_bank][29:4];
    stage_entry <= queue_head[next_bank][3:0];
  end

  assign stage_address = {stage_line, stage_bank};

  // A fetch waits while its line is a victim without a write command. The flag
  // is computed for the next cycle from the fetch then in the stage, the capture
  // registers' next state and the victim queue after this cycle's push and
  // command. A victim pushed now comes from the capture register of its bank,
  // so its line is compared there rather than after the push multiplexer.
  assign stage_load = |pop;
  assign stage_bank_next = stage_load ? next_bank : stage_bank;
  assign stage_line_next = stage_load ? queue_head[next_bank][29:4] : stage_line;
  assign stage_address_next = {stage_line_next, stage_bank_next};

  always_comb begin
    push_match = (victim_push_address[1:0] == stage_bank_next) && (capture_line[stage_bank_next] == stage_line_next);
    stage_blocked_next = capture_pending_next[stage_bank_next] && (capture_line_next[stage_bank_next] == stage_line_next);
    for (int entry = 0; entry < 32; entry++) begin
      if (victim_uncommanded_next[entry] && (victim_written[entry] ? push_match : (victim_address[entry] == stage_address_next))) begin
        stage_blocked_next = 1'b1;
      end
    end
  end

  // Runs on the free clock, like the stage's valid flag, because capture
  // registers fill while the region's clock may be stopped
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_blocked <= 1'b0;
    end else begin
      stage_blocked <= stage_blocked_next;
    end
  end

  // Command choice, alternating when a fetch and a victim are both ready
  assign victim_ready = (command_pointer != write_pointer);
  assign credit_available = (credits != 4'd0) || credit_returned;
  assign fetch_issue = credit_available && stage_valid && !stage_blocked && (!victim_ready || prefer_fetch);
  assign issue_victim = credit_available && victim_ready && !fetch_issue;
  assign fetch_issue_bank = stage_bank;
  assign fetch_issue_entry = stage_entry;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits <= 4'(MEM_CREDITS);
      mem_cmd_valid <= 1'b0;
    end else begin
      credit_returned <= mem_cmd_credit;
      if ((fetch_issue || issue_victim) && !credit_returned) begin
        credits <= credits - 4'd1;
      end else if (credit_returned && !(fetch_issue || issue_victim)) begin
        credits <= credits + 4'd1;
      end
      mem_cmd_valid <= fetch_issue || issue_victim;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (!rst_n) begin
      prefer_fetch <= 1'b1;
    end else if (issue_victim) begin
      prefer_fetch <= 1'b1;
    end else if (fetch_issue) begin
      prefer_fetch <= 1'b0;
    end
  end

  clock_gate u_command_gate (
    .clk        (buffer_clk),
    .enable     (fetch_issue || issue_victim),
    .test_enable(test_mode),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    mem_cmd_write <= issue_victim;
    mem_cmd_addr <= issue_victim ? victim_address[command_pointer[4:0]] : stage_address;
    mem_cmd_slot <= issue_victim ? victim_slot[command_pointer[4:0]] : fetch_slot;
  end

  // Victim queue
  always_comb begin
    for (int entry = 0; entry < 32; entry++) begin
      victim_written[entry] = victim_push && (write_pointer[4:0] == 5'(entry));
      victim_uncommanded_next[entry] = (victim_uncommanded[entry] || victim_written[entry])
                                     && !(issue_victim && (command_pointer[4:0] == 5'(entry)));
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      command_pointer <= '0;
      beat_pointer <= '0;
      beat_half <= 1'b0;
      victim_uncommanded <= '0;
    end else begin
      victim_uncommanded <= victim_uncommanded_next;
      if (victim_push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (issue_victim) begin
        command_pointer <= command_pointer + 6'd1;
      end
      if (beat_grant) begin
        beat_half <= !beat_half;
        if (beat_half) begin
          beat_pointer <= beat_pointer + 6'd1;
        end
      end
    end
  end

  for (genvar entry = 0; entry < 32; entry++) begin : g_victim

    logic        entry_clk;
    logic [27:0] address;
    logic [5:0]  slot;

    clock_gate u_entry_gate (
      .clk        (buffer_clk),
      .enable     (victim_written[entry]),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= victim_push_address;
      slot <= victim_push_slot;
    end

    assign victim_address[entry] = address;
    assign victim_slot[entry] = slot;

  end

  // Write beats follow the write commands in order
  assign beat_request = (beat_pointer != command_pointer);
  assign beat_slot = victim_slot[beat_pointer[4:0]];
  assign beat_bank = victim_address[beat_pointer[4:0]][1:0];

  assign busy = (|fetch_valid) || (|queued) || stage_valid || victim_ready || beat_request;

endmodule
