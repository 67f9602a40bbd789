{
  "top": "graupel_pair",
  "files": [
    "build/r30/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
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
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "graupel_pte"
  ],
  "bench": {
    "top": "graupel_pair_tb",
    "files": [
      "build/r30/tb/pte_model_pkg.sv",
      "build/r30/tb/graupel_pair_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=chain +seed=1 +period_ns=6.666",
      "+test=chain +seed=2 +period_ns=6.666",
      "+test=workload +period_ns=6.666",
      "+test=stall +period_ns=6.666",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+3 +period_ns=6.666",
      "+test=reg_reset +period_ns=6.666",
      "+test=release +period_ns=6.666",
      "+test=shapes +seed=1 +period_ns=6.666",
      "+test=shapes +seed=2 +period_ns=6.666",
      "+test=test_mode +period_ns=6.666",
      "+test=turns +period_ns=6.666",
      "+test=clipped +period_ns=6.666"
    ]
  },
  "spec": "build/r30/doc/interface.rst",
  "model": "build/r30/tb/pte_model_pkg.sv",
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
