{
  "top": "tenino_dpd",
  "files": [
    "build/bridge/rtl/tenino_dpd_pkg.sv",
    "build/bridge/rtl/dpd_sync.sv",
    "build/bridge/rtl/dpd_reset_sync.sv",
    "build/bridge/rtl/dpd_clock_gate.sv",
    "build/bridge/rtl/dpd_sram_512x32.sv",
    "build/bridge/rtl/dpd_sram_256x64.sv",
    "build/bridge/rtl/dpd_sram_64x64.sv",
    "build/bridge/rtl/dpd_drive_path.sv",
    "build/bridge/rtl/dpd_capture.sv",
    "build/bridge/rtl/dpd_mac.sv",
    "build/bridge/rtl/dpd_divider.sv",
    "build/bridge/rtl/dpd_fit_engine.sv",
    "build/bridge/rtl/dpd_core_regs.sv",
    "build/bridge/rtl/dpd_apb_slave.sv",
    "build/bridge/rtl/dpd_mbist_compare.sv",
    "build/bridge/rtl/dpd_mbist.sv",
    "build/bridge/rtl/tenino_dpd.sv"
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
      "build/bridge/tb/dpd_tb_pkg.sv",
      "build/bridge/tb/tenino_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drive +mbist=drive_flow",
      "+test=tail +mbist=healthy +then=mbist_record",
      "+test=apb +mbist=memory_reads +then=prdata_hold",
      "+test=commands +mbist=refusals +then=fit_settings",
      "+test=conflicts +mbist=abort +then=abandoned_read",
      "+test=core_reset +mbist=core_reset +then=core_reset_read",
      "+test=apb_reset +mbist=apb_reset +then=request_reset",
      "+test=reset_sweep +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=random +seed=3",
      "+test=fit_extremes +seed=4 +then=fit_readback"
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
    "config": "flow/tenino_dpd/setup.tcl",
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
