{
  "top": "pombal_btb",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_way.sv",
    "rtl/way_array.sv",
    "rtl/request_filter.sv",
    "rtl/region_steering.sv",
    "rtl/array_scheduler.sv",
    "rtl/tag_compare.sv",
    "rtl/install_filter.sv",
    "rtl/staging_buffer.sv",
    "rtl/install_picker.sv",
    "rtl/writeback_queue.sv",
    "rtl/control_registers.sv",
    "rtl/apb_bridge.sv",
    "rtl/pombal_btb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.072,
      "target_ns": 1.072
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pombal_btb_tb",
    "files": [
      "tb/pombal_btb_checker.sv",
      "tb/pombal_btb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=resets",
      "+test=apb",
      "+test=writeback",
      "+test=busy",
      "+test=parity",
      "+test=review",
      "+test=filters",
      "+test=refresh"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pombal_btb_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
