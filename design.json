{
  "top": "hymettus_cbf",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "hymettus_cbf_tb",
    "files": [
      "tb/hymettus_cbf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=impulse +seed=1",
      "+test=saturation +seed=1",
      "+test=page_window +seed=1",
      "+test=hops +seed=1",
      "+test=hops +seed=2",
      "+test=lanes +seed=1",
      "+test=resets +seed=1",
      "+test=reg_resets +seed=1",
      "+test=reg_ratios +seed=3",
      "+test=downlink +seed=1",
      "+test=registers +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hymettus_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hymettus_cbf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_output",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
