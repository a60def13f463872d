// Register file in the core domain and the core half of the ring handshake. The
// ring node raises access_request with address and data held. We perform the
// access once the synchronized request is seen, keep the answer in held flops and
// raise access_acknowledge until the request falls. After a core reset we take no
// access until the ring node has shown that it saw the reset, so that an access
// it took before the reset is never performed.
module top_registers (
  input  logic            core_clk,
  input  logic            test_mode,
  input  logic            rst_n,

  // Ring handshake, address and data from ring-domain flops
  input  logic            core_known_up,
  input  logic            access_request,
  input  logic            access_write,
  input  logic [7:0]      access_address,
  input  logic [31:0]     access_write_data,
  output logic            access_acknowledge,
  output logic [1:0]      access_status,
  output logic [31:0]     access_read_data,

  // Responses leaving at the tracker port
  input  logic            response_sent,
  input  logic [1:0]      response_status,
  input  logic            response_fetched,

  output logic            hints_enabled,
  output logic [3:0][1:0] tag_inject
);

  localparam logic [31:0] ID_VALUE = 32'h4544_4952;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  logic        request_seen;
  logic        known_up_seen;
  logic [1:0]  arming;
  logic        armed;
  logic        perform;
  logic        register_clk;
  logic [2:0]  control;
  logic [31:0] scratch;
  logic [31:0] responses;
  logic [31:0] fetched;
  logic [31:0] corrected;
  logic [31:0] uncorrectable;
  logic [31:0] read_value;
  logic [1:0]  read_status;
  logic        write_control;
  logic        write_scratch;
  logic        clear_corrected;
  logic        clear_uncorrectable;
  logic        counted;
  logic [1:0]  counted_status;
  logic        counted_fetched;

  localparam logic [1:0] ARM_WAIT_DOWN = 2'd0;
  localparam logic [1:0] ARM_WAIT_UP = 2'd1;
  localparam logic [1:0] ARM_READY = 2'd2;

  // Neither synchronizer is reset with the core domain, because what they carry
  // across a core reset is exactly what the arming below needs.
  sync_bit u_request_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (access_request),
    .q    (request_seen)
  );

  sync_bit u_known_up_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (core_known_up),
    .q    (known_up_seen)
  );

  // Arming: the ring's view of the core goes down and comes up again, and no
  // request is pending
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      arming <= ARM_WAIT_DOWN;
    end else if (arming == ARM_WAIT_DOWN && !known_up_seen) begin
      arming <= ARM_WAIT_UP;
    end else if (arming == ARM_WAIT_UP && known_up_seen && !request_seen) begin
      arming <= ARM_READY;
    end
  end

  assign armed = (arming == ARM_READY);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      access_acknowledge <= 1'b0;
    end else if (perform) begin
      access_acknowledge <= 1'b1;
    end else if (!request_seen) begin
      access_acknowledge <= 1'b0;
    end
  end

  assign perform = armed && request_seen && !access_acknowledge;

  // Read decode
  always_comb begin
    read_status = STATUS_OK;
    read_value = '0;
    case (access_address)
      8'h00: read_value = ID_VALUE;
      8'h04: read_value = {29'd0, control};
      8'h08: read_value = scratch;
      8'h0c: read_value = responses;
      8'h10: read_value = fetched;
      8'h14: read_value = corrected;
      8'h18: read_value = uncorrectable;
      default: read_status = STATUS_NO_REGISTER;
    endcase
  end

  assign write_control = perform && access_write && (access_address == 8'h04);
  assign write_scratch = perform && access_write && (access_address == 8'h08);
  assign clear_corrected = perform && access_write && (access_address == 8'h14);
  assign clear_uncorrectable = perform && access_write && (access_address == 8'h18);

  clock_gate u_register_gate (
    .clk        (core_clk),
    .enable     (perform || response_sent || counted || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (register_clk)
  );

  // Counters take the response one cycle after it leaves, off the port's input path
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      counted <= 1'b0;
    end else begin
      counted <= response_sent;
    end
  end

  always_ff @(posedge register_clk) begin
    counted_status <= response_status;
    counted_fetched <= response_fetched;
  end

  // Answer held for the ring domain. It is not reset, so that a core reset never
  // changes it while the ring samples it
  always_ff @(posedge register_clk) begin
    if (perform) begin
      access_status <= read_status;
      access_read_data <= access_write ? access_write_data : read_value;
    end
  end

  // Writable registers
  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      control <= 3'b001;
      scratch <= '0;
      tag_inject <= '0;
    end else begin
      if (write_control) begin
        control <= access_write_data[2:0];
        tag_inject <= {4{access_write_data[2:1]}};
      end
      if (write_scratch) begin
        scratch <= access_write_data;
      end
    end
  end

  assign hints_enabled = control[0];

  // Response counters, where a clear and a count in one cycle leave the count
  top_counter u_responses (
    .clk  (register_clk),
    .rst_n(rst_n),
    .count(counted),
    .clear(1'b0),
    .value(responses)
  );

  top_counter u_fetched (
    .clk  (register_clk),
    .rst_n(rst_n),
    .count(counted && counted_fetched),
    .clear(1'b0),
    .value(fetched)
  );

  top_counter u_corrected (
    .clk  (register_clk),
    .rst_n(rst_n),
    .count(counted && (counted_status == 2'd1)),
    .clear(clear_corrected),
    .value(corrected)
  );

  top_counter u_uncorrectable (
    .clk  (register_clk),
    .rst_n(rst_n),
    .count(counted && (counted_status == 2'd2)),
    .clear(clear_uncorrectable),
    .value(uncorrectable)
  );

endmodule
