{
  "top": "cdr_tile",
  "files": [
    "rtl/lib/*.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    }
  ],
  "reset": {
    "port": "tile_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "cdr_top_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/cdr_top_tb_pkg.sv",
      "tb/cdr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=bubbles",
      "+test=saturation",
      "+test=classes",
      "+test=balanced",
      "+test=carry",
      "+test=registers",
      "+test=dsp_reset",
      "+test=dsp_reset_short",
      "+test=apb_reset",
      "+test=apb_reset_slow",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cdr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdr_tile/config.mk",
    "sdc": [
      "constraints/cdr_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
