{
  "top": "wfe",
  "files": [
    "rtl/wfe_pkg.sv",
    "rtl/wfe_clock_gate.sv",
    "rtl/wfe_sram_512x32.sv",
    "rtl/lane_ctrl.sv",
    "rtl/lane_region.sv",
    "rtl/lane_resolve.sv",
    "rtl/lane_lut.sv",
    "rtl/lane_count.sv",
    "rtl/wfe_lane.sv",
    "rtl/wfe_reset_sync.sv",
    "rtl/wfe_sram_512x64.sv",
    "rtl/wfe_axi.sv",
    "rtl/wfe_regs.sv",
    "rtl/wfe_slots.sv",
    "rtl/wfe_lutgen.sv",
    "rtl/wfe_wave.sv",
    "rtl/wfe_inbuf.sv",
    "rtl/wfe_wbbuf.sv",
    "rtl/wfe_seq_timing.sv",
    "rtl/wfe_seq.sv",
    "rtl/wfe.sv"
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
      "tb/wfe_model.sv",
      "tb/wfe_host.sv",
      "tb/wfe_tb.sv"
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
      "+test=collided",
      "+test=framing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/wfe_model.sv",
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
