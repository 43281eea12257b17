{
  "top": "dispatch",
  "files": [
    "rtl/gimli_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/ring_station.sv",
    "rtl/table_port.sv",
    "rtl/sram_256x32.sv",
    "rtl/dispatch.sv",
    "rtl/dispatch_lane.sv",
    "rtl/dispatch_reorder_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "gimli_lpm_tb",
    "files": [
      "rtl/gimli_lpm.sv",
      "rtl/ring_control.sv",
      "rtl/spine_credit_station.sv",
      "rtl/spine_request_station.sv",
      "rtl/spine_response_station.sv",
      "rtl/sram_128x64.sv",
      "rtl/sram_256x64.sv",
      "rtl/walker.sv",
      "rtl/walker_arbiter.sv",
      "rtl/walker_clock_enable.sv",
      "rtl/walker_credit.sv",
      "rtl/walker_level.sv",
      "rtl/walker_popcount.sv",
      "rtl/walker_queue.sv",
      "rtl/walker_result.sv",
      "rtl/walker_write.sv",
      "tb/gimli_lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_dispatch",
    "plusargs": [
      "+test=workload",
      "+test=uniform3",
      "+test=backpressure",
      "+test=rewrite",
      "+test=idle_gaps",
      "+test=idle_load",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=full256",
      "+test=ring",
      "+test=reset_overlap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gimli_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dispatch/setup.tcl",
    "sdc": [
      "constraints/dispatch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
