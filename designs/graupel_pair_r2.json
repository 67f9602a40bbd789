{
  "top": "graupel_pair",
  "files": [
    "build/r20/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "graupel_pte",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "bench": {
    "top": "graupel_pair_tb",
    "files": [
      "build/r20/tb/pte_model_pkg.sv",
      "build/r20/tb/graupel_pair_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=chain +seed=1",
      "+test=chain +seed=2",
      "+test=workload",
      "+test=stall",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reg_reset",
      "+test=release",
      "+test=shapes +seed=1",
      "+test=shapes +seed=2",
      "+test=test_mode",
      "+test=turns",
      "+test=clipped"
    ]
  },
  "spec": "build/r20/doc/interface.rst",
  "model": "build/r20/tb/pte_model_pkg.sv",
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}