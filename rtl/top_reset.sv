// Core reset: synchronizer, hold count and the banks' reset flops
module top_reset #(
  parameter int HOLD_CYCLES = 4
) (
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       rst_n,
  output logic [3:0] bank_rst_n
);

  logic       released_n;
  logic       held_n;
  logic [2:0] hold_count;

  sync_reset u_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst_n_sync(released_n)
  );

  // Every root gate is open while rst_n is low. The count keeps rst_n low for
  // HOLD_CYCLES more edges after the synchronizer releases, so that flops behind
  // the gates see at least that many reset edges.
  always_ff @(posedge core_clk) begin
    if (!released_n) begin
      hold_count <= '0;
      held_n <= 1'b0;
    end else begin
      if (hold_count != 3'(HOLD_CYCLES)) begin
        hold_count <= hold_count + 1'b1;
      end
      held_n <= (hold_count == 3'(HOLD_CYCLES));
    end
  end

  // The synchronizer's output joins in so that the first edge after core_rst_n
  // falls already resets every port flop, and no transfer is taken after it.
  assign rst_n = held_n && released_n;

  // Bank resets, one flop per bank near its clock pin
  always_ff @(posedge core_clk) begin
    bank_rst_n <= {4{rst_n}};
  end

endmodule
