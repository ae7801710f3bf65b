{
  "top": "corydalis_ftb",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ftb_tb",
    "files": [
      "tb/ftb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=framing",
      "+test=swap",
      "+test=compute_reset",
      "+test=hclk_reset",
      "+test=overrun",
      "+test=saturate",
      "+test=short_reset",
      "+test=ahb",
      "+test=golden",
      "+test=sparse_ready"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ftb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_words_per_8192",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
