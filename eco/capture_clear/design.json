{
  "top": "tenino_dpd",
  "files": [
    "build/capture_clear/rtl/tenino_dpd_pkg.sv",
    "build/capture_clear/rtl/dpd_sync.sv",
    "build/capture_clear/rtl/dpd_reset_sync.sv",
    "build/capture_clear/rtl/dpd_clock_gate.sv",
    "build/capture_clear/rtl/dpd_sram_512x32.sv",
    "build/capture_clear/rtl/dpd_sram_256x64.sv",
    "build/capture_clear/rtl/dpd_sram_64x64.sv",
    "build/capture_clear/rtl/dpd_drive_path.sv",
    "build/capture_clear/rtl/dpd_capture.sv",
    "build/capture_clear/rtl/dpd_mac.sv",
    "build/capture_clear/rtl/dpd_divider.sv",
    "build/capture_clear/rtl/dpd_fit_engine.sv",
    "build/capture_clear/rtl/dpd_core_regs.sv",
    "build/capture_clear/rtl/dpd_apb_slave.sv",
    "build/capture_clear/rtl/dpd_mbist_compare.sv",
    "build/capture_clear/rtl/dpd_mbist.sv",
    "build/capture_clear/rtl/tenino_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tenino_dpd_tb",
    "files": [
      "build/capture_clear/tb/dpd_tb_pkg.sv",
      "build/capture_clear/tb/tenino_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drive +mbist=drive_flow",
      "+test=tail +mbist=healthy",
      "+test=apb +mbist=memory_reads",
      "+test=commands +mbist=refusals",
      "+test=conflicts +mbist=abort",
      "+test=core_reset +mbist=core_reset",
      "+test=apb_reset +mbist=apb_reset",
      "+test=reset_sweep +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=random +seed=3",
      "+test=fit_extremes +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mbist/eco.tcl",
    "sdc": [
      "constraints/func.sdc",
      "eco/mbist/mbist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles",
    "claimed": 95000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
