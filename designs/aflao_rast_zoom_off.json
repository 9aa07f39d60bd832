{
  "top": "aflao_rast",
  "files": [
    "build/zoom_off/src/rtl/clock_gate.sv",
    "build/zoom_off/src/rtl/reset_sync.sv",
    "build/zoom_off/src/rtl/channel_config.sv",
    "build/zoom_off/src/rtl/window_control.sv",
    "build/zoom_off/src/rtl/peak_decimator.sv",
    "build/zoom_off/src/rtl/zoom_interpolator.sv",
    "build/zoom_off/src/rtl/rasterizer.sv",
    "build/zoom_off/src/rtl/write_arbiter.sv",
    "build/zoom_off/src/rtl/bank_pipeline.sv",
    "build/zoom_off/src/rtl/bank_sram.sv",
    "build/zoom_off/src/rtl/bist_collar.sv",
    "build/zoom_off/src/rtl/readout_buffer.sv",
    "build/zoom_off/src/rtl/rast_channel.sv",
    "build/zoom_off/src/rtl/test_control.sv",
    "build/zoom_off/src/rtl/acq_input.sv",
    "build/zoom_off/src/rtl/command_decoder.sv",
    "build/zoom_off/src/rtl/readout_engine.sv",
    "build/zoom_off/src/rtl/mbist_controller.sv",
    "build/zoom_off/src/rtl/aflao_rast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "aflao_rast_tb",
    "files": [
      "build/zoom_off/src/tb/sram_fault_pkg.sv",
      "build/zoom_off/src/model/rast_model_pkg.sv",
      "build/zoom_off/src/tb/rast_tb_pkg.sv",
      "build/zoom_off/src/tb/aflao_rast_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault",
      "+test=reset,zoom_off_reset",
      "+test=commands,status_clear",
      "+test=settings,zoom_off_commit",
      "+test=arming,zoom_off_sustained",
      "+test=merge,zoom_off_control",
      "+test=backpressure",
      "+test=slow_timebase",
      "+test=pipeline",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/zoom_off/src/model/rast_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "rast_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/aflao_rast/config.mk",
    "sdc": [
      "constraints/aflao_rast.func.sdc"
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
