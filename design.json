{
  "top": "herbarium_dqp",
  "files": [
    "rtl/dqp_pkg.sv",
    "rtl/dqp_clock_gate.sv",
    "rtl/dqp_reset_sync.sv",
    "rtl/dqp_sram_256x64.sv",
    "rtl/dqp_sram_32x46.sv",
    "rtl/dqp_sram_64x256.sv",
    "rtl/dqp_mbist.sv",
    "rtl/dqp_lite.sv",
    "rtl/dqp_regs.sv",
    "rtl/dqp_queue_state.sv",
    "rtl/dqp_enqueue.sv",
    "rtl/dqp_bank.sv",
    "rtl/dqp_select.sv",
    "rtl/dqp_gather.sv",
    "rtl/dqp_burst.sv",
    "rtl/dqp_context.sv",
    "rtl/dqp_ring_writer.sv",
    "rtl/herbarium_dqp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lite_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "herbarium_dqp_tb",
    "files": [
      "sim/macros/dqp_macro_ctl_pkg.sv",
      "tb/dqp_ref_model.sv",
      "tb/dqp_fabric_model.sv",
      "tb/herbarium_dqp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=select",
      "+test=bist",
      "+test=bist_fault",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=bresp",
      "+test=credit",
      "+test=backpressure",
      "+test=queues",
      "+test=candidates",
      "+test=bist_race"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dqp_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}