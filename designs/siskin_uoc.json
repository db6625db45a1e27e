{
  "top": "siskin_uoc",
  "files": [
    "rtl/uoc_pkg.sv",
    "rtl/uoc_clock_gate.sv",
    "rtl/uoc_line_ram.sv",
    "rtl/uoc_tag_entry.sv",
    "rtl/uoc_tag_read.sv",
    "rtl/uoc_tag_half.sv",
    "rtl/uoc_bank_match.sv",
    "rtl/uoc_bank.sv",
    "rtl/uoc_fill_frame.sv",
    "rtl/uoc_line_builder.sv",
    "rtl/uoc_line_select.sv",
    "rtl/uoc_packer.sv",
    "rtl/uoc_delivery.sv",
    "rtl/uoc_sync.sv",
    "rtl/uoc_reset_sync.sv",
    "rtl/uoc_sequencer.sv",
    "rtl/uoc_hit_queue.sv",
    "rtl/uoc_credit.sv",
    "rtl/uoc_grant.sv",
    "rtl/uoc_plru.sv",
    "rtl/uoc_inval_ctrl.sv",
    "rtl/uoc_reg_port.sv",
    "rtl/uoc_regs.sv",
    "rtl/siskin_uoc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "siskin_uoc_tb",
    "files": [
      "model/uoc_model.sv",
      "tb/uoc_bench_pkg.sv",
      "tb/siskin_uoc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=crossing",
      "+test=fills",
      "+test=races",
      "+test=frames",
      "+test=credits",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=regs +counters",
      "+test=random",
      "+test=sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/uoc_model.sv",
  "macros": [
    "uoc_bank",
    "uoc_delivery",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/siskin_uoc/config.mk",
    "sdc": [
      "constraints/siskin_uoc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
