{
  "top": "mlse_tile",
  "files": [
    "rtl/backward_acs.v",
    "rtl/branch_precompute.v",
    "rtl/clock_gate.v",
    "rtl/forward_acs.v",
    "rtl/llr_chain.v",
    "rtl/llr_scale.v",
    "rtl/llr_unit.v",
    "rtl/metric_store.v",
    "rtl/mlse_tile.v",
    "rtl/reversal_buffer.v",
    "rtl/sample_chain.v",
    "rtl/sample_store.v",
    "rtl/tail_store.v",
    "rtl/tap_control.v",
    "rtl/tile_sequencer.v"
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
      "rtl/mlse_top.v",
      "model/mlse_model.sv",
      "tb/mlse_tb_pkg.sv",
      "tb/mlse_tb.sv"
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
  "model": "model/mlse_model.sv",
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
