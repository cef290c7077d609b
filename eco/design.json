{
  "top": "korat_shr",
  "files": [
    "build/rev1/src/rtl/shr_clock_gate.sv",
    "build/rev1/src/rtl/shr_sync.sv",
    "build/rev1/src/rtl/shr_reset_sync.sv",
    "build/rev1/src/rtl/shr_sram_2048x39.sv",
    "build/rev1/src/rtl/shr_sram_256x34.sv",
    "build/rev1/src/rtl/shr_sram_256x32.sv",
    "build/rev1/src/rtl/shr_sram_128x64.sv",
    "build/rev1/src/rtl/shr_delay.sv",
    "build/rev1/src/rtl/shr_input.sv",
    "build/rev1/src/rtl/shr_grid_finalize.sv",
    "build/rev1/src/rtl/shr_grid.sv",
    "build/rev1/src/rtl/shr_fetch_window.sv",
    "build/rev1/src/rtl/shr_fetch.sv",
    "build/rev1/src/rtl/shr_upsample.sv",
    "build/rev1/src/rtl/shr_gain.sv",
    "build/rev1/src/rtl/shr_gain_limit.sv",
    "build/rev1/src/rtl/shr_apply.sv",
    "build/rev1/src/rtl/shr_output.sv",
    "build/rev1/src/rtl/shr_ring.sv",
    "build/rev1/src/rtl/shr_regs.sv",
    "build/rev1/src/rtl/korat_shr.sv"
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
      "build/rev1/src/tb/korat_shr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rev1/src/tests/cases"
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
  "model": "build/rev1/src/model/korat_shr.py",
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
