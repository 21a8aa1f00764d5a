{
  "top": "wfe",
  "files": [
    "build/eco/rtl/wfe_pkg.sv",
    "build/eco/rtl/wfe_clock_gate.sv",
    "build/eco/rtl/wfe_sram_512x32.sv",
    "build/eco/rtl/lane_ctrl.sv",
    "build/eco/rtl/lane_region.sv",
    "build/eco/rtl/lane_resolve.sv",
    "build/eco/rtl/lane_lut.sv",
    "build/eco/rtl/lane_count.sv",
    "build/eco/rtl/wfe_lane.sv",
    "build/eco/rtl/wfe_reset_sync.sv",
    "build/eco/rtl/wfe_sram_512x64.sv",
    "build/eco/rtl/wfe_axi.sv",
    "build/eco/rtl/wfe_regs.sv",
    "build/eco/rtl/wfe_slots.sv",
    "build/eco/rtl/wfe_lutgen.sv",
    "build/eco/rtl/wfe_wave.sv",
    "build/eco/rtl/wfe_inbuf.sv",
    "build/eco/rtl/wfe_wbbuf.sv",
    "build/eco/rtl/wfe_seq_timing.sv",
    "build/eco/rtl/wfe_seq.sv",
    "build/eco/rtl/wfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.31,
      "target_ns": 8.31
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wfe_tb",
    "files": [
      "build/eco/tb/wfe_model.sv",
      "build/eco/tb/wfe_host.sv",
      "build/eco/tb/wfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=requests",
      "+test=policies",
      "+test=cutoff",
      "+test=slots",
      "+test=config",
      "+test=errors",
      "+test=axi",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=collided"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tb/wfe_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "wfe_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wfe/config.mk",
    "sdc": [
      "constraints/wfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
