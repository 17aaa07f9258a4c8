{
  "top": "cdr_top",
  "files": [
    "rtl/lib/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdr_top_tb",
    "files": [
      "tb/cdr_top_tb_pkg.sv",
      "tb/cdr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "macros": [
    "cdr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdr_top/config.mk",
    "sdc": [
      "constraints/cdr_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
