{
  "top": "flow_stitcher",
  "files": [
    "rtl/fs_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/tap_capture.sv",
    "rtl/async_fifo.sv",
    "rtl/reorder_buffer.sv",
    "rtl/ts_merge.sv",
    "rtl/flow_hash.sv",
    "rtl/key_table.sv",
    "rtl/conn_update.sv",
    "rtl/record_out.sv",
    "rtl/ring_node.sv",
    "rtl/control_regs.sv",
    "rtl/pass_through.sv",
    "rtl/flow_stitcher.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "tapa_fclk",
      "period_ns": 1.59984,
      "target_ns": 1.59984
    },
    {
      "port": "tapb_fclk",
      "period_ns": 1.59984,
      "target_ns": 1.59984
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
      "port": "tapa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tapb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flow_stitcher_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/flow_stitcher_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=forwarding",
      "+test=cm",
      "+test=psn",
      "+test=skew",
      "+test=flush",
      "+test=reset_tap",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=backpressure +carry",
      "+test=lanes_and_ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/flow_stitcher_tb.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_rate_milli",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
