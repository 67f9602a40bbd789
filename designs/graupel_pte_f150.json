{
  "top": "graupel_pte",
  "files": [
    "build/r30/rtl/pte_clock_gate.sv",
    "build/r30/rtl/pte_sync.sv",
    "build/r30/rtl/pte_reset_sync.sv",
    "build/r30/rtl/pte_sram_512x32.sv",
    "build/r30/rtl/pte_sram_512x64.sv",
    "build/r30/rtl/pte_sram_256x32.sv",
    "build/r30/rtl/pte_sample_in.sv",
    "build/r30/rtl/pte_envelope.sv",
    "build/r30/rtl/pte_detector.sv",
    "build/r30/rtl/pte_divider.sv",
    "build/r30/rtl/pte_measure.sv",
    "build/r30/rtl/pte_align.sv",
    "build/r30/rtl/pte_record.sv",
    "build/r30/rtl/pte_chain.sv",
    "build/r30/rtl/pte_regif.sv",
    "build/r30/rtl/graupel_pte.sv"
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
  "bench": {
    "top": "graupel_pte_tb",
    "files": [
      "build/r30/tb/pte_model_pkg.sv",
      "build/r30/tb/graupel_pte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=6.666",
      "+test=throughput +period_ns=6.666",
      "+test=random +seed=1 +period_ns=6.666",
      "+test=random +seed=2 +period_ns=6.666",
      "+test=lengths +period_ns=6.666",
      "+test=registers +period_ns=6.666",
      "+test=chain +period_ns=6.666",
      "+test=resets +reg_period_ns=40.07 +period_ns=6.666",
      "+test=crossing +reg_period_ns=39.97 +period_ns=6.666",
      "+test=counters +period_ns=6.666",
      "+test=clipped +period_ns=6.666"
    ]
  },
  "spec": "build/r30/doc/interface.rst",
  "model": "build/r30/tb/pte_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
