{
  "top": "reoc_part",
  "files": [
    "rtl/common/reoc_sram_256x128.v",
    "rtl/common/reoc_sram_256x64.v",
    "rtl/common/reoc_clock_gate.v",
    "rtl/part/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9433,
      "target_ns": 0.9433
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "reoc_tb",
    "files": [
      "rtl/common/reoc_sync2.v",
      "rtl/common/reoc_reset_sync.v",
      "rtl/top/*.v",
      "tb/reoc_model_pkg.sv",
      "tb/reoc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_desc.hex",
      "tests/cases/model_params.hex",
      "tests/cases/model_expect.hex"
    ],
    "instance": "dut.gen_carrier[0].u_part",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/reoc_part/config.mk",
    "sdc": [
      "constraints/reoc_part.func.sdc"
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
