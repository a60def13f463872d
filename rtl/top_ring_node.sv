// Register ring node in the ring_clk domain. One packet buffer takes a packet from
// the ring. A packet for another node, or any response, is passed on unchanged. A
// request for this node is turned into its response in place: through the
// handshake with the core domain, or at once with status 1 while the core domain
// is in reset. A core reset seen while the handshake is pending also ends it with
// status 1.
module top_ring_node #(
  parameter int RING_NODE = 4
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_data,

  // Handshake with the core domain
  output logic        core_known_up,
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data
);

  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;

  logic        rst_n;
  logic        core_running_n;
  logic        core_running;
  logic [2:0]  acknowledge_seen;
  logic        accept;
  logic        held_valid;
  logic [47:0] held_packet;
  logic        local_request;
  logic        forward;
  logic        start;
  logic        refuse;
  logic        answer;
  logic [1:0]  age;
  logic        core_running_held;

  sync_reset u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .rst_n_sync(rst_n)
  );

  // Core reset as seen from the ring. The reset synchronizer catches even a short
  // core reset pulse, and the bit synchronizer behind it keeps its asynchronous
  // assertion away from our logic. It releases four ring edges after core_rst_n
  // rises, well after the core domain has left its own reset.
  sync_reset u_core_reset (
    .clk       (ring_clk),
    .rst_n     (core_rst_n),
    .rst_n_sync(core_running_n)
  );

  sync_bit u_core_running_sync (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    (core_running_n),
    .q    (core_running)
  );

  sync_bit u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    (access_acknowledge),
    .q    (acknowledge_seen[0])
  );

  // The answer waits two more edges after the acknowledge, so that a core reset
  // asserted before the acknowledge was sampled reaches core_running first
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      acknowledge_seen[2:1] <= 2'b00;
    end else begin
      acknowledge_seen[2:1] <= acknowledge_seen[1:0];
    end
  end

  assign accept = ring_in_valid && ring_in_ready;
  assign local_request = held_valid && !held_packet[47] && (held_packet[43:40] == 4'(RING_NODE));
  assign forward = held_valid && !local_request && (!ring_out_valid || ring_out_ready);

  // An access starts three edges after its packet was taken, so that a core reset
  // asserted in between has reached core_running and refuses it instead. It also
  // waits until the acknowledge of the last access has fallen.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      age <= 2'd0;
    end else if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  // The core domain arms itself once it sees core_known_up low and then high. We
  // start an access only after core_running has been high for two edges, by which
  // time the core domain has armed.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      core_running_held <= 1'b0;
    end else begin
      core_running_held <= core_running;
    end
  end

  assign core_known_up = core_running;
  assign start = local_request && !access_request && (age == 2'd3) && core_running && core_running_held && !(|acknowledge_seen);
  assign refuse = local_request && !core_running;
  assign answer = local_request && access_request && core_running && (&acknowledge_seen);

  // Packet buffer
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      held_valid <= accept || (held_valid && !forward);
      ring_in_ready <= !(accept || (held_valid && !forward));
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      held_packet <= ring_in_data;
    end else if (refuse) begin
      held_packet <= {1'b1, held_packet[46], STATUS_CORE_RESET, held_packet[43:32], held_packet[46] ? held_packet[31:0] : 32'd0};
    end else if (answer) begin
      held_packet <= {1'b1, held_packet[46], access_status, held_packet[43:32], access_read_data};
    end
  end

  // Request level. Address and data come straight from the held packet, which
  // does not change while the request is high
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      access_request <= 1'b0;
    end else if (refuse || answer) begin
      access_request <= 1'b0;
    end else if (start) begin
      access_request <= 1'b1;
    end
  end

  assign access_write = held_packet[46];
  assign access_address = held_packet[39:32];
  assign access_write_data = held_packet[31:0];

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward || (ring_out_valid && !ring_out_ready);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      ring_out_data <= held_packet;
    end
  end

endmodule
