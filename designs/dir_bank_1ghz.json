{
  "top": "dir_bank",
  "files": [
    "build/grade_1ghz/src/rtl/bank_pkg.sv",
    "build/grade_1ghz/src/rtl/clock_gate.sv",
    "build/grade_1ghz/src/rtl/sram_tag.sv",
    "build/grade_1ghz/src/rtl/sram_data.sv",
    "build/grade_1ghz/src/rtl/bank_ecc_decode.sv",
    "build/grade_1ghz/src/rtl/bank_ecc_encode.sv",
    "build/grade_1ghz/src/rtl/bank_line_state.sv",
    "build/grade_1ghz/src/rtl/bank_miss_table.sv",
    "build/grade_1ghz/src/rtl/bank_req_buffer.sv",
    "build/grade_1ghz/src/rtl/bank_retry_queue.sv",
    "build/grade_1ghz/src/rtl/bank_wait_ways.sv",
    "build/grade_1ghz/src/rtl/bank_write_buffer.sv",
    "build/grade_1ghz/src/rtl/dir_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dir_tb",
    "files": [
      "build/grade_1ghz/src/rtl/sync_bit.sv",
      "build/grade_1ghz/src/rtl/sync_reset.sv",
      "build/grade_1ghz/src/rtl/sram_line.sv",
      "build/grade_1ghz/src/rtl/top_counter.sv",
      "build/grade_1ghz/src/rtl/top_fifo.sv",
      "build/grade_1ghz/src/rtl/top_reset.sv",
      "build/grade_1ghz/src/rtl/top_steer.sv",
      "build/grade_1ghz/src/rtl/top_merge.sv",
      "build/grade_1ghz/src/rtl/top_registers.sv",
      "build/grade_1ghz/src/rtl/top_ring_node.sv",
      "build/grade_1ghz/src/rtl/top_line_buffer.sv",
      "build/grade_1ghz/src/rtl/top_mem_channel.sv",
      "build/grade_1ghz/src/rtl/dir_top.sv",
      "build/grade_1ghz/src/sim/fakeram7_64x28.sv",
      "build/grade_1ghz/src/sim/fakeram_256x64.sv",
      "build/grade_1ghz/src/sim/fakeram7_64x256.sv",
      "build/grade_1ghz/src/model/dir_ref_pkg.sv",
      "build/grade_1ghz/src/tb/dir_tb.sv"
    ],
    "inc": [
      "build/grade_1ghz/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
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
      "+test=models",
      "+test=changes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade_1ghz/src/model/dir_ref_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64"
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
