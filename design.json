{
  "top": "galangal_rfi",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_cross.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/snap_input.sv",
    "rtl/cov_unit.sv",
    "rtl/ref_power.sv",
    "rtl/weight_round.sv",
    "rtl/weight_clamp.sv",
    "rtl/alpha_divider.sv",
    "rtl/complex_lane.sv",
    "rtl/update_engine.sv",
    "rtl/nominal_store.sv",
    "rtl/applied_store.sv",
    "rtl/beamformer.sv",
    "rtl/thru_pipe.sv",
    "rtl/async_fifo.sv",
    "rtl/ring_cdc.sv",
    "rtl/ring_node.sv",
    "rtl/config_regs.sv",
    "rtl/galangal_rfi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galangal_tb",
    "files": [
      "tb/galangal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps,counter_polling",
      "+test=core_reset",
      "+test=ring_reset,counter_resets",
      "+test=ring_stream",
      "+test=null",
      "+test=threshold,bypass_idle",
      "+test=blocks",
      "+test=short_bursts,counter_clear,counter_saturation",
      "+test=early_sync",
      "+test=saturation",
      "+test=model_vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/galangal_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/galangal_rfi/settings.tcl",
    "sdc": [
      "constraints/galangal_rfi.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
