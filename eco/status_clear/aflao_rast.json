{
  "top": "aflao_rast",
  "files": [
    "build/eco/status_clear/source/rtl/clock_gate.sv",
    "build/eco/status_clear/source/rtl/reset_sync.sv",
    "build/eco/status_clear/source/rtl/channel_config.sv",
    "build/eco/status_clear/source/rtl/window_control.sv",
    "build/eco/status_clear/source/rtl/peak_decimator.sv",
    "build/eco/status_clear/source/rtl/zoom_interpolator.sv",
    "build/eco/status_clear/source/rtl/rasterizer.sv",
    "build/eco/status_clear/source/rtl/write_arbiter.sv",
    "build/eco/status_clear/source/rtl/bank_pipeline.sv",
    "build/eco/status_clear/source/rtl/bank_sram.sv",
    "build/eco/status_clear/source/rtl/bist_collar.sv",
    "build/eco/status_clear/source/rtl/readout_buffer.sv",
    "build/eco/status_clear/source/rtl/rast_channel.sv",
    "build/eco/status_clear/source/rtl/test_control.sv",
    "build/eco/status_clear/source/rtl/acq_input.sv",
    "build/eco/status_clear/source/rtl/command_decoder.sv",
    "build/eco/status_clear/source/rtl/readout_engine.sv",
    "build/eco/status_clear/source/rtl/mbist_controller.sv",
    "build/eco/status_clear/source/rtl/aflao_rast.sv"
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
      "build/eco/status_clear/source/tb/sram_fault_pkg.sv",
      "build/eco/status_clear/source/model/rast_model_pkg.sv",
      "build/eco/status_clear/source/tb/rast_tb_pkg.sv",
      "build/eco/status_clear/source/tb/aflao_rast_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault",
      "+test=reset",
      "+test=commands,status_clear",
      "+test=settings",
      "+test=arming",
      "+test=merge",
      "+test=backpressure",
      "+test=slow_timebase",
      "+test=pipeline",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/status_clear/source/model/rast_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "rast_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "eco/status_clear/config.mk",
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
