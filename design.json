{
  "top": "mld",
  "files": [
    "rtl/mld_reset.sv",
    "rtl/mld_sync.sv",
    "rtl/mld_clock_gate.sv",
    "rtl/mld_sram_256x32.sv",
    "rtl/mld_sram_256x128.sv",
    "rtl/mld_sram_128x64.sv",
    "rtl/mld_rf_128x64.sv",
    "rtl/mld_apb.sv",
    "rtl/mld_regs.sv",
    "rtl/mld_stream_in.sv",
    "rtl/mld_line_buffer.sv",
    "rtl/mld_weight.sv",
    "rtl/mld_ifft_stage.sv",
    "rtl/mld_ifft.sv",
    "rtl/mld_reorder.sv",
    "rtl/mld_detect.sv",
    "rtl/mld_accumulate.sv",
    "rtl/mld_corner_store.sv",
    "rtl/mld_resample_coef.sv",
    "rtl/mld_resample_lane.sv",
    "rtl/mld_resample.sv",
    "rtl/mld_stream_out.sv",
    "rtl/mld.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mld_tb",
    "files": [
      "tb/mld_model_pkg.sv",
      "tb/mld_bench_if.sv",
      "tb/mld_bench_pkg.sv",
      "tb/mld_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=core_reset_stream,short_reset",
      "+test=core_reset_apb,coef_reset,start_reset",
      "+test=apb_reset",
      "+test=framing,saturation",
      "+test=backpressure",
      "+test=swath_change",
      "+test=step_bounds,position_wrap",
      "+test=paced",
      "+test=registers,reset_mid_line,twiddle_saturation,swath_handover",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/mld_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
