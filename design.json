{
  "top": "tenino_dpd",
  "files": [
    "rtl/tenino_dpd_pkg.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram_512x32.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_sram_64x64.sv",
    "rtl/dpd_drive_path.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_mac.sv",
    "rtl/dpd_divider.sv",
    "rtl/dpd_fit_engine.sv",
    "rtl/dpd_core_regs.sv",
    "rtl/dpd_apb_slave.sv",
    "rtl/tenino_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tenino_dpd_tb",
    "files": ["tb/dpd_tb_pkg.sv", "tb/tenino_dpd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drive",
      "+test=tail",
      "+test=apb",
      "+test=commands",
      "+test=conflicts",
      "+test=core_reset",
      "+test=apb_reset",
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
  "flow": {"config": "flow/tenino_dpd/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_fit_cycles", "claimed": 95000},
  "lineage": {"kind": "own", "documents": []}
}
