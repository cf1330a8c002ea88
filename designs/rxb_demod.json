{
  "top": "rxb_demod",
  "files": [
    "rtl/common/rxb_clock_gate.sv",
    "rtl/common/rxb_crc16.sv",
    "rtl/common/rxb_march.sv",
    "rtl/common/rxb_timestamp.sv",
    "rtl/common/rxb_sram_256x32.sv",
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
    "rtl/demod/rxb_timing.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rxb_top_tb",
    "files": [
      "rtl/common/rxb_synchronizer.sv",
      "rtl/common/rxb_reset_sync.sv",
      "rtl/common/rxb_clock_mux.sv",
      "rtl/common/rxb_sram_512x32.sv",
      "rtl/common/rxb_sram_64x64.sv",
      "rtl/top/*.sv",
      "tb/rxb_axis_monitor.sv",
      "tb/rxb_axil_monitor.sv",
      "tb/rxb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_demod0",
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
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rxb_demod/config.mk",
    "sdc": [
      "constraints/rxb_demod/func.sdc",
      "constraints/rxb_demod/interfaces.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
