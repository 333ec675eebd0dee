{
  "top": "mlse_top",
  "files": [
    "build/eco/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mlse_tb",
    "files": [
      "build/eco/src/model/mlse_model.sv",
      "build/eco/src/tb/mlse_tb_pkg.sv",
      "build/eco/src/tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/scale_table.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=config",
      "+test=saturation",
      "+test=overrun",
      "+test=reset",
      "+test=random +seed=2",
      "+test=scale",
      "+test=scale_overlap",
      "+test=scale_hold",
      "+test=scale_reset",
      "+test=scale_table"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/mlse_model.sv",
  "macros": [
    "mlse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/mlse_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_56_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
