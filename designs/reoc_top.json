{
  "top": "reoc_top",
  "files": [
    "rtl/common/*.v",
    "rtl/part/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9433,
      "target_ns": 0.9433
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "reoc_tb",
    "files": [
      "tb/reoc_model_pkg.sv",
      "tb/reoc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_desc.hex",
      "tests/cases/model_params.hex",
      "tests/cases/model_expect.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=packets",
      "+test=commit_swap",
      "+test=carrier_edge",
      "+test=periodicity",
      "+test=strobe_spacing",
      "+test=passes",
      "+test=registers",
      "+test=model_replay",
      "+test=first_cycle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/reoc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "reoc_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/reoc_top/config.mk",
    "sdc": [
      "constraints/reoc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
