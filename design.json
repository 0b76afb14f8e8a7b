{
  "top": "uoc_top",
  "files": [
    "rtl/uoc_pkg.sv",
    "rtl/uoc_clock_gate.sv",
    "rtl/uoc_sram_64x256.sv",
    "rtl/uoc_sram_256x128.sv",
    "rtl/uoc_sram_256x64.sv",
    "rtl/uoc_sram_256x32.sv",
    "rtl/uoc_write_buffer.sv",
    "rtl/uoc_bank.sv",
    "rtl/uoc_line_table.sv",
    "rtl/uoc_train_merge.sv",
    "rtl/uoc_train.sv",
    "rtl/uoc_top_reset.sv",
    "rtl/uoc_top_config.sv",
    "rtl/uoc_top_lookup.sv",
    "rtl/uoc_top_fill.sv",
    "rtl/uoc_top_update.sv",
    "rtl/uoc_top_steer.sv",
    "rtl/uoc_top_ops_queue.sv",
    "rtl/uoc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "uoc_tb",
    "files": [
      "tb/uoc_model.sv",
      "tb/uoc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fill_config",
      "+test=sets",
      "+test=reset",
      "+test=overflow",
      "+test=hazards",
      "+test=short_lines",
      "+test=confidence",
      "+test=hot_lines"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/uoc_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "uoc_bank",
    "uoc_train"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/uoc_top/settings.mk",
    "sdc": [
      "constraints/uoc_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
