{
  "top": "korat_shr",
  "files": [
    "rtl/shr_clock_gate.sv",
    "rtl/shr_sync.sv",
    "rtl/shr_reset_sync.sv",
    "rtl/shr_sram_2048x39.sv",
    "rtl/shr_sram_256x34.sv",
    "rtl/shr_sram_256x32.sv",
    "rtl/shr_sram_128x64.sv",
    "rtl/shr_delay.sv",
    "rtl/shr_input.sv",
    "rtl/shr_grid_finalize.sv",
    "rtl/shr_grid.sv",
    "rtl/shr_fetch_window.sv",
    "rtl/shr_fetch.sv",
    "rtl/shr_upsample.sv",
    "rtl/shr_gain.sv",
    "rtl/shr_gain_limit.sv",
    "rtl/shr_apply.sv",
    "rtl/shr_output.sv",
    "rtl/shr_ring.sv",
    "rtl/shr_regs.sv",
    "rtl/korat_shr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rng_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rng_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "korat_shr_tb",
    "files": [
      "tb/korat_shr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=grid",
      "+test=wide",
      "+test=tall",
      "+test=commit",
      "+test=table_pause +seed=3",
      "+test=errors",
      "+test=reset_core +seed=4",
      "+test=reset_ring +seed=5",
      "+test=reset_both +seed=6",
      "+test=ring +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/korat_shr.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/korat_shr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
