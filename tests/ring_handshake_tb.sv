// Register-access handshake held stable across the crossing, in dir_tb's runs
`timescale 1ns / 1ps

// The ring side must hold address, write flag and write data while
// access_request is high, and the core side its status and read data while
// access_acknowledge is high (Etesian-DIR specification, Register ring node).
// Like the gate check this looks inside dut, so it runs on the RTL only.
module ring_handshake_tb;

  dir_tb bench ();

  logic request;
  logic [40:0] request_fields;
  logic acknowledge;
  logic [33:0] answer;
  longint accesses;
  longint request_edges;
  longint acknowledge_edges;
  int failures;

  assign request = bench.dut.access_request;
  assign request_fields = {bench.dut.access_write, bench.dut.access_address, bench.dut.access_write_data};
  assign acknowledge = bench.dut.access_acknowledge;
  assign answer = {bench.dut.access_status, bench.dut.access_read_data};

  // Ring side
  request_held: assert property (@(posedge bench.ring_clk) request && $past(request) |-> $stable(request_fields))
    else begin
      failures++;
      $error("ring handshake: write %b address %h write data %h became %b %h %h while access_request was high",
             $past(request_fields[40]), $past(request_fields[39:32]), $past(request_fields[31:0]),
             $sampled(request_fields[40]), $sampled(request_fields[39:32]), $sampled(request_fields[31:0]));
    end

  // Core side
  answer_held: assert property (@(posedge bench.core_clk) acknowledge && $past(acknowledge) |-> $stable(answer))
    else begin
      failures++;
      $error("ring handshake: status %0d read data %h became %0d %h while access_acknowledge was high",
             $past(answer[33:32]), $past(answer[31:0]), $sampled(answer[33:32]), $sampled(answer[31:0]));
    end

  // Counts, so that a run in which neither hold was ever tested fails
  logic request_before;
  logic acknowledge_before;

  always @(posedge bench.ring_clk) begin
    if (request === 1'b1 && request_before === 1'b1)
      request_edges++;
    if (request === 1'b1 && request_before !== 1'b1)
      accesses++;
    request_before <= request;
  end

  always @(posedge bench.core_clk) begin
    if (acknowledge === 1'b1 && acknowledge_before === 1'b1)
      acknowledge_edges++;
    acknowledge_before <= acknowledge;
  end

  final begin
    if (request_edges == 0 || acknowledge_edges == 0 || failures != 0 || bench.errors != 0) begin
      $error("ring handshake: %0d accesses, %0d ring edges and %0d core edges checked, %0d failures, %0d bench errors",
             accesses, request_edges, acknowledge_edges, failures, bench.errors);
      $display("RING HANDSHAKE FAIL");
    end else begin
      $display("RING HANDSHAKE PASS (%0d accesses, %0d ring edges and %0d core edges checked)",
               accesses, request_edges, acknowledge_edges);
    end
  end

endmodule
