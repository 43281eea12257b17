{
  "top": "dispatch",
  "files": [
    "build/eco/rtl/gimli_pkg.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/ring_station.sv",
    "build/eco/rtl/table_port.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/dispatch.sv",
    "build/eco/rtl/dispatch_lane.sv",
    "build/eco/rtl/dispatch_reorder_buffer.sv"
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
      "build/eco/rtl/gimli_lpm.sv",
      "build/eco/rtl/ring_control.sv",
      "build/eco/rtl/spine_credit_station.sv",
      "build/eco/rtl/spine_request_station.sv",
      "build/eco/rtl/spine_response_station.sv",
      "build/eco/rtl/sram_128x64.sv",
      "build/eco/rtl/sram_256x64.sv",
      "build/eco/rtl/walker.sv",
      "build/eco/rtl/walker_arbiter.sv",
      "build/eco/rtl/walker_clock_enable.sv",
      "build/eco/rtl/walker_credit.sv",
      "build/eco/rtl/walker_level.sv",
      "build/eco/rtl/walker_popcount.sv",
      "build/eco/rtl/walker_queue.sv",
      "build/eco/rtl/walker_result.sv",
      "build/eco/rtl/walker_write.sv",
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
      "+test=reset_overlap",
      "+test=hot_subtree"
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
