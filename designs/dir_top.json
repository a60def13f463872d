{
  "top": "dir_top",
  "files": [
    "rtl/bank_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/sram_tag.sv",
    "rtl/sram_data.sv",
    "rtl/sram_line.sv",
    "rtl/bank_ecc_decode.sv",
    "rtl/bank_ecc_encode.sv",
    "rtl/bank_line_state.sv",
    "rtl/bank_miss_table.sv",
    "rtl/bank_req_buffer.sv",
    "rtl/bank_retry_queue.sv",
    "rtl/bank_write_buffer.sv",
    "rtl/dir_bank.sv",
    "rtl/top_counter.sv",
    "rtl/top_fifo.sv",
    "rtl/top_reset.sv",
    "rtl/top_steer.sv",
    "rtl/top_merge.sv",
    "rtl/top_registers.sv",
    "rtl/top_ring_node.sv",
    "rtl/top_line_buffer.sv",
    "rtl/top_mem_channel.sv",
    "rtl/dir_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dir_tb",
    "files": [
      "sim/fakeram7_64x28.sv",
      "sim/fakeram_256x64.sv",
      "sim/fakeram7_64x256.sv",
      "model/dir_ref_pkg.sv",
      "tb/dir_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=ecc",
      "+test=review",
      "+test=collide +seed=1",
      "+test=collide +seed=2",
      "+test=collide +seed=3",
      "+test=models"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dir_ref_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram7_64x256",
    "dir_bank"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_accepted_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
