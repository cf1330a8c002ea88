{
  "top": "rxb_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/demod/rxb_demod_pkg.sv",
    "rtl/demod/rxb_carrier.sv",
    "rtl/demod/rxb_corr_bank.sv",
    "rtl/demod/rxb_demod.sv",
    "rtl/demod/rxb_demod_in.sv",
    "rtl/demod/rxb_demod_mbist.sv",
    "rtl/demod/rxb_demod_regs.sv",
    "rtl/demod/rxb_frame_asm.sv",
    "rtl/demod/rxb_frame_up.sv",
    "rtl/demod/rxb_psdu_store.sv",
    "rtl/demod/rxb_sync.sv",
    "rtl/demod/rxb_timing.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "adc_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "axil_clk",
      "period_ns": 17.0212,
      "target_ns": 17.0212
    },
    {
      "port": "scan_clk_top",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk_p0",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk_p1",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk_p2",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk_p3",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxb_top_tb",
    "files": [
      "tb/rxb_axis_monitor.sv",
      "tb/rxb_axil_monitor.sv",
      "tb/rxb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_adc",
      "+test=ring_full",
      "+test=collisions",
      "+test=errors",
      "+test=bist",
      "+test=registers",
      "+test=scan_shift",
      "+test=low_threshold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxb_model",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "rxb_demod"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rxb_top/config.mk",
    "sdc": [
      "constraints/rxb_top/clocks.sdc",
      "constraints/rxb_top/func.sdc",
      "constraints/rxb_top/electrical.sdc",
      "constraints/rxb_top/resets.sdc",
      "constraints/rxb_top/crossings.sdc",
      "constraints/rxb_top/interfaces.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
