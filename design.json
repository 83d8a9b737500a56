{
  "top": "xpic",
  "files": [
    "rtl/xpic_sync.sv",
    "rtl/xpic_reset_sync.sv",
    "rtl/xpic_clock_gate.sv",
    "rtl/xpic_sram_2p.sv",
    "rtl/xpic_deskew.sv",
    "rtl/xpic_ffe.sv",
    "rtl/xpic_fb_tail.sv",
    "rtl/xpic_slicer.sv",
    "rtl/xpic_dfe_loop.sv",
    "rtl/xpic_lms.sv",
    "rtl/xpic_capture.sv",
    "rtl/xpic_axi_slave.sv",
    "rtl/xpic_regs.sv",
    "rtl/xpic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "aclk", "period_ns": 14.28, "target_ns": 14.28}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "xpic_tb",
    "files": ["tb/xpic_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=qam_switch",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=reset_reload",
      "+test=sparse",
      "+test=deskew",
      "+test=overflow",
      "+test=coef",
      "+test=capture",
      "+test=axi_errors,wstrb_zero"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xpic_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/xpic_func.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": ["A Post-Equalization Technique for PDL Compensation in Coherent Optical Systems"]}
}
