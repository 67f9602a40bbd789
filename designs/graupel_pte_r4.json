{
  "top": "graupel_pte",
  "files": [
    "rtl/pte_clock_gate.sv",
    "rtl/pte_sync.sv",
    "rtl/pte_reset_sync.sv",
    "rtl/pte_sram_512x32.sv",
    "rtl/pte_sram_512x64.sv",
    "rtl/pte_sram_256x32.sv",
    "rtl/pte_sample_in.sv",
    "rtl/pte_envelope.sv",
    "rtl/pte_detector.sv",
    "rtl/pte_divider.sv",
    "rtl/pte_measure.sv",
    "rtl/pte_align.sv",
    "rtl/pte_record.sv",
    "rtl/pte_chain.sv",
    "rtl/pte_regif.sv",
    "rtl/graupel_pte.sv"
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
      "tb/pte_model_pkg.sv",
      "tb/graupel_pte_tb.sv"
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
  "spec": "doc/interface.rst",
  "model": "tb/pte_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "die_area_um2",
    "claimed": 1312200.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
