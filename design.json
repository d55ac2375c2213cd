{
  "top": "mondego_dec",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_b",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mondego_dec_tb",
    "files": [
      "tb/mondego_dec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=wide",
      "+test=narrow",
      "+test=switch +seed=1",
      "+test=switch +seed=2",
      "+test=resets +seed=3",
      "+test=ring +seed=4",
      "+test=stopped",
      "+test=scan",
      "+test=config +seed=5",
      "+test=hold_tune +seed=6",
      "+test=mux_race +seed=7",
      "+test=stale_access +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mondego_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/mondego_dec/config.mk",
    "sdc": [
      "constraints/mondego_dec_wide.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wide_cycles_per_output",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
