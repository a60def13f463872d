// Proof harness: the bank under its port rules, and with MUTANT a mutated copy beside it
module bank_proof (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         wake,
  input  logic         req_valid,
  input  logic [61:0]  req_data,
  input  logic         rsp_credit,
  input  logic         fill_credit,
  input  logic         fill_valid,
  input  logic [3:0]   fill_entry,
  input  logic         fill_beat,
  input  logic [255:0] fill_data,
  input  logic         victim_credit,
  input  logic [1:0]   tag_inject,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  input  logic         test_mode,
  input  logic [5:0]   tracked_set
);

  typedef struct packed {
    logic         req_credit;
    logic         rsp_valid;
    logic [42:0]  rsp_data;
    logic         fetch_valid;
    logic [29:0]  fetch_data;
    logic         fill_done;
    logic         victim_valid;
    logic [25:0]  victim_line;
    logic         victim_beat;
    logic [255:0] victim_data;
    logic [7:0]   scan_out;
  } outputs_t;

  outputs_t golden_ports;

  // Set whose tag words the macros keep: any set, the same for the whole run
  logic [5:0] tracked_before;

  always_ff @(posedge core_clk) begin
    tracked_before <= tracked_set;
  end

  always_comb begin
    if (u_ports.cycle != 2'd0) begin
      assume (tracked_set == tracked_before);
    end
  end

  dir_bank u_golden (
    .core_clk,
    .core_rst_n,
    .wake,
    .req_valid,
    .req_data,
    .req_credit  (golden_ports.req_credit),
    .rsp_valid   (golden_ports.rsp_valid),
    .rsp_data    (golden_ports.rsp_data),
    .rsp_credit,
    .fetch_valid (golden_ports.fetch_valid),
    .fetch_data  (golden_ports.fetch_data),
    .fill_credit,
    .fill_valid,
    .fill_entry,
    .fill_beat,
    .fill_data,
    .fill_done   (golden_ports.fill_done),
    .victim_valid(golden_ports.victim_valid),
    .victim_line (golden_ports.victim_line),
    .victim_beat (golden_ports.victim_beat),
    .victim_data (golden_ports.victim_data),
    .victim_credit,
    .tag_inject,
    .scan_en,
    .scan_in,
    .test_mode,
    .scan_out    (golden_ports.scan_out)
  );

  bank_ports u_ports (
    .core_clk,
    .core_rst_n,
    .wake,
    .req_valid,
    .req_credit  (golden_ports.req_credit),
    .rsp_valid   (golden_ports.rsp_valid),
    .rsp_credit,
    .fetch_valid (golden_ports.fetch_valid),
    .fetch_data  (golden_ports.fetch_data),
    .fill_credit,
    .fill_valid,
    .fill_entry,
    .fill_beat,
    .fill_done   (golden_ports.fill_done),
    .victim_valid(golden_ports.victim_valid),
    .victim_beat (golden_ports.victim_beat),
    .victim_credit,
    .scan_en,
    .test_mode
  );

`ifdef MUTANT
  outputs_t mutant_ports;

  dir_bank_mutant u_mutant (
    .core_clk,
    .core_rst_n,
    .wake,
    .req_valid,
    .req_data,
    .req_credit  (mutant_ports.req_credit),
    .rsp_valid   (mutant_ports.rsp_valid),
    .rsp_data    (mutant_ports.rsp_data),
    .rsp_credit,
    .fetch_valid (mutant_ports.fetch_valid),
    .fetch_data  (mutant_ports.fetch_data),
    .fill_credit,
    .fill_valid,
    .fill_entry,
    .fill_beat,
    .fill_data,
    .fill_done   (mutant_ports.fill_done),
    .victim_valid(mutant_ports.victim_valid),
    .victim_line (mutant_ports.victim_line),
    .victim_beat (mutant_ports.victim_beat),
    .victim_data (mutant_ports.victim_data),
    .victim_credit,
    .tag_inject,
    .scan_en,
    .scan_in,
    .test_mode,
    .scan_out    (mutant_ports.scan_out)
  );

  // Copies compared once out of reset, or from power-up for a mutant whose
  // change shows only in reset
  logic compared;

`ifdef FROM_POWER_UP
  assign compared = 1'b1;
`else
  assign compared = u_golden.u_invariants.running;
`endif

  // Ports
  always_comb begin
    if (compared) begin
      assert (mutant_ports == golden_ports);
    end
  end

  // The copies share their macros' free values (the words of untracked sets and
  // of the data macros), which stands for macros that hold the same words. That
  // holds while both copies send the same commands, which is checked here.
  for (genvar w = 0; w < 4; w++) begin : g_tag
    always_comb begin
      if (compared) begin
        assert (u_mutant.g_tag[w].u_tag.u_ram.ce_in == u_golden.g_tag[w].u_tag.u_ram.ce_in);
        if (u_golden.g_tag[w].u_tag.u_ram.ce_in) begin
          assert (u_mutant.g_tag[w].u_tag.u_ram.we_in == u_golden.g_tag[w].u_tag.u_ram.we_in);
          assert (u_mutant.g_tag[w].u_tag.u_ram.addr_in == u_golden.g_tag[w].u_tag.u_ram.addr_in);
          if (u_golden.g_tag[w].u_tag.u_ram.we_in) begin
            assert (u_mutant.g_tag[w].u_tag.u_ram.wd_in == u_golden.g_tag[w].u_tag.u_ram.wd_in);
          end
        end
      end
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_data
    always_comb begin
      if (compared) begin
        assert (u_mutant.g_data[m].u_data.u_ram.ce_in == u_golden.g_data[m].u_data.u_ram.ce_in);
        if (u_golden.g_data[m].u_data.u_ram.ce_in) begin
          assert (u_mutant.g_data[m].u_data.u_ram.we_in == u_golden.g_data[m].u_data.u_ram.we_in);
          assert (u_mutant.g_data[m].u_data.u_ram.addr_in == u_golden.g_data[m].u_data.u_ram.addr_in);
          if (u_golden.g_data[m].u_data.u_ram.we_in) begin
            assert (u_mutant.g_data[m].u_data.u_ram.wd_in == u_golden.g_data[m].u_data.u_ram.wd_in);
          end
        end
      end
    end
  end

  // The golden copy's invariants, proved on their own for a tracked set that
  // can be any set, so that these two hold for every set
  always_comb begin
    if (u_golden.u_invariants.running) begin
      assume (u_golden.u_invariants.bypass_covered);
      assume (!u_golden.u_invariants.chain_park_arm);
    end
  end
`endif

endmodule
