{
  "top": "mlse_tile",
  "files": [
    "build/eco/src/rtl/backward_acs.v",
    "build/eco/src/rtl/branch_precompute.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/forward_acs.v",
    "build/eco/src/rtl/llr_chain.v",
    "build/eco/src/rtl/llr_scale.v",
    "build/eco/src/rtl/llr_unit.v",
    "build/eco/src/rtl/metric_store.v",
    "build/eco/src/rtl/mlse_tile.v",
    "build/eco/src/rtl/reversal_buffer.v",
    "build/eco/src/rtl/sample_chain.v",
    "build/eco/src/rtl/sample_store.v",
    "build/eco/src/rtl/tail_store.v",
    "build/eco/src/rtl/tap_control.v",
    "build/eco/src/rtl/tile_sequencer.v"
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
    "instance": "dut.gen_tile[0].u_tile",
    "files": [
      "build/eco/src/rtl/mlse_top.v",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mlse_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
