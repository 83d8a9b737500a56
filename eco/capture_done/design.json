{
  "top": "xpic",
  "files": [
    "build/capture_done/src/rtl/xpic_sync.sv",
    "build/capture_done/src/rtl/xpic_reset_sync.sv",
    "build/capture_done/src/rtl/xpic_clock_gate.sv",
    "build/capture_done/src/rtl/xpic_sram_2p.sv",
    "build/capture_done/src/rtl/xpic_deskew.sv",
    "build/capture_done/src/rtl/xpic_ffe.sv",
    "build/capture_done/src/rtl/xpic_fb_tail.sv",
    "build/capture_done/src/rtl/xpic_slicer.sv",
    "build/capture_done/src/rtl/xpic_dfe_loop.sv",
    "build/capture_done/src/rtl/xpic_lms.sv",
    "build/capture_done/src/rtl/xpic_capture.sv",
    "build/capture_done/src/rtl/xpic_axi_slave.sv",
    "build/capture_done/src/rtl/xpic_regs.sv",
    "build/capture_done/src/rtl/xpic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "aclk",
      "period_ns": 14.28,
      "target_ns": 14.28
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xpic_tb",
    "files": [
      "build/capture_done/src/tb/xpic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
      "+test=axi_errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xpic_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/xpic_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Post-Equalization Technique for PDL Compensation in Coherent Optical Systems"
    ]
  }
}
