{
  "top": "aflao_rast",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/channel_config.sv",
    "rtl/window_control.sv",
    "rtl/peak_decimator.sv",
    "rtl/zoom_interpolator.sv",
    "rtl/rasterizer.sv",
    "rtl/write_arbiter.sv",
    "rtl/bank_pipeline.sv",
    "rtl/bank_sram.sv",
    "rtl/bist_collar.sv",
    "rtl/readout_buffer.sv",
    "rtl/rast_channel.sv",
    "rtl/test_control.sv",
    "rtl/acq_input.sv",
    "rtl/ready_gates.sv",
    "rtl/command_decoder.sv",
    "rtl/readout_engine.sv",
    "rtl/mbist_controller.sv",
    "rtl/aflao_rast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.0,
      "target_ns": 9.0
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
      "tb/sram_fault_pkg.sv",
      "model/rast_model_pkg.sv",
      "tb/rast_tb_pkg.sv",
      "tb/aflao_rast_tb.sv"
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
      "+test=slow_timebase,readout_drawing",
      "+test=pipeline",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rast_model_pkg.sv",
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
