// Self-checking testbench of dir_top
`timescale 1ns / 1ps

module dir_tb;
  import dir_ref_pkg::*;

  localparam int RING_NODE = 4;
  localparam logic [31:0] ID_VALUE = 32'h4544_4952;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_SETTLE_NS = 80.0;
  localparam real WATCHDOG_NS = 500_000.0;

  // A local access answered through the handshake leaves ten ring edges after
  // its packet was taken at the earliest (three of wait, the request, two
  // synchronizer stages, two more, the answer and the output register), and the
  // bench sees it at the next falling edge.
  localparam int RING_ANSWER_MIN_CYCLES = 11;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_SCRATCH = 8'h08;
  localparam logic [7:0] REG_RESPONSES = 8'h0c;
  localparam logic [7:0] REG_FETCHED = 8'h10;
  localparam logic [7:0] REG_CORRECTED = 8'h14;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h18;

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_HINT = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_COLLIDE = 2;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic trk_req_valid;
  logic trk_req_ready;
  logic [63:0] trk_req_data;
  logic trk_rsp_valid;
  logic trk_rsp_ready;
  logic [47:0] trk_rsp_data;
  logic mem_cmd_valid;
  logic mem_cmd_write;
  logic [27:0] mem_cmd_addr;
  logic [5:0] mem_cmd_slot;
  logic mem_cmd_credit;
  logic mem_wr_valid;
  logic [255:0] mem_wr_data;
  logic mem_rd_valid;
  logic [5:0] mem_rd_slot;
  logic mem_rd_beat;
  logic [255:0] mem_rd_data;
  logic ring_in_valid;
  logic ring_in_ready;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [47:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [43:0] scan_in;
  logic [43:0] scan_out;

  dir_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .trk_req_valid (trk_req_valid),
    .trk_req_ready (trk_req_ready),
    .trk_req_data  (trk_req_data),
    .trk_rsp_valid (trk_rsp_valid),
    .trk_rsp_ready (trk_rsp_ready),
    .trk_rsp_data  (trk_rsp_data),
    .mem_cmd_valid (mem_cmd_valid),
    .mem_cmd_write (mem_cmd_write),
    .mem_cmd_addr  (mem_cmd_addr),
    .mem_cmd_slot  (mem_cmd_slot),
    .mem_cmd_credit(mem_cmd_credit),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_data   (mem_wr_data),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_slot   (mem_rd_slot),
    .mem_rd_beat   (mem_rd_beat),
    .mem_rd_data   (mem_rd_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string test_name;
  int seed;
  int errors;
  longint cycle;
  rng random;
  dir_model model;
  mem_model memory;

  // Clocks
  real period_ns;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The default offset keeps the ring clock's edges off the core clock's. The ring
  // phase runs move it over a whole core period with +ring_offset_ns, which lets
  // the edges meet.
  real ring_offset_ns;
  bit ring_offset_read;

  initial begin
    ring_clk = 1'b0;
    wait (ring_offset_read);
    #(ring_offset_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // Reporting
  bit trace;
  bit stopping;

  function automatic void fail(string text);
    if (stopping)
      return;
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    if (errors >= 25) begin
      stopping = 1'b1;
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Tracker side
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [1:0] op;
    logic [31:0] address;
    logic [21:0] value;
    int gap;
    int expect_fetched;
    int expect_latency;
    bit tag_fault_allowed;
    int serial;
  } request_t;

  typedef struct {
    bit valid;
    request_t request;
    longint accepted;
    int status;
    entry_t entry;
    int version;
    bit reported;
  } pending_t;

  request_t offers[$];
  bit presenting;
  request_t presented;
  logic [7:0] presented_id;
  pending_t pending[256];
  longint id_free_at[256];
  int outstanding_count;
  longint last_accept;
  int serial_next;
  int traffic;
  int offer_percent;
  int request_timeout;

  // Results of requests that carry a serial number
  int result_fetched[int];
  int result_status[int];
  entry_t result_entry[int];
  longint result_latency[int];
  longint result_accepted[int];

  // Response counts since the last core reset
  longint responses_sent;
  longint fetched_sent;
  longint corrected_sent;
  longint uncorrectable_sent;
  longint accepted_total;
  longint max_hit_latency;

  // Response ready policy
  int rsp_ready_percent;
  longint holdoff_until;
  bit previous_rsp_stalled;
  logic [47:0] previous_rsp_data;

  // Core reset state
  bit core_in_reset;
  longint reset_seen;
  longint release_seen;
  int reset_grace;
  int core_reset_count;
  real core_release_ns;
  bit junk_beats_in_reset;
  bit expect_quiet;
  bit ready_fell;
  longint stalled_cycles;

  function automatic request_t make_request(logic [1:0] op, logic [31:0] address, logic [21:0] value);
    request_t r;

    r.op = op;
    r.address = address;
    r.value = value;
    r.gap = 1;
    r.expect_fetched = -1;
    r.expect_latency = -1;
    r.tag_fault_allowed = 1'b0;
    r.serial = -1;
    return r;
  endfunction

  function automatic logic [21:0] random_value();
    logic [1:0] state;

    state = 2'(random.range(0, 2));
    return {state, 20'(random.next())};
  endfunction

  // Directed requests get a serial number so that tests can read their results
  function automatic int offer(logic [1:0] op, logic [31:0] address, logic [21:0] value, int gap = 1, int expect_fetched = -1, int expect_latency = -1);
    request_t r;

    r = make_request(op, address, value);
    r.gap = gap;
    r.expect_fetched = expect_fetched;
    r.expect_latency = expect_latency;
    r.serial = serial_next;
    serial_next++;
    offers.push_back(r);
    return r.serial;
  endfunction

  function automatic int lookup(logic [31:0] address, int gap = 1, int expect_fetched = -1);
    return offer(OP_LOOKUP, address, '0, gap, expect_fetched);
  endfunction

  function automatic int update(logic [31:0] address, int gap = 1, int expect_fetched = -1);
    return offer(OP_UPDATE, address, random_value(), gap, expect_fetched);
  endfunction

  function automatic int hint(logic [31:0] address, int gap = 1);
    return offer(OP_HINT, address, '0, gap);
  endfunction

  function automatic int free_id();
    int start;
    int id;

    start = random.range(0, 255);
    for (int i = 0; i < 256; i++) begin
      id = (start + i) % 256;
      if (!pending[id].valid && id_free_at[id] <= cycle)
        return id;
    end
    return -1;
  endfunction

  // Clear every expectation of the core domain
  function automatic void clear_core_state();
    for (int i = 0; i < 256; i++) begin
      pending[i].valid = 1'b0;
      id_free_at[i] = 0;
    end
    outstanding_count = 0;
    presenting = 1'b0;
    previous_rsp_stalled = 1'b0;
    responses_sent = 0;
    fetched_sent = 0;
    corrected_sent = 0;
    uncorrectable_sent = 0;
    model.reset();
    memory.reset();
  endfunction

  function automatic void present_next();
    request_t r;
    int id;

    // Generated requests go ahead of the extra requests of their burst
    if (offers.size() == 0 && traffic != TRAFFIC_NONE && random.chance(offer_percent)) begin
      r = generate_request();
      offers.push_front(r);
    end
    if (offers.size() == 0 || cycle < last_accept + offers[0].gap)
      return;
    r = offers[0];
    id = free_id();
    if (id < 0)
      return;
    void'(offers.pop_front());
    presenting = 1'b1;
    presented = r;
    presented_id = 8'(id);
  endfunction

  function automatic void accept_request();
    request_t r;
    int id;
    int status;
    entry_t entry;
    int version;
    line_record record;

    r = presented;
    id = int'(presented_id);
    presenting = 1'b0;
    if (trace)
      note($sformatf("accept id %0d op %0d address %h value %h", id, r.op, r.address, r.value));
    last_accept = cycle;
    accepted_total++;
    if (r.op == OP_LOOKUP || r.op == OP_UPDATE) begin
      version = model.access(r.op == OP_UPDATE, r.address, r.value, status, entry);
      pending[id].valid = 1'b1;
      pending[id].request = r;
      pending[id].accepted = cycle;
      pending[id].status = status;
      pending[id].entry = entry;
      pending[id].version = version;
      pending[id].reported = 1'b0;
      record = model.record(line_of(r.address));
      record.order.push_back(id);
      outstanding_count++;
    end else begin
      // A hint's id stays unused for a while, so that a stray response to it is caught
      id_free_at[id] = cycle + 300;
    end
  endfunction

  function automatic void check_response(logic [47:0] data);
    int id;
    pending_t p;
    line_record record;
    int position;
    bit fetched;
    longint latency;

    id = int'(data[47:40]);
    if (trace)
      note($sformatf("response %h", data));
    if (!pending[id].valid) begin
      fail($sformatf("response %h has id %0d, which no outstanding lookup or update has", data, id));
      return;
    end
    p = pending[id];
    pending[id].valid = 1'b0;
    outstanding_count--;
    record = model.record(line_of(p.request.address));

    // Order within a line
    position = -1;
    for (int i = 0; i < record.order.size(); i++)
      if (record.order[i] == id) begin
        position = i;
        break;
      end
    if (position != 0)
      fail($sformatf("id %0d (line %h) answered ahead of %0d earlier requests to its line", id, line_of(p.request.address), position));
    if (position >= 0)
      record.order.delete(position);

    // Fields
    fetched = data[9];
    if (data[39:38] != p.request.op)
      fail($sformatf("id %0d: op %0d, expected %0d", id, data[39:38], p.request.op));
    // A lookup whose way may hold a bad tag is answered either way
    if (p.request.tag_fault_allowed && data[37:36] == 2'd2 && data[35:10] == '0)
      ;
    else if (int'(data[37:36]) != p.status || data[35:10] != p.entry)
      fail($sformatf("id %0d (%s of %h, accepted in cycle %0d): status %0d entry %h, expected status %0d entry %h",
                     id, p.request.op == OP_UPDATE ? "update" : "lookup", p.request.address, p.accepted,
                     data[37:36], data[35:10], p.status, p.entry));
    if (data[8:7] != p.request.address[5:4] || data[6:3] != p.request.address[3:0])
      fail($sformatf("id %0d: bank %0d index %0d, expected %0d and %0d", id, data[8:7], data[6:3], p.request.address[5:4], p.request.address[3:0]));
    if (data[2:0] != 3'b000)
      fail($sformatf("id %0d: reserved bits %b", id, data[2:0]));

    // Fetched flag against the reads seen on the memory channel
    if (fetched) begin
      if (record.last_read_issue < 0 || record.last_read_issue <= record.last_hit_accept)
        fail($sformatf("id %0d (line %h): fetched set, but no read of the line was sent since its last hit", id, line_of(p.request.address)));
    end else begin
      if (record.last_read_done < 0)
        fail($sformatf("id %0d (line %h): fetched clear, but the line was not read from memory since reset", id, line_of(p.request.address)));
      if (p.accepted > record.last_hit_accept)
        record.last_hit_accept = p.accepted;
    end
    if (p.request.expect_fetched >= 0 && int'(fetched) != p.request.expect_fetched)
      fail($sformatf("id %0d (line %h): fetched %0d, expected %0d", id, line_of(p.request.address), fetched, p.request.expect_fetched));

    latency = cycle - p.accepted;
    if (p.request.expect_latency >= 0) begin
      if (latency != p.request.expect_latency)
        fail($sformatf("id %0d: hit answered in cycle %0d after acceptance, expected %0d", id, latency, p.request.expect_latency));
      if (latency > max_hit_latency)
        max_hit_latency = latency;
    end

    model.answer(line_of(p.request.address), p.version);
    responses_sent++;
    if (fetched)
      fetched_sent++;
    if (data[37:36] == 2'd1)
      corrected_sent++;
    if (data[37:36] == 2'd2)
      uncorrectable_sent++;
    if (p.request.serial >= 0) begin
      result_fetched[p.request.serial] = fetched;
      result_status[p.request.serial] = int'(data[37:36]);
      result_entry[p.request.serial] = data[35:10];
      result_latency[p.request.serial] = latency;
      result_accepted[p.request.serial] = p.accepted;
    end
  endfunction

  function automatic void collect_model_errors();
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
    while (memory.errors.size() > 0)
      fail(memory.errors.pop_front());
  endfunction

  function automatic void check_timeouts();
    for (int i = 0; i < 256; i++)
      if (pending[i].valid && !pending[i].reported && cycle - pending[i].accepted > request_timeout) begin
        pending[i].reported = 1'b1;
        fail($sformatf("id %0d (op %0d, address %h, accepted in cycle %0d) is still unanswered",
                       i, pending[i].request.op, pending[i].request.address, pending[i].accepted));
      end
  endfunction

  // One core cycle, at the falling edge: outputs are read, inputs for the next rising edge are driven
  function automatic void core_cycle();
    bit credit;
    bit beat_valid;
    logic [5:0] slot;
    bit beat;
    logic [255:0] data;
    bit rsp_ready;

    cycle++;

    // Core reset
    if (core_rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_seen = cycle;
        clear_core_state();
      end else if (cycle > reset_seen + reset_grace) begin
        if (trk_req_ready !== 1'b0 || trk_rsp_valid !== 1'b0 || mem_cmd_valid !== 1'b0 || mem_wr_valid !== 1'b0)
          fail($sformatf("core domain in reset, but ready %b response valid %b command %b write beat %b",
                         trk_req_ready, trk_rsp_valid, mem_cmd_valid, mem_wr_valid));
      end
      trk_rsp_ready = random.chance(50);
      mem_cmd_credit = 1'b0;
      // Read beats are ignored in reset
      mem_rd_valid = junk_beats_in_reset && random.chance(30);
      mem_rd_slot = 6'(random.next());
      mem_rd_beat = random.chance(50);
      mem_rd_data = {8{random.next()}};
      trk_req_valid = presenting;
      if (!presenting && offers.size() > 0) begin
        present_next();
        trk_req_valid = presenting;
      end
      trk_req_data = {presented.op, presented_id, presented.address, presented.value};
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 1'b0;
      release_seen = cycle;
      reset_grace = 0;
    end

    // Control outputs are never unknown once the reset has acted
    if ($isunknown({trk_req_ready, trk_rsp_valid, mem_cmd_valid, mem_wr_valid}))
      fail($sformatf("unknown control output: ready %b response valid %b command %b write beat %b",
                     trk_req_ready, trk_rsp_valid, mem_cmd_valid, mem_wr_valid));
    if (cycle < release_seen + 5 && trk_req_ready === 1'b1)
      fail($sformatf("trk_req_ready high %0d cycles after the core reset ended", cycle - release_seen));
    if (trk_req_ready !== 1'b1)
      ready_fell = 1'b1;

    // Memory channel
    if (mem_cmd_valid === 1'b1) begin
      if (expect_quiet)
        fail($sformatf("memory command for line %h while the block should be idle", mem_cmd_addr));
      if (trace)
        note($sformatf("memory %s line %h slot %0d", mem_cmd_write ? "write" : "read", mem_cmd_addr, mem_cmd_slot));
      if ($isunknown({mem_cmd_write, mem_cmd_addr, mem_cmd_slot}))
        fail($sformatf("memory command with unknown fields: write %b line %h slot %h", mem_cmd_write, mem_cmd_addr, mem_cmd_slot));
      else
        memory.command(cycle, mem_cmd_write, mem_cmd_addr, int'(mem_cmd_slot));
    end
    if (mem_wr_valid === 1'b1) begin
      if ($isunknown(mem_wr_data))
        fail("write beat with unknown data");
      memory.write_beat(cycle, mem_wr_data);
    end

    // Responses
    rsp_ready = cycle >= holdoff_until && random.chance(rsp_ready_percent);
    trk_rsp_ready = rsp_ready;
    if (previous_rsp_stalled && (trk_rsp_valid !== 1'b1 || trk_rsp_data !== previous_rsp_data))
      fail($sformatf("response %h withdrawn or changed before its transfer", previous_rsp_data));
    previous_rsp_stalled = trk_rsp_valid === 1'b1 && !rsp_ready;
    previous_rsp_data = trk_rsp_data;
    if (trk_rsp_valid === 1'b1 && expect_quiet)
      fail("response while the block should be idle");
    if (trk_rsp_valid === 1'b1 && rsp_ready) begin
      if ($isunknown(trk_rsp_data))
        fail($sformatf("response with unknown bits %h", trk_rsp_data));
      else
        check_response(trk_rsp_data);
    end

    // Requests
    if (!presenting)
      present_next();
    trk_req_valid = presenting;
    trk_req_data = {presented.op, presented_id, presented.address, presented.value};
    if (presenting && trk_req_ready !== 1'b1)
      stalled_cycles++;
    if (presenting && trk_req_ready === 1'b1)
      accept_request();

    // Memory inputs
    memory.drive(cycle, credit, beat_valid, slot, beat, data);
    mem_cmd_credit = credit;
    mem_rd_valid = beat_valid;
    mem_rd_slot = slot;
    mem_rd_beat = beat;
    mem_rd_data = data;
    if (trace && beat_valid)
      note($sformatf("memory beat %0d slot %0d", beat, slot));

    collect_model_errors();
    if (cycle % 64 == 0)
      check_timeouts();
  endfunction

  // The cycle work runs in one process, and tests wait for it to finish
  event cycle_done;
  bit started;

  always @(negedge core_clk)
    if (started) begin
      core_cycle();
      -> cycle_done;
    end

  task automatic step(int count = 1);
    repeat (count)
      @(cycle_done);
  endtask

  function automatic bit core_idle();
    return offers.size() == 0 && !presenting && outstanding_count == 0 && memory.outstanding() == 0;
  endfunction

  // Wait until every request is answered and the memory channel has settled
  task automatic drain(int limit = 20000, int settle = 60);
    longint start;
    int calm;

    traffic = TRAFFIC_NONE;
    start = cycle;
    calm = 0;
    while (calm < settle) begin
      step();
      calm = core_idle() ? calm + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("drain: %0d requests outstanding, %0d offers, %0d memory operations after %0d cycles",
                       outstanding_count, offers.size(), memory.outstanding(), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_answered(int serial, int limit = 20000);
    longint start;

    start = cycle;
    while (!result_status.exists(serial)) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("request %0d not answered after %0d cycles", serial, limit));
        finish_run();
      end
    end
  endtask

  task automatic set_memory(int latency_min, int latency_max, int credit_min = 2, int credit_max = 8);
    memory.latency_min = latency_min;
    memory.latency_max = latency_max;
    memory.credit_delay_min = credit_min;
    memory.credit_delay_max = credit_max;
  endtask

  function automatic int reads_of(line_t line);
    if (!memory.reads_of.exists(line))
      return 0;
    return memory.reads_of[line];
  endfunction

  function automatic int writes_of(line_t line);
    if (!memory.writes_of.exists(line))
      return 0;
    return memory.writes_of[line];
  endfunction

  function automatic void expect_equal(string what, longint actual, longint expected);
    if (actual != expected)
      fail($sformatf("%s: %0d, expected %0d", what, actual, expected));
  endfunction

  // Fresh lines: tags that no test has used
  logic [19:0] tag_next;

  function automatic logic [19:0] fresh_tag();
    tag_next++;
    return tag_next;
  endfunction

  function automatic logic [31:0] fresh_address(int bank, int set, int index = 0);
    return make_address(fresh_tag(), 6'(set), 2'(bank), 4'(index));
  endfunction

  // ---------------------------------------------------------------------------
  // Ring side
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [47:0] packet;
    int ticket;
    bit reset_core;
  } ring_offer_t;

  typedef struct {
    logic [47:0] packet;
    bit for_node;
    int ticket;
    bit counter;
    bit check_data;
    logic [31:0] data;
    int status;
    int reset_count;
    bit core_down;
    bit ambiguous;
    longint count_at_accept;
    bit clears;
    longint taken;
  } ring_expect_t;

  ring_offer_t ring_offers[$];
  ring_expect_t ring_expected[$];
  bit ring_presenting;
  ring_offer_t ring_presented;
  bit ring_in_reset;
  longint ring_cycles;
  longint ring_reset_seen;
  int ring_ready_percent;
  int ring_background_percent;
  bit previous_ring_stalled;
  logic [47:0] previous_ring_data;
  int ring_ticket_next;
  int ring_result_status[int];
  logic [31:0] ring_result_data[int];
  event core_reset_event;

  // Register model
  logic [31:0] control_value;
  logic [31:0] scratch_value;
  longint clear_low[2];
  longint clear_high[2];
  longint clear_accept[2];

  function automatic void assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_count++;
    control_value = 32'd1;
    scratch_value = 32'd0;
    for (int i = 0; i < 2; i++) begin
      clear_low[i] = 0;
      clear_high[i] = 0;
    end
  endfunction

  function automatic void release_core_reset();
    core_rst_n = 1'b1;
    core_release_ns = $realtime;
  endfunction

  // A ring write taken by the node is followed at once by a core reset
  real reset_offset_ns;

  always @(core_reset_event) begin
    #(RING_PERIOD_NS / 2.0 + reset_offset_ns);
    assert_core_reset();
  end

  function automatic longint counter_value(logic [7:0] register);
    case (register)
      REG_RESPONSES: return responses_sent;
      REG_FETCHED: return fetched_sent;
      REG_CORRECTED: return corrected_sent;
      default: return uncorrectable_sent;
    endcase
  endfunction

  function automatic bit is_counter(logic [7:0] register);
    return register == REG_RESPONSES || register == REG_FETCHED || register == REG_CORRECTED || register == REG_UNCORRECTABLE;
  endfunction

  function automatic void ring_accept();
    ring_expect_t e;
    logic [47:0] packet;
    logic [7:0] register;

    packet = ring_presented.packet;
    ring_presenting = 1'b0;
    e.packet = packet;
    e.ticket = ring_presented.ticket;
    e.for_node = !packet[47] && int'(packet[43:40]) == RING_NODE;
    e.counter = 1'b0;
    e.check_data = 1'b0;
    e.data = '0;
    e.status = 0;
    e.reset_count = core_reset_count;
    e.core_down = core_rst_n !== 1'b1;
    e.ambiguous = !e.core_down && $realtime < core_release_ns + RESET_SETTLE_NS;
    e.count_at_accept = 0;
    e.clears = 1'b0;
    e.taken = ring_cycles;
    register = packet[39:32];

    if (e.for_node) begin
      if (ring_presented.reset_core)
        -> core_reset_event;
      case (register)
        REG_ID: begin
          e.check_data = !packet[46];
          e.data = ID_VALUE;
        end
        REG_CONTROL: begin
          if (packet[46] && !e.core_down)
            control_value = packet[31:0];
          e.check_data = !packet[46];
          e.data = control_value;
        end
        REG_SCRATCH: begin
          if (packet[46] && !e.core_down)
            scratch_value = packet[31:0];
          e.check_data = !packet[46];
          e.data = scratch_value;
        end
        REG_RESPONSES, REG_FETCHED, REG_CORRECTED, REG_UNCORRECTABLE: begin
          e.counter = !packet[46];
          e.count_at_accept = counter_value(register);
          if (packet[46] && (register == REG_CORRECTED || register == REG_UNCORRECTABLE)) begin
            e.clears = 1'b1;
            clear_accept[register == REG_CORRECTED ? 0 : 1] = counter_value(register);
          end
        end
        default: begin
          e.status = 2;
          e.check_data = !packet[46];
          e.data = '0;
        end
      endcase
    end
    ring_expected.push_back(e);
  endfunction

  function automatic void ring_check_output(logic [47:0] packet);
    ring_expect_t e;
    int status;
    int which;
    longint low;
    longint high;
    longint value;

    if (ring_expected.size() == 0) begin
      fail($sformatf("ring packet %h with none expected", packet));
      return;
    end
    e = ring_expected.pop_front();
    if (!e.for_node) begin
      if (packet !== e.packet)
        fail($sformatf("ring packet %h passed on as %h", e.packet, packet));
      return;
    end

    status = int'(packet[45:44]);
    if (packet[47] !== 1'b1 || packet[46] !== e.packet[46] || packet[43:40] !== e.packet[43:40] || packet[39:32] !== e.packet[39:32])
      fail($sformatf("ring response %h does not match request %h", packet, e.packet));
    ring_result_status[e.ticket] = status;
    ring_result_data[e.ticket] = packet[31:0];
    if (status != 1 && ring_cycles - e.taken < RING_ANSWER_MIN_CYCLES)
      fail($sformatf("ring access %h answered with status %0d after %0d ring cycles, at least %0d expected",
                     e.packet, status, ring_cycles - e.taken, RING_ANSWER_MIN_CYCLES));

    // Core reset at or after the access
    if (e.core_down || core_reset_count != e.reset_count) begin
      if (status != 1)
        fail($sformatf("ring access %h during a core reset answered with status %0d, expected 1", e.packet, status));
      return;
    end
    if (e.ambiguous && status == 1)
      return;
    if (status != e.status) begin
      fail($sformatf("ring access %h answered with status %0d, expected %0d", e.packet, status, e.status));
      return;
    end
    if (e.check_data && packet[31:0] !== e.data)
      fail($sformatf("ring read of register %h returned %h, expected %h", e.packet[39:32], packet[31:0], e.data));
    if (e.clears) begin
      which = e.packet[39:32] == REG_CORRECTED ? 0 : 1;
      clear_low[which] = clear_accept[which];
      clear_high[which] = counter_value(e.packet[39:32]);
    end
    if (e.counter) begin
      low = e.count_at_accept;
      high = counter_value(e.packet[39:32]);
      if (e.packet[39:32] == REG_CORRECTED || e.packet[39:32] == REG_UNCORRECTABLE) begin
        which = e.packet[39:32] == REG_CORRECTED ? 0 : 1;
        low = low - clear_high[which];
        high = high - clear_low[which];
        if (low < 0)
          low = 0;
      end
      value = longint'(packet[31:0]);
      if (value < low || value > high)
        fail($sformatf("ring read of counter %h returned %0d, expected %0d to %0d", e.packet[39:32], value, low, high));
    end
  endfunction

  function automatic logic [47:0] background_packet();
    logic [3:0] node;

    node = 4'(random.range(0, 15));
    if (random.chance(50)) begin
      if (int'(node) == RING_NODE)
        node = node + 4'd1;
      return {1'b0, random.chance(50) ? 1'b1 : 1'b0, 2'b00, node, 8'(random.next()), random.next()};
    end
    return {1'b1, random.chance(50) ? 1'b1 : 1'b0, 2'(random.range(0, 2)), node, 8'(random.next()), random.next()};
  endfunction

  function automatic void ring_cycle();
    bit ready;

    ring_cycles++;
    if (ring_rst_n !== 1'b1) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_reset_seen = ring_cycles;
        // Packets inside the node are lost with the reset
        while (ring_expected.size() > 0) begin
          if (ring_expected[0].for_node)
            ring_result_status[ring_expected[0].ticket] = -1;
          void'(ring_expected.pop_front());
        end
        previous_ring_stalled = 1'b0;
      end else if (ring_cycles > ring_reset_seen + 1) begin
        if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)
          fail($sformatf("ring domain in reset, but ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
      end
      ring_out_ready = random.chance(50);
      if (!ring_presenting && ring_offers.size() > 0) begin
        ring_presented = ring_offers.pop_front();
        ring_presenting = 1'b1;
      end
      ring_in_valid = ring_presenting;
      ring_in_data = ring_presented.packet;
      return;
    end
    ring_in_reset = 1'b0;

    if ($isunknown({ring_in_ready, ring_out_valid}))
      fail($sformatf("unknown ring control output: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));

    // Output
    ready = random.chance(ring_ready_percent);
    ring_out_ready = ready;
    if (previous_ring_stalled && (ring_out_valid !== 1'b1 || ring_out_data !== previous_ring_data))
      fail($sformatf("ring packet %h withdrawn or changed before its transfer", previous_ring_data));
    previous_ring_stalled = ring_out_valid === 1'b1 && !ready;
    previous_ring_data = ring_out_data;
    if (ring_out_valid === 1'b1 && ready) begin
      if ($isunknown(ring_out_data))
        fail($sformatf("ring packet with unknown bits %h", ring_out_data));
      else
        ring_check_output(ring_out_data);
    end

    // Input
    if (!ring_presenting) begin
      if (ring_offers.size() > 0) begin
        ring_presented = ring_offers.pop_front();
        ring_presenting = 1'b1;
      end else if (random.chance(ring_background_percent)) begin
        ring_presented.packet = background_packet();
        ring_presented.ticket = -1;
        ring_presented.reset_core = 1'b0;
        ring_presenting = 1'b1;
      end
    end
    ring_in_valid = ring_presenting;
    ring_in_data = ring_presented.packet;
    if (ring_presenting && ring_in_ready === 1'b1)
      ring_accept();
  endfunction

  always @(negedge ring_clk)
    if (started)
      ring_cycle();

  function automatic int ring_send(bit write, logic [7:0] register, logic [31:0] data, bit reset_core = 1'b0);
    ring_offer_t o;

    o.packet = {1'b0, write, 2'b00, 4'(RING_NODE), register, data};
    o.ticket = ring_ticket_next;
    o.reset_core = reset_core;
    ring_ticket_next++;
    ring_offers.push_back(o);
    return o.ticket;
  endfunction

  task automatic ring_wait(int ticket, output int status, output logic [31:0] data);
    longint start;

    start = cycle;
    while (!ring_result_status.exists(ticket)) begin
      step();
      if (cycle - start > 4000) begin
        fail($sformatf("ring access %0d not answered", ticket));
        finish_run();
      end
    end
    status = ring_result_status[ticket];
    data = '0;
    if (ring_result_data.exists(ticket))
      data = ring_result_data[ticket];
  endtask

  // Accesses wait until the node surely sees that the core domain is out of reset
  task automatic ring_access(bit write, logic [7:0] register, logic [31:0] data, output int status, output logic [31:0] value);
    while (core_rst_n !== 1'b1 || $realtime < core_release_ns + RESET_SETTLE_NS)
      step();
    ring_wait(ring_send(write, register, data), status, value);
  endtask

  task automatic ring_write(logic [7:0] register, logic [31:0] data);
    int status;
    logic [31:0] value;

    ring_access(1'b1, register, data, status, value);
  endtask

  task automatic ring_read(logic [7:0] register, output logic [31:0] value);
    int status;

    ring_access(1'b0, register, '0, status, value);
  endtask

  // Every register against the bench's own counts, with the block idle
  task automatic check_registers();
    logic [31:0] value;

    ring_read(REG_ID, value);
    ring_read(REG_CONTROL, value);
    ring_read(REG_SCRATCH, value);
    ring_read(REG_RESPONSES, value);
    ring_read(REG_FETCHED, value);
    ring_read(REG_CORRECTED, value);
    ring_read(REG_UNCORRECTABLE, value);
    ring_write(REG_SCRATCH, random.next());
    ring_read(REG_SCRATCH, value);
  endtask

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  line_t working[$];
  line_t stream[$];
  line_t collide_lines[$];
  int stream_count;

  function automatic line_t new_stream_line();
    line_t line;
    int bank;
    int set;

    bank = stream_count % 4;
    set = ((stream_count / 4) % 16) * 4 + 1;
    line = {fresh_tag(), 6'(set), 2'(bank)};
    stream_count++;
    stream.push_back(line);
    if (stream.size() > 12)
      void'(stream.pop_front());
    return line;
  endfunction

  function automatic request_t generate_workload();
    int pick;
    line_t line;
    request_t r;
    request_t extra;
    int word;

    pick = random.range(0, 99);
    line = working[random.range(0, working.size() - 1)];
    if (pick < 48)
      return make_request(OP_LOOKUP, {line, 4'(random.range(0, 15))}, '0);
    if (pick < 72)
      return make_request(OP_UPDATE, {line, 4'(random.range(0, 15))}, random_value());
    if (pick < 76) begin
      // Back-to-back updates to one 64-bit word
      word = random.range(0, 7);
      r = make_request(OP_UPDATE, {line, 4'(2 * word)}, random_value());
      for (int i = random.range(1, 3); i > 0; i--) begin
        extra = make_request(i % 2 == 1 ? OP_UPDATE : OP_LOOKUP, {line, 4'(2 * word + random.range(0, 1))}, random_value());
        offers.push_back(extra);
      end
      return r;
    end
    if (pick < 82)
      return make_request(OP_HINT, {new_stream_line(), 4'd0}, '0);
    if (pick < 95 && stream.size() > 0) begin
      line = stream[random.range(0, stream.size() - 1)];
      return make_request(random.chance(50) ? OP_UPDATE : OP_LOOKUP, {line, 4'(random.range(0, 15))}, random_value());
    end
    if (pick < 99)
      return make_request(random.chance(60) ? OP_UPDATE : OP_LOOKUP, {new_stream_line(), 4'(random.range(0, 15))}, random_value());
    return make_request(OP_RESERVED, {line, 4'd0}, '0);
  endfunction

  function automatic request_t generate_collide();
    int pick;
    line_t line;
    int index;

    pick = random.range(0, 99);
    line = collide_lines[random.range(0, collide_lines.size() - 1)];
    index = random.chance(80) ? random.range(0, 3) : random.range(0, 15);
    if (pick < 38)
      return make_request(OP_LOOKUP, {line, 4'(index)}, '0);
    if (pick < 84)
      return make_request(OP_UPDATE, {line, 4'(index)}, random_value());
    if (pick < 96)
      return make_request(OP_HINT, {line, 4'(index)}, '0);
    return make_request(OP_RESERVED, {line, 4'(index)}, '0);
  endfunction

  function automatic request_t generate_request();
    if (traffic == TRAFFIC_COLLIDE)
      return generate_collide();
    return generate_workload();
  endfunction

  function automatic void build_working_set(int lines_per_bank);
    working.delete();
    for (int k = 0; k < 4 * lines_per_bank; k++)
      working.push_back({20'h00100 + 20'(k / 256), 6'((k / 4) % 64), 2'(k % 4)});
  endfunction

  function automatic void build_collide_set();
    collide_lines.delete();
    for (int k = 0; k < 6; k++)
      collide_lines.push_back({fresh_tag(), 6'd5, 2'd0});
    for (int k = 0; k < 3; k++)
      collide_lines.push_back({fresh_tag(), 6'd9, 2'd1});
    collide_lines.push_back({fresh_tag(), 6'd0, 2'd2});
    collide_lines.push_back({fresh_tag(), 6'd63, 2'd3});

    // Some entries start with one or two flipped bits in memory
    foreach (collide_lines[i])
      for (int e = 0; e < 16; e++) begin
        if (random.chance(15))
          memory.inject(collide_lines[i], e, 32'd1 << random.range(0, 31));
        else if (random.chance(5))
          memory.inject(collide_lines[i], e, (32'd1 << random.range(0, 15)) | (32'd1 << random.range(16, 31)));
      end
  endfunction

  // Bring lines into the cache with lookups
  task automatic preload(line_t lines[$]);
    foreach (lines[i])
      void'(lookup({lines[i], 4'(random.range(0, 15))}));
    drain();
  endtask

  task automatic run_traffic(int kind, int cycles, int percent = 100);
    traffic = kind;
    offer_percent = percent;
    step(cycles);
    traffic = TRAFFIC_NONE;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  `include "dir_tb_tests.svh"

  initial begin
    // Reset state of the bench
    started = 1'b0;
    stopping = 1'b0;
    trace = $test$plusargs("trace");
    errors = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ring_offset_ns = 3.3;
    void'($value$plusargs("ring_offset_ns=%f", ring_offset_ns));
    if (ring_offset_ns < 0.0 || ring_offset_ns >= RING_PERIOD_NS) begin
      fail($sformatf("ring clock offset %0.3f ns is outside 0 to %0.1f ns", ring_offset_ns, RING_PERIOD_NS));
      finish_run();
    end
    ring_offset_read = 1'b1;
    random = new(seed);
    memory = new(seed);
    model = new();
    model.memory = memory;
    memory.directory = model;
    tag_next = 20'h01000;
    stream_count = 0;
    serial_next = 0;
    offers.delete();
    presenting = 1'b0;
    presented = make_request(OP_LOOKUP, '0, '0);
    presented_id = '0;
    for (int i = 0; i < 256; i++) begin
      pending[i].valid = 1'b0;
      id_free_at[i] = 0;
    end
    outstanding_count = 0;
    last_accept = 0;
    traffic = TRAFFIC_NONE;
    offer_percent = 100;
    request_timeout = 20000;
    responses_sent = 0;
    fetched_sent = 0;
    corrected_sent = 0;
    uncorrectable_sent = 0;
    accepted_total = 0;
    max_hit_latency = 0;
    rsp_ready_percent = 100;
    holdoff_until = 0;
    previous_rsp_stalled = 1'b0;
    previous_rsp_data = '0;
    core_in_reset = 1'b0;
    reset_seen = 0;
    release_seen = -100;
    reset_grace = 4;
    core_reset_count = 0;
    core_release_ns = 0.0;
    junk_beats_in_reset = 1'b0;
    expect_quiet = 1'b0;
    ready_fell = 1'b0;
    stalled_cycles = 0;
    ring_presenting = 1'b0;
    ring_presented.packet = '0;
    ring_presented.ticket = -1;
    ring_presented.reset_core = 1'b0;
    ring_in_reset = 1'b0;
    ring_cycles = 0;
    ring_reset_seen = 0;
    ring_ready_percent = 80;
    ring_background_percent = 5;
    previous_ring_stalled = 1'b0;
    previous_ring_data = '0;
    ring_ticket_next = 0;
    control_value = 32'd1;
    scratch_value = 32'd0;
    reset_offset_ns = 1.0;
    for (int i = 0; i < 2; i++) begin
      clear_low[i] = 0;
      clear_high[i] = 0;
      clear_accept[i] = 0;
    end

    // Pins
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trk_req_valid = 1'b0;
    trk_req_data = '0;
    trk_rsp_ready = 1'b0;
    mem_cmd_credit = 1'b0;
    mem_rd_valid = 1'b0;
    mem_rd_slot = '0;
    mem_rd_beat = 1'b0;
    mem_rd_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    started = 1'b1;
    check_code_table();
    note($sformatf("test %s, seed %0d, core clock period %0.3f ns, ring clock offset %0.3f ns",
                   test_name, seed, period_ns, ring_offset_ns));

    // Both domains start in reset
    step(24);
    release_core_reset();
    ring_rst_n = 1'b1;
    step(40);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "idle": test_idle();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "backpressure": test_backpressure();
      "ecc": test_ecc();
      "review": test_review();
      "collide": test_collide();
      "models": test_models();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    check_registers();
    note($sformatf("%0d requests accepted, %0d responses since the last core reset, %0d memory reads, %0d memory writes",
                   accepted_total, responses_sent, memory.read_commands, memory.write_commands));
    finish_run();
  end

endmodule
